import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit("%s:%d: expected a pin and two slacks" % (path, number))
            try:
                slacks[words[0]] = (float(words[1]), float(words[2]))
            except ValueError:
                sys.exit("%s:%d: a slack that is not a number" % (path, number))
    if not slacks:
        sys.exit("no endpoint in %s" % path)
    return slacks


def describe(label, values):
    deciles = statistics.quantiles(values, n=100)
    print("%-6s %7d  mean %+6.1f  1st %+6.1f  5th %+6.1f  median %+6.1f  95th %+6.1f  99th %+6.1f  worst %+6.1f  best %+6.1f" % (
        label, len(values), statistics.mean(values), deciles[0], deciles[4], deciles[49], deciles[94], deciles[98],
        min(values), max(values)))


def main():
    parser = argparse.ArgumentParser(description="compare endpoint slacks of two timing runs")
    parser.add_argument("estimate")
    parser.add_argument("extraction")
    parser.add_argument("--window", type=float, default=50.0,
                        help="compare only endpoints whose slack is within this many ps of zero in the estimate")
    args = parser.parse_args()

    estimate = read_slacks(args.estimate)
    extraction = read_slacks(args.extraction)
    common = sorted(set(estimate) & set(extraction))
    if len(common) < len(estimate) / 2:
        sys.exit("only %d of %d endpoints are in both listings" % (len(common), len(estimate)))
    print("extraction minus estimate, ps, over endpoints with estimated slack within %.0f ps" % args.window)
    for index, label in ((0, "setup"), (1, "hold")):
        values = [extraction[pin][index] - estimate[pin][index] for pin in common
                  if abs(estimate[pin][index]) <= args.window]
        if len(values) < 2:
            sys.exit("too few %s endpoints within the window" % label)
        describe(label, values)


if __name__ == "__main__":
    main()
