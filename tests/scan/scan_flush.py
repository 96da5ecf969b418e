import argparse
import itertools
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import chains

KIT_FLAVOR = "R"
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MACROS = re.compile(r"^module\s+(\w+)", re.M)
FLOP_OUTPUT = re.compile(r"buf \((QN?), (int_fwire_IQN?)\);")
SYMBOLS = {0: "0", 1: "1", None: "x"}


def kit_blocks(directory):
    files = sorted(directory.glob("asap7sc7p5t_*.v")) + [directory / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 2 or missing:
        raise FileNotFoundError("no cell models in %s %s" % (directory, " ".join(missing)))
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+?)_ASAP7_75t_%s\b.*?^endmodule" % KIT_FLAVOR, text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def port_names(text, direction):
    return [name.strip() for line in re.findall(r"^\s*%s\s+([\w\s,]+);" % direction, text, re.M) for name in line.split(",")]


def cell_model(text, base, flavor):
    text = re.sub(r"^\s*// Timing$.*?^endmodule", "endmodule", text, flags=re.M | re.S)
    text = text.replace("%s_ASAP7_75t_%s" % (base, KIT_FLAVOR), "%s_ASAP7_75t_%s" % (base, flavor), 1)

    # The kit drives the delayed_* nets from its timing checks, which are removed here.
    delayed = [name for name in port_names(text, "input") if re.search(r"\bdelayed_%s\b" % name, text)]
    assigns = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in delayed)
    text = re.sub(r"^endmodule", assigns + "endmodule", text, flags=re.M)

    # In a zero-delay simulation a flop deeper in the clock tree can see its edge some delta
    # cycles after its predecessor's output has changed, and would capture the new bit. A
    # 10 ps clock-to-output on every flop puts all captures ahead of the new data.
    if "altos_dff" in text:
        text, count = FLOP_OUTPUT.subn(r"buf #(0.01) (\1, \2);", text)
        if count != 1:
            raise ValueError("flop model %s has %d outputs to delay" % (base, count))
    return text


def evaluate(kind, values):
    if kind in ("buf", "not"):
        result = values[0]
    elif kind in ("and", "nand"):
        result = 0 if 0 in values else 1 if all(value == 1 for value in values) else None
    elif kind in ("or", "nor"):
        result = 1 if 1 in values else 0 if all(value == 0 for value in values) else None
    else:
        result = None if None in values else sum(values) % 2
    if kind in ("not", "nand", "nor", "xnor") and result is not None:
        result = 1 - result
    return result


def table_model(text, cell):
    """One table in place of the gates of a combinational cell, or None for any other cell."""
    inputs = port_names(text, "input")
    outputs = port_names(text, "output")
    gates = []
    for statement in re.sub(r"//[^\n]*", "", text).split(";")[1:]:
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "wire", "endmodule"):
            continue
        gate = re.fullmatch(r"\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^()]*)\)\s*", statement)
        if not gate:
            return None
        nets = [net.strip() for net in gate.group(2).split(",")]
        gates.append((gate.group(1), nets[0], nets[1:]))
    if len(outputs) != 1 or not inputs or len(inputs) > 8:
        return None

    # three-valued evaluation of the kit's own gates for every input row, x included
    rows = []
    for row in itertools.product((0, 1, None), repeat=len(inputs)):
        values = dict(zip(inputs, row))
        for _ in gates:
            changed = False
            for kind, output, operands in gates:
                value = evaluate(kind, [values.get(operand) for operand in operands])
                if values.get(output, "unset") != value:
                    values[output] = value
                    changed = True
            if not changed:
                break
        if values.get(outputs[0]) is not None:
            rows.append("\t\t%s : %s;\n" % (" ".join(SYMBOLS[value] for value in row), SYMBOLS[values[outputs[0]]]))

    ports = ", ".join(outputs + inputs)
    return ("primitive %s_table (%s);\n\toutput %s;\n\tinput %s;\n\ttable\n%s\tendtable\nendprimitive\n\n"
            "module %s (%s);\n\toutput %s;\n\tinput %s;\n\t%s_table u_table (%s);\nendmodule\n") % (
        cell, ports, outputs[0], ", ".join(inputs), "".join(rows),
        cell, ports, outputs[0], ", ".join(inputs), cell, ports)


