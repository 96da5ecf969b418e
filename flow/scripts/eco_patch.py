"""Functional patch of the late change, as commands on the signed-off database.

The signed-off synthesis (gold) and the synthesis of the changed RTL (gate) are compared
over the modules whose RTL the change edits or adds. Every other module instance is kept
as laid out, and is seen from the changed modules only through its ports. Inside the
changed modules each net gets a structural signature: cell type and pin over the
signatures of its inputs, with buffers transparent, and with registers, kept instances,
macros, ports and constants as leaves. A sink (a register input, a kept instance's or
macro's input, an output of the block) whose signature differs between gold and gate is
rebuilt from the gate's cone, which reuses every net whose signature gold already has.
The routed netlist then gives the database's net for each reused net.
"""
import argparse
import ast
import collections
import gzip
import hashlib
import json
import random
import re

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fake")
TIE = ("TIEHI", "TIELO")


def is_buffer(kind):
    return kind.startswith(("BUFx", "HB"))


def constant(key):
    return isinstance(key, str)


def base_module(name):
    return name.split("$", 1)[0]


def register_key(name):
    """A register's name without the cell suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    """A hierarchical netlist from Yosys JSON, flattened into one graph over the changed
    modules, with every other instance kept as a box."""

    def __init__(self, path, changed):
        self.modules = json.load(open(path))["modules"]
        self.changed = changed
        self.top = next(n for n, m in self.modules.items()
                        if m.get("attributes", {}).get("top"))
        self.cells = {}      # flat name -> (type, {pin: [key]}, {pin: dir})
        self.boxes = {}      # kept instance path -> module
        self.widths = {}     # (cell inside a kept instance, pin) -> width
        self.names = {}      # key -> readable net name
        self.inputs = set()
        self.outputs = {}    # top output bit key -> port bit name
        self.flatten(self.top, "", {})

    def blackbox(self, kind):
        module = self.modules.get(kind)
        return module is None or "blackbox" in module.get("attributes", {})

    def flatten(self, module_name, path, bound):
        module = self.modules[module_name]
        prefix = path + "/" if path else ""

        def key(bit):
            if isinstance(bit, str):
                return "const" + bit
            return bound.get(bit, (path, bit))

        for name, entry in module["netnames"].items():
            if not entry.get("hide_name"):
                for index, bit in enumerate(entry["bits"]):
                    if not isinstance(bit, str):
                        width = len(entry["bits"])
                        self.names.setdefault(key(bit), prefix + name + (f"[{index}]" if width > 1 else ""))
        if not path:
            for name, port in module["ports"].items():
                for index, bit in enumerate(port["bits"]):
                    bit_name = name + (f"[{index}]" if len(port["bits"]) > 1 else "")
                    if port["direction"] == "input":
                        self.inputs.add(key(bit))
                        self.names[key(bit)] = bit_name
                    else:
                        self.outputs[key(bit)] = bit_name
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            flat = prefix + cell_name
            if self.blackbox(kind):
                self.cells[flat] = (kind, {p: [key(b) for b in bits] for p, bits in cell["connections"].items()},
                                    cell["port_directions"])
                continue
            child = self.modules[kind]
            inner = {}
            for port, bits in cell["connections"].items():
                for outer, bit in zip(bits, child["ports"][port]["bits"]):
                    if isinstance(outer, str):
                        inner[bit] = "const" + outer
                    else:
                        inner[bit] = key(outer)
            if base_module(kind) in self.changed:
                self.flatten(kind, flat, inner)
            else:
                self.boxes[flat] = kind
                self.cells[flat] = (kind, {p: [key(b) for b in bits] for p, bits in cell["connections"].items()},
                                    {p: child["ports"][p]["direction"] for p in cell["connections"]})

    def graph(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins, dirs) in self.cells.items():
            for pin, keys in pins.items():
                for index, key in enumerate(keys):
                    if constant(key):
                        continue
                    if dirs[pin] == "output":
                        self.driver[key] = (name, pin, index)
                    else:
                        self.loads[key].append((name, pin, index))

    def inner_driver(self, box, port, index):
        """The cell inside a kept instance that drives one bit of its output."""
        kind = self.boxes[box]
        path = box
        bit = self.modules[kind]["ports"][port]["bits"][index]
        while True:
            module = self.modules[kind]
            for cell_name, cell in module["cells"].items():
                directions = cell.get("port_directions", {})
                child = self.modules.get(cell["type"])
                for pin, bits in cell["connections"].items():
                    if bit not in bits:
                        continue
                    direction = directions.get(pin) or (child["ports"][pin]["direction"] if child else None)
                    if direction != "output":
                        continue
                    position = bits.index(bit)
                    if self.blackbox(cell["type"]) and is_buffer(cell["type"]):
                        # placement removed synthesis's buffers, so the search goes on above it
                        bit = cell["connections"]["A"][0]
                        if isinstance(bit, str):
                            return None
                        break
                    if self.blackbox(cell["type"]):
                        self.widths[(path + "/" + cell_name, pin)] = len(bits)
                        return (path + "/" + cell_name, pin, position)
                    kind = cell["type"]
                    path = path + "/" + cell_name
                    bit = child["ports"][pin]["bits"][position]
                    break
                else:
                    continue
                break
            else:
                return None

    def inner_loads(self, box, port, index):
        """The cells inside a kept instance that read one bit of its input, through the
        buffers that synthesis put there."""
        found = []
        kind = self.boxes[box]
        work = [(kind, box, self.modules[kind]["ports"][port]["bits"][index])]
        while work:
            kind, path, bit = work.pop()
            module = self.modules[kind]
            for cell_name, cell in module["cells"].items():
                child = self.modules.get(cell["type"])
                for pin, bits in cell["connections"].items():
                    if bit not in bits:
                        continue
                    position = bits.index(bit)
                    if self.blackbox(cell["type"]):
                        if cell["port_directions"][pin] != "input":
                            continue
                        if is_buffer(cell["type"]):
                            work.append((kind, path, cell["connections"]["Y"][0]))
                        else:
                            found.append((path + "/" + cell_name, pin if len(bits) == 1 else f"{pin}[{position}]"))
                    elif child["ports"][pin]["direction"] == "input":
                        work.append((cell["type"], path + "/" + cell_name, child["ports"][pin]["bits"][position]))
        return found

    def is_box(self, name):
        return name in self.boxes

    def is_register(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL) and not self.is_box(name)

    def is_macro(self, name):
        kind = self.cells[name][0]
        return self.blackbox(kind) and kind.startswith("fake")

    def signatures(self, register_names):
        memo = {}

        def leaf_of(key):
            if key in self.inputs:
                return "port:" + self.names[key]
            if key not in self.driver:
                return "undriven"
            name, pin, index = self.driver[key]
            kind = self.cells[name][0]
            if self.is_box(name) or self.is_macro(name):
                return f"box:{name}/{pin}[{index}]"
            if self.is_register(name):
                return f"reg:{register_names.get(name, name)}/{pin}"
            return None

        def signature(key):
            if constant(key):
                return key
            stack = [key]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                found = leaf_of(top)
                if found is not None:
                    memo[top] = found
                    stack.pop()
                    continue
                name, pin, index = self.driver[top]
                kind, pins, dirs = self.cells[name]
                ins = [(p, k) for p in sorted(pins) if dirs[p] == "input" for k in pins[p]]
                pending = [k for p, k in ins if not constant(k) and k not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                values = [(p, k if constant(k) else memo[k]) for p, k in ins]
                if is_buffer(kind):
                    memo[top] = values[0][1]
                else:
                    text = kind.rsplit("_ASAP7", 1)[0] + "." + pin + "(" + ",".join(f"{p}={v}" for p, v in values) + ")"
                    memo[top] = hashlib.sha1(text.encode()).hexdigest()[:20]
                stack.pop()
            return memo[key]

        self.signature = signature
        return signature


class Function:
    """A Liberty function, compiled for simulation and kept as text for the prover."""

    def __init__(self, text):
        self.text = text
        self.code = compile(text, "function", "eval")


def liberty_functions(paths):
    """Output pin functions of the kit's cells, as Python expressions over the input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            following = re.compile(r"\bcell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*?function\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell.group(1), pin.group(1))] = Function(expression)
    return functions


