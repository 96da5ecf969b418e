import argparse


def plain(name):
    return name.replace("\\", "")


parser = argparse.ArgumentParser(description="copy a SPEF file without the named nets")
parser.add_argument("spef")
parser.add_argument("nets")
parser.add_argument("out")
args = parser.parse_args()

with open(args.nets) as listing:
    dropped_names = {plain(line.strip()) for line in listing if line.strip()}

dropped = set()
found = set()
kept = 0
skipping = False
in_map = False
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        if in_map and line[1:2].isdigit():
            index, name = line.split(None, 1)
            if plain(name.strip()) in dropped_names:
                dropped.add(index)
                found.add(plain(name.strip()))
        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = net in dropped or plain(net) in dropped_names
            if skipping:
                found.add(plain(net))
            else:
                kept += 1
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

missing = dropped_names - found
print(f"spef_without: {len(found)} nets left out, {kept} kept")
if missing:
    print(f"spef_without: {len(missing)} of the named nets are not in {args.spef}, first {sorted(missing)[0]}")
