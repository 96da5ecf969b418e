import argparse
import re
import sys
from pathlib import Path

# The kit has models of its R cells alone, whose functions the L and SL cells share.
KIT_FLAVOR = "R"
CELL_INSTANCE = re.compile(r"^\s*((\w+)_ASAP7_75t_(R|L|SL))\s", re.M)
PORT = re.compile(r"^\s*(input|output)\s+([\w\s,]+);", re.M)
SEQUENTIAL = re.compile(r"^([ \t]*)(altos_dff_err|altos_dff|altos_latch)\s*\(([^()]*)\);\n", re.M)


def kit_models(directory):
    files = sorted(directory.glob("asap7sc7p5t_*.v"))
    if not files:
        raise FileNotFoundError("no cell models in %s" % directory)
    modules = {}
    for path in files:
        text = path.read_text()
        pattern = r"^module\s+(\w+?)_ASAP7_75t_%s\b.*?^endmodule\n" % KIT_FLAVOR
        for match in re.finditer(pattern, text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules


# Verilator updates the output of a sequential primitive with a blocking assignment, so a
# flop could take the new output of a flop before it on the same edge. The flop becomes a
# clocked process with a nonblocking update and the latch an always_latch block.
def behavioral(match):
    indent, kind, ports = match.group(1), match.group(2), [port.strip() for port in match.group(3).split(",")]
    if kind == "altos_dff_err":
        return ""
    if kind == "altos_dff":
        output, _, clock, data, _ = ports
        update = "always @(posedge %s) %s_state <= %s;" % (clock, output, data)
    else:
        output, _, enable, data = ports
        update = "always_latch if (%s) %s_state = %s;" % (enable, output, data)
    return "".join(indent + line + "\n" for line in
                   ("reg %s_state;" % output, update, "assign %s = %s_state;" % (output, output)))


def cell_model(text, base, flavor):
    text = re.sub(r"^\s*// Timing$.*?^endmodule", "endmodule", text, flags=re.M | re.S)
    text = text.replace("%s_ASAP7_75t_%s" % (base, KIT_FLAVOR), "%s_ASAP7_75t_%s" % (base, flavor), 1)
    text = SEQUENTIAL.sub(behavioral, text)
    unknown = re.findall(r"^\s*(altos_\w+)\s*\(", text, re.M)
    if unknown:
        raise ValueError("no behavioral form of %s in %s" % (" ".join(unknown), base))

    # The kit drives the delayed_* nets from its timing checks, which are removed here.
    inputs = [name.strip() for match in PORT.finditer(text) if match.group(1) == "input"
              for name in match.group(2).split(",")]
    assigns = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in inputs
                      if re.search(r"\bdelayed_%s\b" % name, text))

    # Only the ports are traced. The internal nets of a cell match no pin and would only
    # lengthen the dump.
    last_port = max(match.end() for match in PORT.finditer(text))
    return (text[:last_port] + "\n\t/*verilator tracing_off*/" + text[last_port:]).replace(
        "endmodule", assigns + "\t/*verilator tracing_on*/\nendmodule", 1)


def write_models(arguments):
    modules = kit_models(Path(arguments.cell_models))
    netlist = Path(arguments.netlist).read_text()
    cells = sorted({(match.group(1), match.group(2), match.group(3)) for match in CELL_INSTANCE.finditer(netlist)})
    missing = [cell for cell, base, _ in cells if base not in modules]
    if not cells or missing:
        print("FAIL models: %s" % (" ".join(missing) if missing else "no kit cell in %s" % arguments.netlist))
        return 1
    bodies = [cell_model(modules[base], base, flavor) for _, base, flavor in cells]
    Path(arguments.out).write_text("`timescale 1ns/1ps\n\n" + "\n".join(bodies))
    print("models: %d cells" % len(cells))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Verilator models of the kit cells that a netlist uses")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return write_models(arguments)
    except (OSError, ValueError) as error:
        print("FAIL models: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
