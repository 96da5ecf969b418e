import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The broken copy drops the reset of the event port valid. Its hold term depends on the register itself,
# so an unknown value is never cleared by idle inputs and must reach w_evt_valid.
BROKEN_FILE = "event_queue.sv"
BROKEN_PATTERN = re.compile(r"(if \(!reset_n\) begin\n)([ \t]*w_evt_valid <= 1'b0;\n)")


def source_files():
    design = json.loads((ROOT / "design.json").read_text())
    models = [name for name in design["bench"]["files"] if name.startswith("rtl/models/")]
    if not design["files"] or not models:
        sys.exit("four-state: design.json lists no design sources or no SRAM models")
    return design["files"] + models


def write_list(output, rtl):
    lines = []
    for name in source_files():
        path = Path(name)
        if rtl is not None:
            if path.parts[0] != "rtl":
                sys.exit(f"four-state: {name} is outside rtl/ and cannot be moved to {rtl}")
            path = Path(rtl).joinpath(*path.parts[1:])
        if not (ROOT / path).is_file():
            sys.exit(f"four-state: missing source {path}")
        lines.append(str(path))
    Path(output).write_text("\n".join(lines) + "\n")


def make_broken(destination):
    target = Path(destination)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(ROOT / "rtl", target)

    broken = target / BROKEN_FILE
    text = broken.read_text()
    matches = BROKEN_PATTERN.findall(text)
    if len(matches) != 1:
        sys.exit(f"four-state: expected one reset of w_evt_valid in {BROKEN_FILE}, found {len(matches)}")
    broken.write_text(BROKEN_PATTERN.sub(r"\1", text))
    print(f"four-state: removed the reset of w_evt_valid in {broken}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("--output", required=True)
    listing.add_argument("--rtl")
    breaking = commands.add_parser("break")
    breaking.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "list":
        write_list(arguments.output, arguments.rtl)
    else:
        make_broken(arguments.output)


if __name__ == "__main__":
    main()
