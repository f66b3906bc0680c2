#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_afe_fifo", "AFE FIFO", "#1f77b4"),
    ("u_block_buffer", "block buffer", "#17becf"),
    ("u_golay", "Golay", "#ff7f0e"),
    ("u_fft", "FFT", "#2ca02c"),
    ("u_coef", "coefficients", "#d62728"),
    ("u_eq_mult", "EQ multiply", "#f7a6c9"),
    ("u_ifft", "IFFT", "#9467bd"),
    ("u_reorder", "reorder", "#8c564b"),
    ("u_despread", "despread", "#d4c21a"),
    ("u_axi_regs", "AXI registers", "#393b79"),
]
OTHER = ("other", "other cells", "#d0d0d0")
SPARE = ("spare", "spare cells", "#000000")
MACRO_LABELS = {
    "fakeram7_256x32": "256x32",
    "fakeram_256x64": "256x64",
    "fakeregfile_128x64": "128x64",
    "fakeregfile_64x64": "64x64",
    "fakeregfile_32x46": "32x46",
}

TEXT_SIZE = 3.5
PIN_SIZE = 1.2
MARGIN = 3.0
LEGEND_MARGIN = 4.0
TINT = 0.6
MACRO_FRAME = 0x202020
CORE_FRAME = 0x808080
LEGEND_COLUMNS = 5
LEGEND_TOP = 6.0
LEGEND_PITCH = 6.0
LEGEND_SWATCH = 4.0
LEGEND_GAP = 1.5

# Nets wider than this are clocks, resets and scan controls, which say nothing about a gate's unit.
FANOUT_LIMIT = 16

CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
ORIENTS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    design = {"cells": [], "pins": [], "nets": [], "rows": []}
    section = None
    statement = ""
    connections = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # only the connections ahead of the routing are kept
                if words[0] == "-":
                    connections = []
                    design["nets"].append(connections)
                if connections is not None:
                    connections.extend(CONNECTION.findall(re.split(r"[+;]", line)[0]))
                    if "+" in line or ";" in line:
                        connections = None
                continue
            statement = line if words[0] == "-" else statement + line
            if ";" not in line:
                continue
            if section == "COMPONENTS":
                design["cells"].append(parse_component(statement))
            elif section == "PINS":
                design["pins"].append(parse_pin(statement))
    return design


def parse_component(statement):
    words = statement.split()
    place = words.index("(")
    return words[1], words[2], int(words[place + 1]), int(words[place + 2]), words[place + 4]


def parse_pin(statement):
    layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not layer or not place:
        sys.exit("pin %s has no placed shape" % statement.split()[1])
    box = db.Box(*[int(value) for value in layer.groups()])
    return box.transformed(db.Trans(ORIENTS[place.group(3)], db.Vector(int(place.group(1)), int(place.group(2)))))


def unit_of(name):
    for prefix, _, _ in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "\\"):
            return prefix
    return None


def assign_units(design):
    # Registers keep their RTL names. Gates have made-up names, so each takes the unit of the nearest
    # registers through the netlist, one net at a time outwards.
    index = {cell[0]: number for number, cell in enumerate(design["cells"])}
    labels = [unit_of(cell[0]) for cell in design["cells"]]
    nets_of = collections.defaultdict(list)
    members = []
    for connections in design["nets"]:
        cells = [index[name] for name in connections if name in index]
        if 1 < len(cells) <= FANOUT_LIMIT:
            for cell in cells:
                nets_of[cell].append(len(members))
            members.append(cells)

    frontier = [cell for cell, label in enumerate(labels) if label]
    while frontier:
        candidates = set()
        for cell in frontier:
            for net in nets_of[cell]:
                candidates.update(member for member in members[net] if labels[member] is None)
        found = {}
        for cell in candidates:
            votes = collections.Counter(labels[member] for net in nets_of[cell] for member in members[net]
                                        if labels[member])
            found[cell] = votes.most_common(1)[0][0]
        for cell, label in found.items():
            labels[cell] = label
        frontier = list(found)
    return labels


def is_logic(name):
    return unit_of(name) is not None or name.startswith("_")


class Picture:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("pirita_fde")
        self.styles = []

    # layers are drawn in the order they are made, the last on top
    def layer(self, fill, frame, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, pattern))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, size, rotation=db.Trans.R0, align=db.Text.HAlignLeft):
        text = db.Text(string, db.Trans(rotation, db.Vector(x, y)))
        text.size = round(size * self.dbu)
        text.halign = align
        text.valign = db.Text.VAlignCenter
        shapes.insert(text)

    def save(self, path, box, width):
        view = lay.LayoutView()
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for layer, fill, frame, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = layer
            node.source_cellview = index
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        view.set_config("drawing-workers", "1")
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")

        # Drawn at three times the size and scaled down, a pixel takes the mean colour of the cells in it.
        # The stroke font then needs lines three pixels wide.
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 3, 3, 0, box, False)


