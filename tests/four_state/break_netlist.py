"""A broken copy of a netlist for the four-state check: the register behind w_evt_valid takes
its own inverted output as its next state, so that no reset ever clears it."""
import argparse
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"(SDFH\w+\s+\\u_domain_event/u_event_queue/w_evt_valid\S*\s+\()(.*?)(\);)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    found = REGISTER.findall(text)
    if len(found) != 1:
        sys.exit(f"four-state: expected one w_evt_valid register, found {len(found)}")
    pins = found[0][1]
    output = re.search(r"\.QN\(([^()]*)\)", pins).group(1)
    broken = re.sub(r"\.D\([^()]*\)", lambda m: f".D({output})", pins, count=1)
    Path(args.out).write_text(REGISTER.sub(lambda m: m.group(1) + broken + m.group(3), text, count=1))
    print(f"four-state: w_evt_valid register fed from its own output in {args.out}")


if __name__ == "__main__":
    main()
