import argparse
import re
import statistics
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    lengths = {}
    vias = {}
    in_nets = False
    net = None
    layer = None
    last = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS" and not in_nets:
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not in_nets:
                continue
            if words[0] == "-":
                net = plain(words[1])
                lengths[net] = [0.0] * len(LAYERS)
                vias[net] = 0
                layer = None
                last = None
                continue
            if net is None or layer is None and "ROUTED" not in words:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    if index < len(words) and words[index] not in ("(",):
                        index += 1
                    continue
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = last[0] if last and values[0] == "*" else float(values[0]) if values[0] != "*" else None
                    y = last[1] if last and values[1] == "*" else float(values[1]) if values[1] != "*" else None
                    point = (x, y)
                    if last is not None and layer in LAYERS and None not in point:
                        lengths[net][LAYERS.index(layer)] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                    index = end + 1
                    continue
                if word == "RECT":
                    end = words.index(")", index)
                    last = None
                    index = end + 1
                    continue
                if word == "VIRTUAL":
                    last = None
                    index += 1
                    continue
                if last is not None and re.match(r"^[A-Za-z]", word) and word not in ("+", "USE", "SHAPE"):
                    vias[net] += 1
                index += 1
    if units is None:
        sys.exit("no UNITS line in %s" % path)
    return lengths, vias


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    scale_c = None
    scale_r = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale_c = float(words[1]) * {"FF": 1.0, "PF": 1000.0}[words[2].upper()]
            elif words[0] == "*R_UNIT":
                scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2].upper()]
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = plain(words[1])
                continue
            if words[0] == "*D_NET":
                section = "net"
                net = names.get(words[1], plain(words[1]))
                capacitance[net] = float(words[2]) * scale_c
                resistance[net] = 0.0
            elif words[0] in ("*CONN", "*CAP"):
                section = words[0]
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END":
                section = None
            elif section == "res" and len(words) == 4:
                resistance[net] += float(words[3]) * scale_r
    return capacitance, resistance


def solve(rows, targets):
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * t for r, t in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            sys.exit("singular fit: a layer carries no wire")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description="fit per-layer wire R and C to an extraction")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--minimum-length", type=float, default=5.0)
    args = parser.parse_args()

    lengths, vias = read_def(args.def_file)
    capacitance, resistance = read_spef(args.spef)
    nets = [n for n in lengths if n in capacitance and sum(lengths[n]) >= args.minimum_length]
    if len(nets) < 1000:
        sys.exit("only %d routed nets matched between the DEF and the SPEF" % len(nets))
    used = [i for i in range(1, len(LAYERS)) if sum(lengths[n][i] for n in nets) > 100.0]

    # M1 carries only pin stubs, so its length joins no column of the fit
    rows = [[lengths[n][i] for i in used] for n in nets]
    c_fit = solve(rows, [capacitance[n] for n in nets])
    r_rows = [[lengths[n][i] for i in used] + [vias[n]] for n in nets]
    r_fit = solve(r_rows, [resistance[n] for n in nets])

    c_error = [(sum(c * l for c, l in zip(c_fit, row)) - capacitance[n]) / capacitance[n]
               for n, row in zip(nets, rows) if capacitance[n] > 0]
    print("nets fitted: %d, via count as one column" % len(nets))
    print("layer  length_um  c_ff_per_um  r_ohm_per_um")
    for position, i in enumerate(used):
        total = sum(lengths[n][i] for n in nets)
        print("%-5s  %9.0f  %11.4f  %12.2f" % (LAYERS[i], total, c_fit[position], r_fit[position]))
    print("average cut resistance %.2f ohm" % r_fit[-1])
    print("net capacitance error of the fit: median %+.1f%%, 10th %+.1f%%, 90th %+.1f%%" % (
        100 * statistics.median(c_error),
        100 * statistics.quantiles(c_error, n=10)[0], 100 * statistics.quantiles(c_error, n=10)[-1]))

    # set_layer_rc takes kilohms and femtofarads per micron in this kit's units, as its setRC does
    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/rc_fit.py from %s and %s\n" % (args.def_file, args.spef))
        for position, i in enumerate(used):
            out.write("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" % (
                LAYERS[i], r_fit[position] / 1000.0, c_fit[position]))

        # placement estimates take one value for every layer, weighted here by routed length
        totals = [sum(lengths[n][i] for n in nets) for i in used]
        weight = sum(totals)
        out.write("set_wire_rc -signal -resistance %.5E -capacitance %.5E\n" % (
            sum(r * t for r, t in zip(r_fit, totals)) / weight / 1000.0,
            sum(c * t for c, t in zip(c_fit, totals)) / weight))


if __name__ == "__main__":
    main()
