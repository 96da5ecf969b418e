import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
                0x393b79, 0xad494a, 0x637939]
BACKGROUND = 0xffffff
NEUTRAL = 0x8c8c8c
MACRO_FILL = 0xeeeeee
MACRO_FRAME = 0x202020
CORE_FRAME = 0x909090
TEXT = 0x000000

# taps, end caps, fill and decaps left out
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")

# The vector font of the view is proportional. Its advances are given in text sizes, as
# measured on rendered samples, and a line spans about 1.55 sizes from descender to ascender.
ADVANCES = {"i": 0.42, "j": 0.42, "l": 0.42, "I": 0.42, "t": 0.5, ".": 0.5, ",": 0.5, "f": 0.64, "r": 0.64,
            "[": 0.64, "]": 0.64, "s": 0.76, " ": 0.73, "/": 1.04, "w": 1.08, "m": 1.4}
ADVANCE = 0.91
LINE_PITCH = 1.6

# sizes in pixels
LABEL_LARGEST = 10.0
LABEL_SMALLEST = 7.0
LEGEND_TEXT = 9.0
LEGEND_ROW = 16.0
MARGIN = 8.0

# Threefold oversampling draws cleaner text but blends the placement into so many shades that
# the file grows past 300 kB after clock tree synthesis.
OVERSAMPLING = 2

# An escaped slash belongs to a flat name, such as that of a clock buffer named after its sinks,
# and opens no unit.
FIRST_SLASH = re.compile(r"^((?:[^/\\]|\\.)*)/")


class Failure(Exception):
    pass


def dump_database(odb_path, work):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise Failure("openroad not found")
    boxes = os.path.join(work, "boxes.txt")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_picture.tcl")
    environment = dict(os.environ, FLOW_PICTURE_DB=odb_path, FLOW_PICTURE_BOXES=boxes)
    result = subprocess.run([openroad, "-exit", "-no_splash", script], env=environment, cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(boxes):
        sys.stderr.write(result.stdout)
        raise Failure("openroad could not read %s" % odb_path)
    return boxes


def read_boxes(path):
    design = {"units": [], "cells": [], "macros": [], "unplaced": 0}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[0] == "block":
                design["block"] = words[1]
                scale = 1.0 / int(words[2])
            elif words[0] in ("die", "core"):
                design[words[0]] = db.DBox(*[int(word) * scale for word in words[1:5]])
            elif words[0] == "unit":
                design["units"].append(words[1])
            elif words[0] == "inst":
                status, kind = words[1], words[2]
                box = db.DBox(*[int(word) * scale for word in words[3:7]])
                name = words[7]
                if kind.startswith(PHYSICAL_TYPES):
                    continue
                if status not in PLACED:
                    design["unplaced"] += kind != "BLOCK"
                elif kind == "BLOCK":
                    design["macros"].append((name, box))
                else:
                    match = FIRST_SLASH.match(name)
                    design["cells"].append((match.group(1) if match else None, box))
    return design


def plain(name):
    return name.replace("\\", "")


def text_width(text, size):
    return size * sum(ADVANCES.get(character, ADVANCE) for character in text)


def pack_lines(parts, size, length):
    lines = []
    for part in parts:
        if lines and text_width(lines[-1] + part, size) <= length:
            lines[-1] += part
        elif text_width(part, size) <= length:
            lines.append(part)
        else:
            return None
    return lines


def fit_label(name, box, pixel):
    upright = box.height() > box.width()
    length = (box.height() if upright else box.width()) - 4 * pixel
    breadth = (box.width() if upright else box.height()) - 4 * pixel
    parts = re.findall(r"[^/]+/?", plain(name))
    size = LABEL_LARGEST
    while size >= LABEL_SMALLEST:
        height = size * pixel
        lines = pack_lines(parts, height, length - 2 * height)
        if lines and (len(lines) + 0.5) * LINE_PITCH * height <= breadth:
            return lines, height, upright
        size -= 0.5
    return None


def add_text(shapes, text, x, y, size, upright=False, centred=True):
    label = db.DText(text, db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, x, y))
    label.size = size
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def add_lines(shapes, lines, box, size, upright):
    centre = box.center()
    for index, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2.0 - index) * LINE_PITCH * size
        if upright:
            add_text(shapes, line, centre.x - offset, centre.y, size, True)
        else:
            add_text(shapes, line, centre.x, centre.y + offset, size)


def unit_list(design):
    units = list(design["units"])
    for unit, _ in design["cells"]:
        if unit is not None and unit not in units:
            units.append(unit)
    return sorted(units)


