"""Cell models for a four-state simulation of a gate netlist, from the kit's Verilog, as the
scan flush builds them: three-valued tables for combinational cells, flops with a 10 ps
clock-to-output."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import chains  # noqa: E402
import scan_flush  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--top", default="coloane_scrb")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = chains.Netlist(Path(args.netlist).read_text(), args.top)
    macro_names = set()
    for path in args.macro_models:
        macro_names.update(scan_flush.MACROS.findall(Path(path).read_text()))
    cells = {instance.cell for instance in netlist.instances} - macro_names
    outputs, missing = scan_flush.write_models(Path(args.cell_models), cells, Path(args.out))
    if missing:
        sys.exit("four-state: no model for %s" % " ".join(sorted(missing)))
    print("four-state: models of %d cells for %s" % (len(outputs), args.netlist))


if __name__ == "__main__":
    main()