PATTERNS = 512
BIASES = (1, 2, 2, 3, 3, 4, 4)


def random_vector(identity):
    """Random values for one leaf, in blocks of different densities of ones, so that wide
    conjunctions and disjunctions are reached too."""
    seed = int(hashlib.sha1(identity.encode()).hexdigest(), 16)
    generator = random.Random(seed)
    vector = 0
    for block, depth in enumerate(BIASES):
        value = generator.getrandbits(PATTERNS)
        for _ in range(depth - 1):
            value = value & generator.getrandbits(PATTERNS) if block % 2 else value | generator.getrandbits(PATTERNS)
        vector |= value << (block * PATTERNS)
    return vector


def evaluator(design, signature, constant_value, leaf_value, cell_value):
    """Values of a netlist's nets, from their leaves through their cells in order: simulated
    vectors or solver literals, as the three functions give them."""
    memo = {}

    def value(key):
        if constant(key):
            return constant_value(key == "const1")
        stack = [key]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            found = signature(top)
            if found in ("const0", "const1", "constx"):
                memo[top] = constant_value(found == "const1")
                stack.pop()
                continue
            if not re.fullmatch(r"[0-9a-f]{20}", found):
                memo[top] = leaf_value(found, top)
                stack.pop()
                continue
            name, pin, index = design.driver[top]
            kind, pins, dirs = design.cells[name]
            ins = {p: pins[p][0] for p in pins if dirs[p] == "input"}
            pending = [k for k in ins.values() if not constant(k) and k not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: value(k) for p, k in ins.items()}
            memo[top] = values["A"] if is_buffer(kind) else cell_value(kind, pin, values)
            stack.pop()
        return memo[key]

    return value


