import argparse
import sys

# OpenSTA's read_spef drops every parasitic that an estimate had set, so the nets that the
# extraction no longer holds are copied from the estimate into one file that is read once.

UNIT_SCALE = {
    "T_UNIT": {"PS": 1e-3, "NS": 1.0},
    "C_UNIT": {"FF": 1e-3, "PF": 1.0},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}


def plain(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0][1:] in UNIT_SCALE:
                key = fields[0][1:]
                found[key] = float(fields[1]) * UNIT_SCALE[key][fields[2].upper()]
            if line.startswith("*D_NET"):
                break
    missing = set(UNIT_SCALE) - set(found)
    if missing:
        sys.exit(f"spef_with_estimates: {path} gives no {' '.join(sorted(missing))}")
    return found


def extracted_nets(path):
    names = {}
    nets = set()
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
                continue
            if line.startswith("*"):
                in_map = False
            elif in_map and line.strip():
                sys.exit(f"spef_with_estimates: unparsed name map line in {path}: {line.strip()}")
            if line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                nets.add(names.get(net, plain(net)))
    return nets


parser = argparse.ArgumentParser(description="add the estimated parasitics of the nets that an extraction lacks")
parser.add_argument("extraction")
parser.add_argument("estimate")
parser.add_argument("out")
args = parser.parse_args()

target_units = units(args.extraction)
estimate_units = units(args.estimate)
cap_scale = estimate_units["C_UNIT"] / target_units["C_UNIT"]
res_scale = estimate_units["R_UNIT"] / target_units["R_UNIT"]
present = extracted_nets(args.extraction)

added = 0
with open(args.out, "w") as target:
    with open(args.extraction) as source:
        for line in source:
            target.write(line)
    target.write("\n")
    section = None
    copying = False
    with open(args.estimate) as source:
        for line in source:
            fields = line.split()
            if line.startswith("*D_NET"):
                copying = plain(fields[1]) not in present
                section = None
                if copying:
                    added += 1
                    target.write(f"*D_NET {fields[1]} {float(fields[2]) * cap_scale:g}\n")
                continue
            if not copying:
                continue
            if line.startswith("*END"):
                target.write(line + "\n")
                copying = False
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                target.write(line)
            elif section == "*CAP" and len(fields) in (3, 4):
                target.write(" ".join(fields[:-1] + [f"{float(fields[-1]) * cap_scale:g}"]) + "\n")
            elif section == "*RES" and len(fields) == 4:
                target.write(" ".join(fields[:-1] + [f"{float(fields[-1]) * res_scale:g}"]) + "\n")
            elif section == "*CONN" and fields and fields[0] in ("*I", "*P"):
                target.write(line)
            elif fields:
                sys.exit(f"spef_with_estimates: unparsed line in {args.estimate}: {line.strip()}")

print(f"spef_with_estimates: {len(present)} nets extracted, {added} added from the estimate")