def draw(design, stage, out, width):
    die = design["die"]
    pixel = die.width() / (width - 2 * MARGIN)
    margin = MARGIN * pixel

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design["block"])
    units = unit_list(design)
    colours = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(units)}
    layers = []

    def new_layer(fill, frame, pattern, line_width=1, line_style=-1):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, fill, frame, pattern, line_width, line_style))
        return top.shapes(index)

    # The view draws only within the cell's extent, to which texts add nothing, so a hidden
    # frame around the picture sets it.
    frame = new_layer(0, 0, 1)
    unit_shapes = {unit: new_layer(colours[unit], colours[unit], 0) for unit in units}
    neutral = new_layer(NEUTRAL, NEUTRAL, 0)
    macro_shapes = new_layer(MACRO_FILL, MACRO_FRAME, 0, 2)
    core_shapes = new_layer(CORE_FRAME, CORE_FRAME, 1, 1, 2)
    die_shapes = new_layer(TEXT, TEXT, 1)

    # The view marks the origin of every text with a dot in the layer's frame colour, so each
    # text layer takes the colour of the ground it is written on.
    labels = new_layer(MACRO_FILL, MACRO_FILL, 1)
    text = new_layer(BACKGROUND, BACKGROUND, 1)

    # cells by unit
    counts = {unit: 0 for unit in units}
    others = 0
    for unit, box in design["cells"]:
        if unit is None:
            neutral.insert(box)
            others += 1
        else:
            unit_shapes[unit].insert(box)
            counts[unit] += 1

    die_shapes.insert(die)
    core_shapes.insert(design["core"])

    # macros, named inside where the name fits and numbered otherwise
    numbered = []
    for name, box in design["macros"]:
        macro_shapes.insert(box)
        label = fit_label(name, box, pixel)
        if label:
            add_lines(labels, label[0], box, label[1], label[2])
        else:
            numbered.append((box.left, box.bottom, name, box))
    numbered.sort()
    key = []
    for number, (_, _, name, box) in enumerate(numbered, 1):
        tag = str(number)
        size = min(LABEL_LARGEST * pixel, (box.width() - 2 * pixel) / text_width(tag, 1.0))
        add_text(labels, tag, box.center().x, box.center().y, size)
        key.append("%d  %s" % (number, plain(name)))

    # legend below the die, then the key to the numbered macros in columns
    entries = [(unit_shapes[unit], "%s %s" % (unit, format(counts[unit], ","))) for unit in units]
    entries.append((neutral, "no unit %s" % format(others, ",")))
    size = LEGEND_TEXT * pixel
    row = LEGEND_ROW * pixel
    swatch = 0.8 * row
    gap = 1.5 * size
    title = "%s  %s" % (design["block"], stage)
    add_text(text, title, die.left, die.bottom - margin - row / 2, size, centred=False)
    x = die.left + text_width(title, size) + 2 * gap
    y = die.bottom - margin - row / 2
    for shapes, label in entries:
        extent = swatch + size + text_width(label, size)
        if x > die.left and x + extent > die.right:
            x = die.left
            y -= row
        shapes.insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        add_text(text, label, x + swatch + size, y, size, centred=False)
        x += extent + gap

    if key:
        column = max(text_width(label, size) for label in key) + gap
        columns = max(1, int((die.width() + gap) / column))
        key_rows = (len(key) + columns - 1) // columns
        for index, label in enumerate(key):
            add_text(text, label, die.left + index // key_rows * column, y - (index % key_rows + 1) * row,
                     size, centred=False)
        y -= key_rows * row

    bottom = y - row / 2 - margin
    target = db.DBox(die.left - margin, bottom, die.right + margin, die.top + margin)
    frame.insert(target)
    height = int(round(target.height() / pixel))

    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#%06x" % TEXT)
    view.show_layout(layout, True)
    view.clear_layers()
    for number, fill, frame_colour, pattern, line_width, line_style in layers:
        properties = lay.LayerProperties()
        properties.source = "%d/0@1" % number
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = pattern
        properties.width = line_width
        properties.line_style = line_style
        properties.visible = number != 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(out, width, height, 0, OVERSAMPLING, 0, target, False)
    return height, counts, others, len(numbered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    odb_path = os.path.abspath(args.odb)
    stage = os.path.splitext(os.path.basename(odb_path))[0]
    try:
        if not os.path.isfile(odb_path):
            raise Failure("database %s not found" % odb_path)
        with tempfile.TemporaryDirectory(prefix="layout_picture.") as work:
            design = read_boxes(dump_database(odb_path, work))
        if design.get("die") is None or design["die"].area() == 0:
            raise Failure("%s has no die area" % odb_path)
        if not design["cells"]:
            raise Failure("%s has no placed standard cells" % odb_path)
        if design["unplaced"]:
            total = design["unplaced"] + len(design["cells"])
            raise Failure("%s: %d of %d standard cells are not placed" % (odb_path, design["unplaced"], total))
    except Failure as failure:
        print("error: %s" % failure, file=sys.stderr)
        return 1

    out = os.path.abspath(args.out)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    height, counts, others, numbered = draw(design, stage, out, args.width)
    print("%s: %d x %d pixels, %d bytes" % (out, args.width, height, os.path.getsize(out)))
    for unit in sorted(counts):
        print("  %-24s %7d cells" % (unit, counts[unit]))
    print("  %-24s %7d cells" % ("no unit", others))
    print("  %-24s %7d, %d numbered in the key" % ("macros", len(design["macros"]), numbered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
