import argparse
import sys
from pathlib import Path

import chains


def main():
    parser = argparse.ArgumentParser(description="copy a gate netlist with broken scan chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="coloane_scrb")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--skip", type=int, action="append", default=[], help="chain whose middle flop is bypassed")
    parser.add_argument("--tie", type=int, action="append", default=[], help="chain whose middle flop has SI tied low")
    args = parser.parse_args()

    chains.read_report(args.chains_report, args.chains)
    text = Path(args.netlist).read_text()
    netlist = chains.Netlist(text, args.top)
    outputs = {}
    for instance in netlist.instances:
        if chains.SCAN_FLOP.match(instance.cell):
            outputs[instance.cell] = ["QN"]
        elif chains.BUFFER.match(instance.cell) or chains.INVERTER.match(instance.cell):
            outputs[instance.cell] = ["Y"]
    driven = chains.drivers(netlist, outputs)

    edits = []
    for chain in args.skip + args.tie:
        flops, _, broken = chains.trace(netlist, driven, chain)
        if broken or len(flops) < 3:
            sys.exit("chain %d cannot be traced: %s" % (chain, broken))
        middle = len(flops) // 2
        target = flops[middle]
        if chain in args.skip:
            start, end = flops[middle - 1].spans["SI"]
            replacement = text[start:end] + " "
            action = "SI now taken from the scan input of %s, which drops out" % flops[middle - 1].name
        else:
            replacement = "1'b0"
            action = "SI tied low"
        edits.append((target.spans["SI"], replacement))
        print("chain %d flop %d %s: %s" % (chain, middle, target.name, action))

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
