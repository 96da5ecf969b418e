import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)")


def read_markers(path):
    markers = []
    rule = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            found = TYPE.match(line)
            if found:
                rule = found.group(1)
                continue
            found = BOX.search(line)
            if found:
                if rule is None:
                    sys.exit("%s:%d: a box before any violation type" % (path, number))
                x0, y0, x1, y1 = (float(v) for v in found.group(1, 2, 3, 4))
                markers.append((rule, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                rule = None
    return markers


def read_macros(path):
    macros = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 6:
                macros.append((words[0], words[1]) + tuple(float(v) for v in words[2:]))
    return macros


def place(x, y, macros, margin):
    for name, master, x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over " + master
    for name, master, x0, y0, x1, y1 in macros:
        if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
            return "within %.1f um of %s" % (margin, master)
    return "among standard cells"


def table(title, counter, total, limit=None):
    print(title)
    for key, count in counter.most_common(limit):
        label = " / ".join(key) if isinstance(key, tuple) else str(key)
        print("  %7d  %5.1f%%  %s" % (count, 100.0 * count / total, label))


def main():
    parser = argparse.ArgumentParser(description="count the router's violations by rule, layer and region")
    parser.add_argument("report")
    parser.add_argument("--macros", required=True, help="name master x0 y0 x1 y1 per line, in um")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--bins", type=int, default=10)
    parser.add_argument("--margin", type=float, default=2.0)
    args = parser.parse_args()

    markers = read_markers(args.report)
    if not markers:
        sys.exit("no violation found in %s" % args.report)
    macros = read_macros(args.macros)
    if not macros:
        sys.exit("no macro in %s" % args.macros)
    total = len(markers)
    print("%s: %d violations" % (args.report, total))
    table("by rule and layer", collections.Counter((m[0], m[1]) for m in markers), total, 15)
    table("by layer", collections.Counter(m[1] for m in markers), total)
    table("by place", collections.Counter(place(m[2], m[3], macros, args.margin) for m in markers), total)
    step = args.width / args.bins
    bins = collections.Counter(min(int(m[2] // step), args.bins - 1) for m in markers)
    print("by x, %.1f um columns" % step)
    for column in range(args.bins):
        print("  %6.1f to %6.1f um  %7d" % (column * step, (column + 1) * step, bins[column]))


if __name__ == "__main__":
    main()