def colour(code):
    return int(code[1:], 16)


def tint(code):
    value = colour(code)
    parts = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    return sum(round(part + (255 - part) * TINT) << shift for part, shift in zip(parts, (16, 8, 0)))


def placed_box(x, y, orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def core_box(design, sizes):
    box = db.Box()
    for words in design["rows"]:
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        height = round(sizes[words[2]][1] * design["dbu"])
        box += db.Box(x, y, x + count * step, y + height)
    return box


def draw(design, sizes, labels, path, width):
    dbu = design["dbu"]
    picture = Picture(dbu)
    keys = [OTHER[0]] + [key for key, _, _ in UNITS] + [SPARE[0]]
    codes = dict((key, code) for key, _, code in UNITS + [OTHER, SPARE])
    cells = {key: picture.layer(colour(codes[key]), colour(codes[key])) for key in keys}
    macros = {key: picture.layer(tint(codes[key]), MACRO_FRAME) for key in keys[1:-1]}
    outline = picture.layer(0, 0, 1)
    core = picture.layer(CORE_FRAME, CORE_FRAME, 1)
    pins = picture.layer(0, 0)
    sram = picture.layer(0xffffff, MACRO_FRAME)
    labels_layer = picture.layer(0, 0)

    counts = collections.Counter()
    for (name, master, x, y, orient), label in zip(design["cells"], labels):
        if master not in sizes:
            sys.exit("no LEF gives the size of %s" % master)
        width_um, height_um = sizes[master]
        box = placed_box(x, y, orient, round(width_um * dbu), round(height_um * dbu))
        if master in MACRO_LABELS:
            unit = unit_of(name)
            if unit is None:
                sys.exit("macro %s belongs to no unit" % name)
            macros[unit].insert(box)
            centre = box.center()
            picture.text(labels_layer, MACRO_LABELS[master], centre.x, centre.y, TEXT_SIZE, db.Trans.R90,
                         db.Text.HAlignCenter)
            counts[unit, "macros"] += 1
        elif name.startswith(SPARE[0] + "_"):
            cells[SPARE[0]].insert(box)
            counts[SPARE[0], "cells"] += 1
        else:
            key = label if label and is_logic(name) else OTHER[0]
            cells[key].insert(box)
            counts[key, "cells"] += 1
    for key in keys:
        print("%-15s %7d cells %3d macros" % (key, counts[key, "cells"], counts[key, "macros"]))

    x0, y0, x1, y1 = design["die"]
    outline.insert(db.Box(x0, y0, x1, y1))
    core.insert(core_box(design, sizes))

    # A pin is a fraction of a pixel, so it is drawn as a square about four pixels wide.
    half = round(PIN_SIZE * dbu / 2)
    for pin in design["pins"]:
        pins.insert(db.Box(pin.center(), pin.center()).enlarged(db.Vector(half, half)))

    # legend in rows under the die
    entries = [(cells[key], name) for key, name, _ in UNITS + [OTHER]]
    if counts[SPARE[0], "cells"]:
        entries.append((cells[SPARE[0]], SPARE[1]))
    entries += [(pins, "pin"), (sram, "SRAM (words x bits)")]
    columns = LEGEND_COLUMNS
    pitch = (x1 - x0) // columns
    swatch = round(LEGEND_SWATCH * dbu)
    for number, (shapes, name) in enumerate(entries):
        left = x0 + (number % columns) * pitch
        middle = y0 - round((LEGEND_TOP + LEGEND_PITCH * (number // columns)) * dbu)
        shapes.insert(db.Box(left, middle - swatch // 2, left + swatch, middle + swatch // 2))
        picture.text(labels_layer, name, left + swatch + round(LEGEND_GAP * dbu), middle, TEXT_SIZE)

    rows = (len(entries) + columns - 1) // columns
    bottom = y0 / dbu - LEGEND_TOP - LEGEND_PITCH * (rows - 1) - LEGEND_SWATCH / 2 - LEGEND_MARGIN
    box = db.DBox(x0 / dbu - MARGIN, bottom, x1 / dbu + MARGIN, y1 / dbu + MARGIN)
    picture.save(path, box, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    if not design["cells"] or "die" not in design:
        sys.exit("%s holds no placed components" % arguments.def_file)
    labels = assign_units(design)
    draw(design, sizes, labels, arguments.picture, arguments.width)


if __name__ == "__main__":
    main()