def simulate(design, signature, functions):
    mask = (1 << (PATTERNS * len(BIASES))) - 1

    def cell_value(kind, pin, values):
        function = functions.get((kind, pin))
        if function is None:
            raise SystemExit(f"no Liberty function for {kind}/{pin}")
        return eval(function.code, {}, values) & mask

    return evaluator(design, signature, lambda one: mask if one else 0,
                     lambda found, key: random_vector(found) if found != "undriven" else 0, cell_value)


class Prover:
    """Both netlists in one SAT solver, with every leaf shared by its name, so that two nets
    whose simulated values agree can be proved equal before the patch reuses one for the
    other. Each cell is encoded when a proof first reaches it."""

    def __init__(self, functions):
        from pysat.solvers import Solver
        self.solver = Solver(name="cd19")
        self.functions = functions
        self.count = 0
        self.variables = {}
        self.true = self.new()
        self.solver.add_clause([self.true])

    def new(self):
        self.count += 1
        return self.count

    def leaf(self, identity):
        if identity not in self.variables:
            self.variables[identity] = self.new()
        return self.variables[identity]

    def gate(self, kind, operands):
        out = self.new()
        clauses = self.solver.add_clause
        if kind == "and":
            for operand in operands:
                clauses([-out, operand])
            clauses([out] + [-o for o in operands])
        elif kind == "or":
            for operand in operands:
                clauses([out, -operand])
            clauses([-out] + operands)
        else:
            a, b = operands
            clauses([-out, a, b])
            clauses([-out, -a, -b])
            clauses([out, -a, b])
            clauses([out, a, -b])
        return out

    def expression(self, node, inputs):
        if isinstance(node, ast.Expression):
            return self.expression(node.body, inputs)
        if isinstance(node, ast.Name):
            return inputs[node.id]
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.expression(node.operand, inputs)
        if isinstance(node, ast.BinOp):
            left = self.expression(node.left, inputs)
            right = self.expression(node.right, inputs)
            kind = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return self.gate(kind, [left, right])
        raise SystemExit(f"Liberty function not understood: {ast.dump(node)}")

    def encoder(self, design, signature, tag):
        def leaf_value(found, key):
            return self.leaf(found if found != "undriven" else f"undriven:{tag}:{key}")

        def cell_value(kind, pin, values):
            return self.expression(ast.parse(self.functions[(kind, pin)].text, mode="eval"), values)

        return evaluator(design, signature, lambda one: self.true if one else -self.true, leaf_value, cell_value)

    def equal(self, a, b):
        if a == b:
            return True
        differ = self.gate("xor", [a, b])
        return not self.solver.solve(assumptions=[differ])