def write_models(directory, cells, path):
    primitives, modules = kit_blocks(directory)
    missing = []
    parts = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    outputs = {}
    for cell in sorted(cells):
        match = KIT_CELL.match(cell)
        if not match or match.group(1) not in modules:
            missing.append(cell)
            continue
        text = cell_model(modules[match.group(1)], match.group(1), match.group(2))
        text = table_model(text, cell) or text
        outputs[cell] = port_names(text, "output")
        parts.append(text)
    path.write_text("\n\n".join(parts) + "\n")
    return outputs, missing


def tail(path, lines=20):
    text = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def run_all(commands, logs, timeout):
    """Run the commands side by side; one status per command, 0 or the reason it failed."""
    processes = []
    for command, log in zip(commands, logs):
        try:
            with open(log, "w") as output:
                processes.append(subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT))
        except OSError as error:
            processes.append(str(error))
    deadline = time.time() + timeout
    statuses = []
    for process in processes:
        if isinstance(process, str):
            statuses.append(process)
            continue
        try:
            statuses.append(process.wait(timeout=max(1, deadline - time.time())))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            statuses.append("timed out after %d s" % timeout)
    return statuses


def matches(response, stimulus, lag, invert):
    for cycle in range(lag, len(response)):
        if response[cycle] != str(int(stimulus[cycle - lag]) ^ invert):
            return False
    return True


def measure(response, stimulus, window):
    found = []
    for lag in range(0, len(response) - window + 1):
        for invert in (0, 1):
            if matches(response, stimulus, lag, invert):
                found.append((lag, invert))
    return found


