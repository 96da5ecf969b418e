import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# targets from the specification's floorplan, scan and layer rules
ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
BAND_UM = 12.0
CHAINS = 8
TOP_ROUTING_LAYER = "M7"
SLVT_SHARE = 0.35
ALLOWED_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
SHARE_ORIENTATIONS = {"R0", "MY"}
SHARE_MASTER = "fakeregfile_64x64"
STATE_MASTER = "fakeregfile_32x46"
EDGE_TOLERANCE_UM = 0.5
FLUSH_TOLERANCE_UM = 0.3


class Checker:
    def __init__(self):
        self.items = {}
        self.failures = 0

    def item(self, ok, name, detail):
        entry = self.items.setdefault(name, {"passed": 0, "failed": [], "detail": detail})
        if ok:
            entry["passed"] += 1
        else:
            entry["failed"].append(detail)
            self.failures += 1

    def report(self):
        for name, entry in self.items.items():
            if entry["failed"]:
                for detail in entry["failed"][:5]:
                    print("FAIL %-38s %s" % (name, detail))
                if len(entry["failed"]) > 5:
                    print("FAIL %-38s and %d more" % (name, len(entry["failed"]) - 5))
            elif entry["passed"] == 1:
                print("pass %-38s %s" % (name, entry["detail"]))
            else:
                print("pass %-38s %d items" % (name, entry["passed"]))


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_report(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    if box.xMin() - die.xMin() <= tolerance:
        return "west"
    if die.xMax() - box.xMax() <= tolerance:
        return "east"
    if box.yMin() - die.yMin() <= tolerance:
        return "south"
    if die.yMax() - box.yMax() <= tolerance:
        return "north"
    return "inside"


def check_settings(check, settings):
    check.item(settings.get("MAX_ROUTING_LAYER") == TOP_ROUTING_LAYER, "settings: top routing layer",
               "MAX_ROUTING_LAYER = %s" % settings.get("MAX_ROUTING_LAYER"))
    check.item(settings.get("MIN_ROUTING_LAYER") in {"M1", "M2"}, "settings: bottom routing layer",
               "MIN_ROUTING_LAYER = %s" % settings.get("MIN_ROUTING_LAYER"))
    check.item(settings.get("FLOW_UTILIZATION") == "%.2f" % UTILIZATION, "settings: utilization",
               "FLOW_UTILIZATION = %s" % settings.get("FLOW_UTILIZATION"))
    check.item(settings.get("FLOW_ASPECT") == "%g" % ASPECT, "settings: aspect",
               "FLOW_ASPECT = %s" % settings.get("FLOW_ASPECT"))
    check.item(settings.get("FLOW_SCAN_CHAINS") == str(CHAINS), "settings: scan chains",
               "FLOW_SCAN_CHAINS = %s" % settings.get("FLOW_SCAN_CHAINS"))
    vts = settings.get("ASAP7_USE_VT", "").split()
    check.item(bool(vts) and vts[0] != "SLVT" and set(vts) <= {"LVT", "RVT", "SLVT"}, "settings: threshold flavours",
               "ASAP7_USE_VT = %s" % " ".join(vts))
    dont_use = settings.get("FLOW_DONT_USE", "").split()
    check.item("DFFHQx4*" in dont_use, "settings: flop without scan twin", "DFFHQx4* in the dont-use list")


def check_outline(check, block, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = width / height
    check.item(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline 5:1",
               "die %.3f x %.3f um, ratio %.4f" % (width, height, ratio))
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if report is None:
        check.item(False, "starting utilization", "no core size report from the floorplan")
        return
    start = (report["cell_area_um2"] + report["macro_area_um2"]) / core_area
    check.item(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
               "(%.1f + %.1f) / %.1f um2 = %.2f%%" % (report["cell_area_um2"], report["macro_area_um2"],
                                                   core_area, 100 * start))


def check_macros(check, block):
    core = block.getCoreArea()
    flush = FLUSH_TOLERANCE_UM * block.getDbUnitsPerMicron()
    south, north = [], []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.item(len(macros) == 16, "macro count", "%d macros" % len(macros))

    # The trial-state files belong to the south row with their tops level with the shares'
    # tops, which keeps them across the chip's first VSS line.
    share_tops = [inst.getBBox().yMax() for inst in macros if inst.getMaster().getName() == SHARE_MASTER]
    south_top = max(share_tops) if share_tops else core.yMin()
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        master = inst.getMaster().getName()
        allowed = SHARE_ORIENTATIONS if master == SHARE_MASTER else ALLOWED_ORIENTATIONS
        check.item(orient in allowed, "orientation " + master, "%s %s" % (name, orient))
        check.item(inst.getPlacementStatus() in {"FIRM", "LOCKED", "FIXED", "COVER"}, "macro fixed",
                   "%s %s" % (name, inst.getPlacementStatus()))
        box = inst.getBBox()
        if abs(box.yMin() - core.yMin()) <= flush:
            south.append(inst)
        elif master == STATE_MASTER and abs(box.yMax() - south_top) <= flush:
            south.append(inst)
        elif abs(box.yMax() - core.yMax()) <= flush:
            north.append(inst)
        else:
            check.item(False, "macro on a core edge", "%s stands at y %.3f to %.3f um" % (
                name, microns(block, box.yMin()), microns(block, box.yMax())))
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        check.item(inside, "macro inside the core", name)

    shares = [inst for inst in macros if inst.getMaster().getName() == SHARE_MASTER]
    check.item(all(inst in south for inst in shares), "shares on the south edge",
               "%d of %d" % (sum(inst in south for inst in shares), len(shares)))
    ordered = sorted(south, key=lambda inst: inst.getBBox().xMin())
    overlaps = [(a.getName(), b.getName()) for a, b in zip(ordered, ordered[1:])
                if a.getBBox().xMax() > b.getBBox().xMin()]
    check.item(not overlaps, "one south row, nothing stacked", "%d overlaps %s" % (len(overlaps), overlaps[:2]))
    ordered = sorted(north, key=lambda inst: inst.getBBox().xMin())
    overlaps = [(a.getName(), b.getName()) for a, b in zip(ordered, ordered[1:])
                if a.getBBox().xMax() > b.getBBox().xMin()]
    check.item(not overlaps, "one north row", "%d overlaps" % len(overlaps))

    narrowest = None
    for upper in north:
        for lower in south:
            a, b = upper.getBBox(), lower.getBBox()
            if a.xMax() <= b.xMin() or b.xMax() <= a.xMin():
                continue
            band = microns(block, a.yMin() - b.yMax())
            check.item(band >= BAND_UM, "band between stacked columns",
                       "%.3f um between %s and %s" % (band, lower.getName(), upper.getName()))
            narrowest = band if narrowest is None else min(narrowest, band)
    print("info narrowest band %s um" % ("none" if narrowest is None else "%.3f" % narrowest))


def check_pins(check, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx()
    middle = (die.xMin() + die.xMax()) / 2
    tenth = core.dx() / 10.0
    found = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in {"POWER", "GROUND"}:
            continue
        found += 1
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() in {"NONE", "UNPLACED"}:
            check.item(False, "pin placed", name)
            continue
        edge = edge_of(block, bterm)
        box = bterm.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        if name.startswith("s_"):
            expected = "south"
        elif name.startswith("n_") or name in {"clk", "rst_n"}:
            expected = "north"
        elif name.startswith("w_") or name.startswith("scan_in") or name == "scan_en":
            expected = "west"
        elif name.startswith("scan_out"):
            expected = "east"
        else:
            expected = "unknown"
        check.item(edge == expected, "pin side", "%s on the %s edge, wanted %s" % (name, edge, expected))

        bit = re.match(r"s_(rd|wb)_data\[(\d+)\]$", name)
        if bit:
            device = int(bit.group(2)) // 16
            low = core.xMin() + device * tenth
            check.item(low <= x <= low + tenth, "pin under its share",
                       "%s at %.2f um, device %d" % (name, microns(block, x), device))
        elif name.startswith("s_"):
            check.item(abs(x - middle) <= 0.05 * width, "south handshake in the middle",
                       "%s at %.2f um" % (name, microns(block, x)))
        elif name == "clk":
            check.item(abs(x - middle) <= 0.02 * width, "clock in the middle of the north edge",
                       "at %.2f um" % microns(block, x))
        elif name.startswith("n_"):
            check.item(x <= die.xMin() + width / 3.0, "north pins by the sequencer",
                       "%s at %.2f um" % (name, microns(block, x)))
    check.item(found == 537, "signal pin count", "%d" % found)


def from_port(net, depth=0):
    if net is None or depth > 8:
        return False
    if net.getBTerms():
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                for pin in inst.getITerms():
                    if pin.isInputSignal():
                        return from_port(pin.getNet(), depth + 1)
    return False


def next_scan_inputs(net, depth=0):
    found = []
    ports = []
    # hold repair can put long buffer strings on a scan path
    if net is None or depth > 40:
        return found, ports
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI":
            found.append(inst)
        elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    more, more_ports = next_scan_inputs(output.getNet(), depth + 1)
                    found += more
                    ports += more_ports
    return found, ports


def check_scan(check, block, settings):
    pattern = settings.get("FLOW_SYNCHRONIZER_FIRST", "*u_reset_pipeline*")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if re.match(r"DFF|DLL|DHL", inst.getMaster().getName())]
    check.item(not plain, "every flop a scan flop", "%d plain flops, %d scan flops" % (len(plain), len(flops)))
    first_stages = {inst.getName() for inst in flops
                    if fnmatch.fnmatchcase(inst.getName(), pattern) and from_port(inst.findITerm("D").getNet())}
    check.item(bool(first_stages), "reset synchronizer found", "%s" % sorted(first_stages))

    lengths = []
    visited = set()
    for chain in range(CHAINS):
        port = block.findBTerm("scan_in[%d]" % chain)
        if port is None:
            check.item(False, "scan chain", "no port scan_in[%d]" % chain)
            continue
        members = []
        net = port.getNet()
        end_port = None
        while True:
            following, ports = next_scan_inputs(net)
            if ports and not following:
                end_port = ports[0]
                break
            if len(following) != 1:
                break
            inst = following[0]
            if inst.getName() in visited:
                break
            visited.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        stitched = end_port == "scan_out[%d]" % chain
        check.item(stitched and members, "scan chain %d" % chain, "%d flops from scan_in[%d] to %s" % (
            len(members), chain, end_port))
        if members:
            check.item(members[-1].getName() not in first_stages, "chain %d end" % chain,
                       "ends on %s" % members[-1].getName())
        lengths.append(len(members))
    if lengths:
        check.item(max(lengths) - min(lengths) <= 1, "chain balance", "lengths %s" % lengths)
    check.item(len(visited) == len(flops), "every scan flop on a chain", "%d of %d" % (len(visited), len(flops)))


def check_layers(check, block):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_ROUTING_LAYER).getRoutingLevel()
    high_pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high_pins.append(bterm.getName())
    check.item(not high_pins, "ports at or below %s" % TOP_ROUTING_LAYER, "%d above" % len(high_pins))
    high_shapes = 0
    top_supply = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > 0:
                    if layer.getRoutingLevel() > top:
                        high_shapes += 1
                    if net.getSigType() in {"POWER", "GROUND"}:
                        top_supply.add(layer.getRoutingLevel())
    check.item(high_shapes == 0, "special wires at or below %s" % TOP_ROUTING_LAYER, "%d above" % high_shapes)
    check.item(bool(top_supply) and max(top_supply) == top, "supply straps reach %s" % TOP_ROUTING_LAYER,
               "top supply level %s" % (max(top_supply) if top_supply else "none"))


def check_threshold(check, block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP"}:
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    check.item(cells > 0 and share <= SLVT_SHARE, "SLVT share", "%d of %d cells, %.1f%%" % (slvt, cells, 100 * share))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-makefile", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--no-scan", action="store_true", help="before the chains are stitched")
    args = parser.parse_args()

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("FAIL openroad not found")
            return 1
        command = [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    check = Checker()
    for path in (args.odb, args.config, args.flow_makefile):
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    settings = read_settings([args.config, args.flow_makefile])
    report_path = os.path.join(args.reports, "core_size.txt")
    report = read_report(report_path) if os.path.exists(report_path) else None

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    check_settings(check, settings)
    check_outline(check, block, report)
    check_macros(check, block)
    check_pins(check, block)
    check_layers(check, block)
    check_threshold(check, block)
    if not args.no_scan:
        check_scan(check, block, settings)

    check.report()
    print("floorplan check: %d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