def register_map(gold, gate):
    """Gate register -> gold register, by name without the synthesis suffix, and for
    arrays that the change packed into one dimension, by the flattened index."""
    gold_registers = {n for n in gold.cells if gold.is_register(n)}
    gate_registers = {n for n in gate.cells if gate.is_register(n)}
    by_key = collections.defaultdict(list)
    for name in gold_registers:
        by_key[register_key(name)].append(name)
    mapping = {}
    for name in gate_registers:
        if name in gold_registers:
            mapping[name] = name
        elif len(by_key.get(register_key(name), [])) == 1:
            mapping[name] = by_key[register_key(name)][0]
    left_gold = gold_registers - set(mapping.values())
    two = {}
    widths = collections.defaultdict(int)
    for name in left_gold:
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", register_key(name))
        if match:
            two[(match.group(1), int(match.group(2)), int(match.group(3)))] = name
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(3)) + 1)
    flat = {}
    for (base, outer, inner), name in two.items():
        flat[f"{base}[{outer * widths[base] + inner}]"] = name
    for name in gate_registers - set(mapping):
        key = register_key(name)
        if key in flat:
            mapping[name] = flat.pop(key)
    return mapping


ROUTED_TYPES = {}
ROUTED_DIRECTIONS = {}


def read_routed(path):
    """Instance pin -> net name of the routed netlist."""
    module = next(m for m in json.load(open(path))["modules"].values() if m.get("attributes", {}).get("top"))
    names = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name + (f"[{index}]" if len(entry["bits"]) > 1 else "")
            if bit not in names or entry.get("hide_name") is False and len(label) < len(names[bit]):
                names[bit] = label
    pins = {}
    on_net = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        ROUTED_TYPES[cell_name] = cell["type"]
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            ROUTED_DIRECTIONS[(cell_name, pin)] = direction
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    pins[(cell_name, pin, index)] = names[bit]
                    on_net[names[bit]].append((cell_name, pin, index, direction, len(bits), cell["type"]))
    return pins, on_net


