import argparse
import os
import re
import sys

VIEWS = {
    "fakeram_256x128": "fakeram_256x128_wide",
    "fakeram7_64x256": "fakeram7_64x256_wide",
}
PIN_LAYER = "M5"
PIN_LENGTH = 0.096
PIN_KEEPOUT = 0.3
BAR_LAYER = "M4"
OBSTRUCTED = ("M1", "M2", "M3", "M4")


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    open(path, "w").write(text)


def read_macro(path, name):
    text = open(path).read()
    body = re.search(r"MACRO %s\n(.*?)\nEND %s\n" % (name, name), text, re.S)
    if not body:
        sys.exit("%s: no MACRO %s" % (path, name))
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups())
    pins = []
    for pin, block in re.findall(r"  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block).group(1)
        use = re.search(r"USE (\w+) ;", block).group(1)
        rects = []
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", block):
            for rect in re.findall(r"RECT ([^;]+);", shapes):
                rects.append((layer, tuple(map(float, rect.split()))))
        pins.append({"name": pin, "direction": direction, "use": use, "rects": rects})
    return width, height, pins


def check_kit(width, height, pins, name):
    for pin in pins:
        if pin["use"] == "SIGNAL":
            for layer, (x1, y1, x2, y2) in pin["rects"]:
                if layer != "M4" or x1 != 0.0:
                    sys.exit("%s: pin %s is not on the west edge on M4" % (name, pin["name"]))
        else:
            for layer, (x1, y1, x2, y2) in pin["rects"]:
                if layer != BAR_LAYER or y2 - y1 > x2 - x1:
                    sys.exit("%s: supply %s is not a horizontal %s bar" % (name, pin["name"], BAR_LAYER))


def supply_bars(pins, width, height, new_width, new_height):
    bars = {}
    for pin in pins:
        if pin["use"] == "SIGNAL":
            continue
        rects = sorted(rect for layer, rect in pin["rects"])
        starts = [y1 for x1, y1, x2, y2 in rects]
        pitch = round(starts[1] - starts[0], 4)
        x1, y1, x2, y2 = rects[0]
        margin = x1
        thickness = round(y2 - y1, 4)
        placed = []
        y = y1
        while y + thickness <= new_height + 1e-9:
            if y >= PIN_KEEPOUT:
                placed.append((margin, round(y, 4), round(new_width - margin, 4), round(y + thickness, 4)))
            y += pitch
        bars[pin["name"]] = (pin, placed, pitch)
    return bars


def write_lef(path, name, wide, width, height, pins):
    new_width, new_height = height, width
    lines = [
        "VERSION 5.7 ;",
        'BUSBITCHARS "[]" ;',
        "MACRO %s" % wide,
        "  FOREIGN %s 0 0 ;" % wide,
        "  SYMMETRY X Y ;",
        "  SIZE %.3f BY %.3f ;" % (new_width, new_height),
        "  CLASS BLOCK ;",
    ]
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        lines += ["  PIN %s" % pin["name"],
                  "    DIRECTION %s ;" % pin["direction"],
                  "    USE SIGNAL ;",
                  "    SHAPE ABUTMENT ;",
                  "    PORT",
                  "      LAYER %s ;" % PIN_LAYER]
        for layer, (x1, y1, x2, y2) in pin["rects"]:
            lines.append("      RECT %.3f %.3f %.3f %.3f ;" % (y1, 0.0, y2, PIN_LENGTH))
        lines += ["    END", "  END %s" % pin["name"]]

    # The bars keep the kit's pitch and end margins, now across the long side. The lowest bar is
    # left out, so that the M5 straps over the macro end clear of the pin row.
    for supply, (pin, placed, pitch) in supply_bars(pins, width, height, new_width, new_height).items():
        lines += ["  PIN %s" % supply,
                  "    DIRECTION %s ;" % pin["direction"],
                  "    USE %s ;" % pin["use"],
                  "    PORT",
                  "      LAYER %s ;" % BAR_LAYER]
        lines += ["      RECT %.3f %.3f %.3f %.3f ;" % rect for rect in placed]
        lines += ["    END", "  END %s" % supply]

    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines += ["    LAYER %s ;" % layer, "    RECT 0 0 %.3f %.3f ;" % (new_width, new_height)]
    lines += ["  END", "END %s" % wide, "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))


def write_lib(source, path, name, wide):
    text = open(source).read()
    renamed, count = re.subn(r"\b%s\b" % re.escape(name), wide, text)
    if count < 2:
        sys.exit("%s: cell %s not found" % (source, name))
    write_if_changed(path, renamed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, wide in VIEWS.items():
        lef = os.path.join(args.platform, "lef", name + ".lef")
        lib = os.path.join(args.platform, "lib", "NLDM", name + ".lib")
        width, height, pins = read_macro(lef, name)
        check_kit(width, height, pins, name)
        write_lef(os.path.join(args.out, wide + ".lef"), name, wide, width, height, pins)
        write_lib(lib, os.path.join(args.out, wide + ".lib"), name, wide)
        signals = sum(1 for pin in pins if pin["use"] == "SIGNAL")
        print("%s: %.3f x %.3f, %d signal pins on %s along the south edge" % (wide, height, width, signals, PIN_LAYER))


if __name__ == "__main__":
    main()
