"""Compare the endpoint slacks that the global route's estimates gave with those of the
extraction after detailed routing, as written by write_endpoint_slacks in the flow."""
import argparse
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"slack gap: {path}:{number}: cannot read '{line.rstrip()}'")
        slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    if not slacks:
        sys.exit(f"slack gap: no endpoints in {path}")
    return slacks


def quantile(values, share):
    return values[int(share * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--near", type=float, default=30.0, help="estimated slack in ps below which an endpoint is near")
    args = parser.parse_args()

    estimate = read(args.estimate)
    routed = read(args.routed)
    common = [name for name in estimate if name in routed]
    missing = len(estimate) - len(common)
    print(f"endpoints {len(common)}, {missing} of the estimate's not in the extraction")

    # an unconstrained endpoint reads as a huge slack in both files
    for index, check in ((0, "setup"), (1, "hold")):
        for label, names in (("all", common), (f"estimate under {args.near:g} ps", [
                n for n in common if estimate[n][index] < args.near])):
            gaps = sorted(routed[n][index] - estimate[n][index] for n in names
                          if abs(estimate[n][index]) < 1e6 and abs(routed[n][index]) < 1e6)
            if not gaps:
                print(f"{check} {label}: no endpoints")
                continue
            print(f"{check} {label}: {len(gaps)} endpoints, extraction minus estimate in ps: "
                  f"min {gaps[0]:.1f} p1 {quantile(gaps, 0.01):.1f} p5 {quantile(gaps, 0.05):.1f} "
                  f"median {quantile(gaps, 0.5):.1f} p95 {quantile(gaps, 0.95):.1f} max {gaps[-1]:.1f}")


if __name__ == "__main__":
    main()