def polarity(invert):
    return "inverted" if invert else "true"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="coloane_scrb")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--window", type=int, default=256, help="bits seen at scan_out per chain")
    parser.add_argument("--runs", type=int, default=2, help="simulations side by side")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # inputs
    try:
        report = chains.read_report(args.chains_report, args.chains)
        netlist = chains.Netlist(Path(args.netlist).read_text(), args.top)
    except (OSError, ValueError, IndexError, chains.NetlistError) as error:
        print("FAIL inputs: %s" % error)
        return 1
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, (None, None))[1] != (args.chains - 1, 0):
            print("FAIL inputs: %s is not a %d-bit port of %s" % (port, args.chains, args.top))
            return 1

    # cell models for the cells that the netlist uses
    macro_names = set()
    for path in args.macro_models:
        macro_names.update(MACROS.findall(Path(path).read_text()))
    cells = {instance.cell for instance in netlist.instances} - macro_names
    try:
        outputs, missing = write_models(Path(args.cell_models), cells, work / "cells.v")
    except (OSError, ValueError) as error:
        print("FAIL models: %s" % error)
        return 1
    if missing:
        print("FAIL models: no model for %s" % " ".join(sorted(missing)))
        return 1

    # chains as built
    driven = chains.drivers(netlist, outputs)
    traced = {chain: chains.trace(netlist, driven, chain) for chain in range(args.chains)}
    scan_flops = sum(1 for instance in netlist.instances if chains.SCAN_FLOP.match(instance.cell))
    print("netlist %s: %d cells, %d scan flops, %.0f s to read" % (
        args.netlist, len(netlist.instances), scan_flops, time.time() - started))

    # Each run shifts pseudo-random data into its share of the chains and zeros into the
    # others. That keeps the activity, and so the run time, of each simulation down.
    cycles = max(entry["length"] for entry in report.values()) + args.window
    sequences = []
    for chain in range(args.chains):
        generator = random.Random(args.seed * 1000 + chain)
        sequences.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    zeros = "0" * cycles
    runs = range(args.runs)
    stimuli = [[sequences[chain] if chain % args.runs == run else zeros for chain in range(args.chains)] for run in runs]
    for run in runs:
        with open(work / ("stimulus_%d.txt" % run), "w") as stimulus:
            for cycle in range(cycles):
                stimulus.write("".join(stimuli[run][chain][cycle] for chain in reversed(range(args.chains))) + "\n")
        (work / ("response_%d.txt" % run)).unlink(missing_ok=True)

    # compile
    image = work / "flush.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb",
                       "-P", "scan_flush_tb.CYCLES=%d" % cycles, "-P", "scan_flush_tb.CHAINS=%d" % args.chains,
                       str(work / "cells.v"), args.netlist] + args.macro_models + [args.testbench]
    status = run_all([compile_command], [work / "compile.log"], args.timeout)[0]
    if status != 0:
        print(tail(work / "compile.log"))
        print("FAIL simulator: iverilog %s, see %s" % (status, work / "compile.log"))
        return 1
    compiled = time.time()

    # shift
    commands = [["vvp", "-n", str(image), "+stimulus=%s" % (work / ("stimulus_%d.txt" % run)),
                 "+response=%s" % (work / ("response_%d.txt" % run))] for run in runs]
    logs = [work / ("shift_%d.log" % run) for run in runs]
    statuses = run_all(commands, logs, args.timeout)
    responses = []
    for run in runs:
        log = logs[run].read_text(errors="replace")
        if statuses[run] != 0 or "scan flush done" not in log or re.search(r"\b(error|fatal)\b", log, re.I):
            print(tail(logs[run]))
            print("FAIL simulator: vvp %s, see %s" % (statuses[run], logs[run]))
            return 1
        path = work / ("response_%d.txt" % run)
        lines = [line.strip() for line in path.read_text().splitlines()]
        if len(lines) != cycles or any(len(line) != args.chains for line in lines):
            print("FAIL simulator: %s holds %d lines, expected %d of %d bits" % (path, len(lines), cycles, args.chains))
            return 1
        responses.append(["".join(line[args.chains - 1 - chain] for line in lines) for chain in range(args.chains)])
    print("simulation: %d runs of %d shift cycles, %.0f s to compile, %.0f s to shift" % (
        args.runs, cycles, compiled - started, time.time() - compiled))

    # per chain, the measured lag and polarity against the report and the traced stages
    failures = 0
    passed = 0
    on_chains = 0
    for chain in range(args.chains):
        entry = report[chain]
        length = entry["length"]
        flops, inverters, broken = traced[chain]
        on_chains += len(flops)
        invert = (length + inverters) % 2 if broken else (len(flops) + inverters) % 2
        own = chain % args.runs
        response = responses[own][chain]
        found = measure(response, sequences[chain], args.window)

        reasons = []
        if (length, invert) not in found:
            seen = ", ".join("%d %s" % (lag, polarity(flip)) for lag, flip in found[:3]) or "none"
            elsewhere = [other for other in range(args.chains)
                         if other != chain and other % args.runs == own and measure(response, sequences[other], args.window)]
            reasons.append("flush lag %s, expected %d %s%s" % (
                seen, length, polarity(invert), ", output follows chain %d" % elsewhere[0] if elsewhere else ""))
        for run in runs:
            defined = next((cycle for cycle, bit in enumerate(responses[run][chain]) if bit in "01"), None)
            if defined != length:
                reasons.append("first defined output of run %d at cycle %s, expected %d" % (run, defined, length))
            elif run != own and not matches(responses[run][chain], zeros, length, invert):
                reasons.append("zeros of run %d not returned %s" % (run, polarity(invert)))
        if broken:
            reasons.append("trace back from scan_out stops after %d flops, %s" % (len(flops), broken))
        elif len(flops) != length:
            reasons.append("trace finds %d flops, report %d" % (len(flops), length))
        elif flops[0].name != entry["first"] or flops[-1].name != entry["last"]:
            reasons.append("trace runs from %s to %s, report from %s to %s" % (
                flops[0].name, flops[-1].name, entry["first"], entry["last"]))

        if reasons:
            failures += 1
            print("FAIL chain %d: %s" % (chain, "; ".join(reasons)))
        else:
            passed += 1
            print("PASS chain %d: lag %d %s, %d flops and %d inverters traced" % (
                chain, length, polarity(invert), len(flops), inverters))

    if on_chains != scan_flops:
        failures += 1
        print("FAIL coverage: %d scan flops in the netlist, %d on the traced chains" % (scan_flops, on_chains))
    print("scan flush: %d of %d chains pass, %.0f s" % (passed, args.chains, time.time() - started))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