def tcl_string(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", nargs="+", required=True)
    parser.add_argument("--new-scope", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    changed = set(args.changed)

    gold = Design(args.gold, changed)
    gate = Design(args.gate, changed)
    gold.graph()
    gate.graph()
    mapping = register_map(gold, gate)

    # registers that synthesis left unnamed: matched by their input's signature, with every
    # such register seen as the same leaf
    new_scope = tuple(scope + "/" for scope in args.new_scope)
    left_gold = sorted(n for n in gold.cells if gold.is_register(n) and n not in mapping.values())
    left_gate = sorted(n for n in gate.cells if gate.is_register(n) and n not in mapping
                       and not n.startswith(new_scope))
    if left_gold or left_gate:
        gold_probe = gold.signatures({n: "?" for n in left_gold})
        gate_probe = gate.signatures({**mapping, **{n: "?" for n in left_gate}})

        def inputs(design, probe, name):
            kind, pins, dirs = design.cells[name]
            return tuple((p, probe(k)) for p in sorted(pins) if dirs[p] == "input" for k in pins[p])

        by_inputs = collections.defaultdict(list)
        for name in left_gold:
            by_inputs[inputs(gold, gold_probe, name)].append(name)
        for name in left_gate:
            found = by_inputs.get(inputs(gate, gate_probe, name), [])
            if len(found) == 1:
                mapping[name] = found.pop()
        # A last unnamed register on each side whose input changed is the same register, with
        # its input rebuilt below.
        left_gold = [n for n in left_gold if n not in mapping.values()]
        left_gate = [n for n in left_gate if n not in mapping]
        if len(left_gold) == 1 and len(left_gate) == 1:
            mapping[left_gate[0]] = left_gold[0]
    gold_sig = gold.signatures({})
    gate_sig = gate.signatures(mapping)
    routed_pins, routed_on_net = read_routed(args.routed)
    routed_types, routed_directions = ROUTED_TYPES, ROUTED_DIRECTIONS

    # gold nets by signature, each with a pin of the routed netlist that sits on it
    def routed_net(key):
        """A routed net with the gold net's value: the gold net's own driver or loads, or
        those of the buffer tree that synthesis built around it, which placement removed."""
        tree = [key]
        for current in tree:
            if current in gold.driver:
                name, pin, index = gold.driver[current]
                if is_buffer(gold.cells[name][0]):
                    source = gold.cells[name][1]["A"][0]
                    if not constant(source) and source not in tree:
                        tree.append(source)
            for name, pin, index in gold.loads.get(current, []):
                if is_buffer(gold.cells[name][0]):
                    output = gold.cells[name][1]["Y"][0]
                    if output not in tree:
                        tree.append(output)
        # Output pins are named surely; a load pin may have had its net swapped with another
        # input of the same cell by timing repair, so loads serve only where no driver does.
        for current in tree:
            if current in gold.inputs:
                return gold.names[current]
            if current not in gold.driver:
                continue
            name, pin, index = gold.driver[current]
            if gold.is_box(name):
                inner = gold.inner_driver(name, pin, index)
                if inner in routed_pins:
                    return routed_pins[inner]
                if inner is not None and inner[0] in routed_types:
                    # an output that nothing read in gold is left unconnected in the routed block
                    return ("pin", inner)
            elif not is_buffer(gold.cells[name][0]) and (name, pin, index) in routed_pins:
                return routed_pins[(name, pin, index)]
        for current in tree:
            for name, pin, index in gold.loads.get(current, []):
                if not gold.is_box(name) and not is_buffer(gold.cells[name][0]) and (name, pin, index) in routed_pins:
                    return routed_pins[(name, pin, index)]
        return None

    def gold_pin_width(name, pin):
        if name in gold.cells:
            return gold.cells[name][1][pin]
        return [None] * gold.widths[(name, pin)]

    # Gold nets by signature and by simulated value; a net driven through no buffer is
    # preferred, since placement removed synthesis's buffers.
    functions = liberty_functions(args.liberty)
    gold_value = simulate(gold, gold_sig, functions)
    gate_value = simulate(gate, gate_sig, functions)

    def telling(value):
        """A simulated value shows a function only where it is neither rare nor near constant;
        a net that is almost always 0 or 1 matches no other net by value, since too few
        patterns tell it apart."""
        ones = bin(value).count("1")
        return PATTERNS * len(BIASES) * 0.02 < ones < PATTERNS * len(BIASES) * 0.98

    by_signature = {}
    by_value = {}
    ordered = sorted(list(gold.driver) + list(gold.inputs),
                     key=lambda k: k in gold.driver and is_buffer(gold.cells[gold.driver[k][0]][0]))
    for key in ordered:
        by_signature.setdefault(gold_sig(key), key)
        if telling(gold_value(key)):
            by_value.setdefault(gold_value(key), key)

    prover = Prover(functions)
    gold_literal = prover.encoder(gold, gold_sig, "gold")
    gate_literal = prover.encoder(gate, gate_sig, "gate")
    proofs = collections.Counter()

    def proved(gate_key, gold_key):
        result = prover.equal(gate_literal(gate_key), gold_literal(gold_key))
        proofs["equal" if result else "differ"] += 1
        return result

    def gold_match(key):
        """The gold net that carries the same function as a gate net, or None: the same
        structure, or the same simulated value and a proof."""
        found = by_signature.get(gate_sig(key))
        if found is None and telling(gate_value(key)):
            candidate = by_value.get(gate_value(key))
            if candidate is not None and proved(key, candidate):
                found = candidate
        return found

    # sinks of gate and gold: register and macro inputs, kept instances' inputs, block outputs
    def sinks(design):
        found = {}
        for name, (kind, pins, dirs) in design.cells.items():
            if not (design.is_register(name) or design.is_box(name) or design.is_macro(name)):
                continue
            for pin, keys in pins.items():
                if dirs[pin] != "input":
                    continue
                for index, key in enumerate(keys):
                    found[(name, pin, index)] = key
        for key, bit in design.outputs.items():
            found[("port", bit, 0)] = key
        return found

    gold_sinks = sinks(gold)
    gate_sinks = sinks(gate)
    inverse = {v: k for k, v in mapping.items()}

    def gold_sink_name(sink):
        name, pin, index = sink
        return (mapping.get(name, name), pin, index)

    new_cells = {}
    new_nets = {}
    changes = []
    constants = []

    def net_for(key):
        """The database net that carries a gate net, building its cone where gold lacks it."""
        if constant(key):
            return ("const", key[-1])
        signature = gate_sig(key)
        gold_key = gold_match(key)
        if gold_key is not None:
            if gold_key in gold.driver and gold.cells[gold.driver[gold_key][0]][0].startswith(TIE):
                return ("const", "1" if gold.cells[gold.driver[gold_key][0]][0].startswith("TIEHI") else "0")
            net = routed_net(gold_key)
            if net is None:
                raise SystemExit(f"no routed net for gold net {gold.names.get(gold_key, gold_key)}")
            if isinstance(net, tuple):
                name, pin, index = net[1]
                width = len(gold_pin_width(name, pin))
                return ("pin", f"{name} {pin if width == 1 else f'{pin}[{index}]'}")
            return ("net", net)
        if signature.startswith("reg:"):
            register = signature[4:].rsplit("/", 1)[0]
            if register in mapping.values() or register in gold.cells:
                raise SystemExit(f"register output {signature} has no gold net")
        if key in new_nets:
            return ("new", new_nets[key])
        name, pin, index = gate.driver[key]
        kind = gate.cells[name][0]
        if is_buffer(kind):
            source = gate.cells[name][1]["A"][0]
            result = net_for(source)
            new_nets[key] = result[1] if result[0] == "new" else None
            if result[0] != "new":
                return result
            return result
        label = gate.names.get(key, f"eco_net_{len(new_nets)}")
        net_name = label if any(label.startswith(scope + "/") for scope in args.new_scope) else \
            re.sub(r"([^/]*)$", r"eco_\1", label, count=1)
        new_nets[key] = net_name
        add_cell(name)
        return ("new", net_name)

    def add_cell(name):
        if name in new_cells:
            return
        kind, pins, dirs = gate.cells[name]
        cell_name = name if any(name.startswith(scope + "/") for scope in args.new_scope) else \
            re.sub(r"([^/]*)$", r"eco_\1", name, count=1)
        entry = {"name": cell_name, "type": kind, "pins": {}}
        new_cells[name] = entry
        for pin, keys in pins.items():
            if len(keys) != 1:
                raise SystemExit(f"bus pin {name}/{pin} on a cell")
            key = keys[0]
            if dirs[pin] == "output":
                if constant(key) or gold_match(key) is not None:
                    continue
                net_name = new_nets.get(key)
                if net_name is None:
                    label = gate.names.get(key, f"eco_net_{len(new_nets)}")
                    net_name = label if any(label.startswith(scope + "/") for scope in args.new_scope) else \
                        re.sub(r"([^/]*)$", r"eco_\1", label, count=1)
                    new_nets[key] = net_name
                entry["pins"][pin] = ("new", net_name)
            elif gate.is_register(name) and pin == "CLK":
                entry["pins"][pin] = ("clock", gate.names.get(key, ""))
            else:
                entry["pins"][pin] = net_for(key)

    # changed and new sinks
    for sink, key in sorted(gate_sinks.items()):
        name, pin, index = sink
        if name != "port" and gate.is_register(name) and pin == "CLK":
            continue
        gold_sink = gold_sink_name(sink)
        is_new_register = name != "port" and gate.is_register(name) and name not in mapping
        if is_new_register:
            add_cell(name)
            continue
        if gold_sink not in gold_sinks:
            raise SystemExit(f"sink {sink} has no gold counterpart")
        gold_key = gold_sinks[gold_sink]
        if gate_sig(key) == gold_sig(gold_key) or \
                gate_value(key) == gold_value(gold_key) and proved(key, gold_key):
            continue
        changes.append((gold_sink, net_for(key), gold.names.get(gold_sinks[gold_sink], "")))

    inverse = {v: k for k, v in mapping.items()}
    removed_registers = sorted(n for n in gold.cells if gold.is_register(n) and n not in inverse)
    if removed_registers:
        raise SystemExit(f"registers that the change removes: {removed_registers[:10]}")

    # Timing repair may swap the nets of like inputs of a cell, so a load inside a kept
    # instance is found by its net in the routed netlist, not by its pin in gold.
    routed_driver = {}
    for net, entries in routed_on_net.items():
        for cell, pin, index, direction, width, kind in entries:
            if direction == "output":
                routed_driver[net] = (cell, pin, kind)

    def routed_root(net):
        while net in routed_driver and is_buffer(routed_driver[net][2]):
            net = routed_pins.get((routed_driver[net][0], "A", 0))
        return net

    def routed_load(cell, label, gold_key):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", label)
        pin, index = match.group(1), int(match.group(2) or 0)
        if constant(gold_key):
            tie = "TIEHI" if gold_key == "const1" else "TIELO"
            wanted = lambda net: net in routed_driver and routed_driver[net][2].startswith(tie)
        else:
            expected = routed_net(gold_key)
            if not isinstance(expected, str):
                return label
            root = routed_root(expected)
            wanted = lambda net: routed_root(net) == root
        if wanted(routed_pins.get((cell, pin, index))):
            return label
        if is_buffer(routed_types.get(cell, "")) or cell not in routed_types:
            raise SystemExit(f"{cell}/{label} does not carry its gold net in the routed block")
        others = [p for (c, p, i), net in routed_pins.items() if c == cell and i == 0 and p != pin and wanted(net)
                  and routed_directions.get((c, p)) == "input"]
        if len(others) != 1:
            raise SystemExit(f"{cell}/{label}: its gold net sits on {others} in the routed block")
        return others[0]

    out = open(args.out, "w")
    out.write("# generated by flow/scripts/eco_patch.py from the signed-off and the changed synthesis\n")
    for key, net_name in sorted(new_nets.items(), key=lambda item: str(item[1])):
        if net_name is not None:
            out.write(f"eco_net {tcl_string(net_name)}\n")
    for entry in sorted(new_cells.values(), key=lambda e: e["name"]):
        out.write(f"eco_cell {tcl_string(entry['name'])} {entry['type']}\n")
    for entry in sorted(new_cells.values(), key=lambda e: e["name"]):
        for pin, (kind, value) in sorted(entry["pins"].items()):
            out.write(f"eco_connect {tcl_string(entry['name'])} {pin} {kind} {tcl_string(value)}\n")
    for (name, pin, index), (kind, value), label in changes:
        if name == "port":
            out.write(f"eco_port {tcl_string(pin)} {kind} {tcl_string(value)}\n")
        elif gold.is_box(name):
            loads = gold.inner_loads(name, pin, index)
            if not loads:
                raise SystemExit(f"no cell inside {name} reads {pin}[{index}]")
            gold_key = gold_sinks[(name, pin, index)]
            for cell, label in loads:
                out.write(f"eco_sink {tcl_string(cell)} {routed_load(cell, label, gold_key)} {kind} {tcl_string(value)}\n")
        else:
            width = len(gold.cells[name][1][pin])
            out.write(f"eco_sink {tcl_string(name)} {pin if width == 1 else f'{pin}[{index}]'} {kind} {tcl_string(value)}\n")
    out.close()

    with open(args.report, "w") as report:
        kinds = collections.Counter(e["type"] for e in new_cells.values())
        registers = sum(1 for n in new_cells if gate.is_register(n))
        report.write(f"cells added: {len(new_cells)} ({registers} registers)\n")
        report.write(f"nets added: {sum(1 for v in new_nets.values() if v)}\n")
        report.write(f"sinks reconnected: {len(changes)}\n")
        report.write(f"equal values proved equal: {proofs['equal']}, proved different: {proofs['differ']}\n")
        report.write(f"registers matched by name: {len(mapping)}, renamed: "
                     f"{sum(1 for a, b in mapping.items() if a != b)}\n")
        for (name, pin, index), (kind, value), label in changes:
            report.write(f"sink {name}/{pin}[{index}] {label} -> {kind} {value}\n")
        for kind, count in kinds.most_common():
            report.write(f"cell {kind} {count}\n")


if __name__ == "__main__":
    main()
