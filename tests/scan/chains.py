import re

TOKEN = re.compile(
    r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    |(?P<escaped>\\\S+)
    |(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    |(?P<number>\d+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<symbol>[()\[\]{}.,;:=\#])
    """,
    re.X | re.S,
)

REPORT_LINE = re.compile(r"chain (\d+) length (\d+) first (\S+) last (\S+)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFHx\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, text, top):
        self.text = text
        self.ports = {}
        self.instances = []
        self.assigns = {}
        self._parse(top)

    def _tokens(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise NetlistError("unparsed text at offset %d: %r" % (position, self.text[position:position + 40]))
            position = match.end()
            if match.lastgroup != "space":
                yield match.lastgroup, match.group(), match.start(), match.end()
        if position != len(self.text):
            raise NetlistError("unparsed text at offset %d" % position)

    def _parse(self, top):
        tokens = list(self._tokens())
        index = 0

        def expect(text):
            nonlocal index
            if index >= len(tokens) or tokens[index][1] != text:
                found = tokens[index][1] if index < len(tokens) else "end of file"
                raise NetlistError("expected %r, found %r at offset %d" % (text, found, tokens[min(index, len(tokens) - 1)][2]))
            index += 1

        def take():
            nonlocal index
            if index >= len(tokens):
                raise NetlistError("unexpected end of file")
            index += 1
            return tokens[index - 1]

        def reference():
            kind, text, start, _ = take()
            if kind == "constant":
                return text, start, tokens[index - 1][3]
            if kind == "symbol" and text == "{":
                depth = 1
                while depth:
                    symbol = take()[1]
                    depth += {"{": 1, "}": -1}.get(symbol, 0)
                return None, start, tokens[index - 1][3]
            if kind not in ("name", "escaped"):
                raise NetlistError("expected a net at offset %d, found %r" % (start, text))
            net = text[1:] if kind == "escaped" else text
            if index < len(tokens) and tokens[index][1] == "[":
                take()
                bit = take()
                expect("]")
                net = "%s[%s]" % (net, bit[1])
            return net, start, tokens[index - 1][3]

        found = False
        while index < len(tokens):
            if tokens[index][1] != "module":
                raise NetlistError("expected a module at offset %d" % tokens[index][2])
            take()
            name = take()[1]
            inside = name == top
            found = found or inside
            while take()[1] != ";":
                pass
            while True:
                kind, text, start, _ = take()
                if text == "endmodule":
                    break
                if not inside:
                    continue
                if text in ("input", "output", "inout", "wire"):
                    width = None
                    if tokens[index][1] == "[":
                        take()
                        high = int(take()[1])
                        expect(":")
                        low = int(take()[1])
                        expect("]")
                        width = (high, low)
                    while True:
                        kind, net, _, _ = take()
                        net = net[1:] if kind == "escaped" else net
                        if text != "wire":
                            self.ports[net] = (text, width)
                        if take()[1] == ";":
                            break
                    continue
                if text == "assign":
                    target = reference()[0]
                    expect("=")
                    source = reference()[0]
                    expect(";")
                    self.assigns[target] = source
                    continue
                if kind not in ("name", "escaped"):
                    raise NetlistError("unexpected %r at offset %d" % (text, start))
                kind, instance_name, _, _ = take()
                instance = Instance(text, instance_name[1:] if kind == "escaped" else instance_name)
                expect("(")
                while tokens[index][1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if tokens[index][1] == ")":
                        net, net_start, net_end = None, tokens[index][2], tokens[index][2]
                    else:
                        net, net_start, net_end = reference()
                    expect(")")
                    instance.pins[pin] = net
                    instance.spans[pin] = (net_start, net_end)
                    if tokens[index][1] == ",":
                        take()
                expect(")")
                expect(";")
                self.instances.append(instance)
        if not found:
            raise NetlistError("module %s not found" % top)


def read_report(path, chains):
    entries = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise NetlistError("%s:%d: unparsed line %r" % (path, number, line))
            chain = int(match.group(1))
            if chain in entries:
                raise NetlistError("%s:%d: chain %d listed twice" % (path, number, chain))
            entries[chain] = {
                "length": int(match.group(2)),
                "first": match.group(3).replace("\\", ""),
                "last": match.group(4).replace("\\", ""),
            }
    if sorted(entries) != list(range(chains)):
        raise NetlistError("%s lists chains %s, expected 0 to %d" % (path, sorted(entries), chains - 1))
    return entries


def drivers(netlist, outputs):
    driven = {}
    for instance in netlist.instances:
        for pin in outputs.get(instance.cell, ()):
            net = instance.pins.get(pin)
            if net is not None:
                driven[net] = (instance, pin)
    return driven


def trace(netlist, driven, chain):
    """Walk back from scan_out[chain] to scan_in[chain]; flops come first to last."""
    source = "scan_in[%d]" % chain
    net = "scan_out[%d]" % chain
    flops = []
    inverters = 0
    seen = set()
    while net != source:
        if net in seen:
            return flops[::-1], inverters, "loop at net %s" % net
        seen.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net is None or "'" in net:
            return flops[::-1], inverters, "chain tied to a constant %s" % net
        if net not in driven:
            return flops[::-1], inverters, "net %s has no driver among the cells" % net
        instance, pin = driven[net]
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            flops.append(instance)
            net = instance.pins.get("SI")
        elif BUFFER.match(instance.cell):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            inverters += 1
            net = instance.pins.get("A")
        else:
            return flops[::-1], inverters, "net %s driven by %s %s" % (net, instance.cell, instance.name)
    return flops[::-1], inverters, None
