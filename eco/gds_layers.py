#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

import klayout.db as db

PLATFORM_MAPS = ("KLayout/asap7.lyt", "KLayout/asap7.lyp")


def fail(message):
    print("gds_layers: %s" % message, file=sys.stderr)
    sys.exit(2)


def read_map(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail("cannot read layer map %s: %s" % (path, error))

    entries = []
    if path.suffix == ".lyt":
        for name, layer, datatype in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", text):
            entries.append((name.strip(), int(layer), int(datatype)))
    elif path.suffix == ".lyp":
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            fail("cannot read layer map %s: %s" % (path, error))
        for properties in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source", ""))
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", "")).strip()
            if source and name:
                entries.append((name, int(source.group(1)), int(source.group(2))))
    else:
        # stream map: name and purpose, then layer and datatype
        for line in text.splitlines():
            fields = line.split("#")[0].split()
            if len(fields) >= 3 and fields[-2].isdigit() and fields[-1].isdigit():
                entries.append((" ".join(fields[:-2]), int(fields[-2]), int(fields[-1])))
    if not entries:
        fail("no layer names in %s" % path)
    return entries


def layer_names(paths):
    names = collections.defaultdict(list)
    for path in paths:
        for name, layer, datatype in read_map(path):
            if name not in names[(layer, datatype)]:
                names[(layer, datatype)].append(name)
    return names


def describe(pair, names):
    return " ".join(["%d/%d" % pair] + names.get(pair, [])[:1])


def read_layout(path, top):
    if not path.is_file():
        fail("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    cell = layout.cell(top)
    if cell is None:
        fail("%s has no cell %s" % (path, top))
    return layout, cell


def layout_layers(layout, path):
    pairs = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            fail("%s: layer %s has no layer and datatype number" % (path, info))
        pairs.add((info.layer, info.datatype))
    return pairs


def select_layers(text, pairs, names):
    chosen = set()
    for item in (part.strip() for part in text.split(",")):
        if not item:
            continue
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if number and number.group(2) is not None:
            chosen.add((int(number.group(1)), int(number.group(2))))
        elif number:
            chosen.update(pair for pair in pairs if pair[0] == int(number.group(1)))
        else:
            named = {pair for pair, aliases in names.items() if item.lower() in (alias.lower() for alias in aliases)}
            if not named:
                fail("no layer map names a layer %s" % item)
            chosen |= named
    return chosen


def holds(layout, index, kind):
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(kind):
            return True
    return False


def flat_texts(layout, cell, index):
    texts = collections.Counter()
    if holds(layout, index, db.Shapes.STexts):
        for text in db.Texts(cell.begin_shapes_rec(index)).each():
            texts[(text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())] += 1
    return texts


# Workers are forked after both files are read, so that they share the two layouts and each keeps a shape store
# of its own.
sides = []
store = None


def compare_layer(pair):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
    indexes = [layout.layer(*pair) for layout, _ in sides]

    # The XOR runs on the hierarchy in a shape store, and the new file's cells are mapped onto the base's.
    # Flat regions of the via and fin layers took several times as long.
    area = 0
    polygons = 0
    if any(holds(layout, index, db.Shapes.SRegions) for (layout, _), index in zip(sides, indexes)):
        regions = [db.Region(cell.begin_shapes_rec(index), store) for (_, cell), index in zip(sides, indexes)]
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            difference.flatten()
            merged = difference.merged()
            area = merged.area()
            polygons = merged.count()

    texts = [flat_texts(layout, cell, index) for (layout, cell), index in zip(sides, indexes)]
    text_changes = sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())
    return area, polygons, text_changes


def write_table(path, arguments, rows):
    lines = [".. Generated by eco/gds_layers.py from %s and %s. Do not edit." % (arguments.base, arguments.new),
             "", ".. list-table::", "   :header-rows: 1", "   :widths: 10 22 12 22 16 18", ""]
    header = ("layer", "name", "result", "XOR area, um2", "XOR polygons", "texts changed")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend(("     - %s" % value).rstrip() for value in row[1:])
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files of one top cell layer by layer")
    parser.add_argument("base", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--top", default="pirita_fde")
    parser.add_argument("--layer-map", type=Path, action="append", default=[],
                        help=".lyt, .lyp or stream map naming the layers, may be repeated "
                             "(default: the asap7 platform's own under $FLOW_HOME)")
    parser.add_argument("--expect-same", metavar="LAYER,...", default="",
                        help="layers by name, number or number/datatype that must not differ")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    parser.add_argument("-o", "--output", type=Path, help="reStructuredText list-table of the layers")
    arguments = parser.parse_args()

    maps = arguments.layer_map
    if not maps and os.environ.get("FLOW_HOME"):
        maps = [Path(os.environ["FLOW_HOME"]) / "platforms/asap7" / name for name in PLATFORM_MAPS]
    names = layer_names(maps)

    sides.append(read_layout(arguments.base, arguments.top))
    sides.append(read_layout(arguments.new, arguments.top))
    if sides[0][0].dbu != sides[1][0].dbu:
        fail("database units differ, %g um in %s and %g um in %s" % (
            sides[0][0].dbu, arguments.base, sides[1][0].dbu, arguments.new))
    pairs = sorted(layout_layers(sides[0][0], arguments.base) | layout_layers(sides[1][0], arguments.new))
    expected = select_layers(arguments.expect_same, pairs, names)
    unit = Decimal(repr(sides[0][0].dbu)) ** 2

    rows = []
    differing = []
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(arguments.jobs, mp_context=context) as executor:
        results = executor.map(compare_layer, pairs)
        for pair in pairs:
            label = "%d/%d" % pair
            name = names[pair][0] if names.get(pair) else ""
            try:
                area, polygons, text_changes = next(results)
            except Exception as error:
                executor.shutdown(wait=False, cancel_futures=True)
                fail("cannot compare layer %s: %s" % (describe(pair, names), error or type(error).__name__))
            verdict = "differs" if polygons or text_changes else "same"
            area_text = format((area * unit).normalize(), "f") if area else "0"
            print("%-8s %-16s %-8s %16s um2 %9d polygons %9d texts" % (
                label, name or "-", verdict, area_text, polygons, text_changes), flush=True)
            rows.append((label, name, verdict, area_text, polygons, text_changes))
            if verdict == "differs":
                differing.append(pair)

    if differing:
        print("gds layers: %d of %d layers differ: %s" % (
            len(differing), len(pairs), ", ".join(describe(pair, names) for pair in differing)))
    else:
        print("gds layers: all %d layers identical" % len(pairs))

    if arguments.output:
        write_table(arguments.output, arguments, rows)
        print("gds layers: table in %s" % arguments.output)

    if not arguments.expect_same:
        return 0
    broken = [describe(pair, names) for pair in differing if pair in expected]
    if broken:
        print("expect same: FAIL, %s differ%s" % (", ".join(broken), "s" if len(broken) == 1 else ""))
        return 1
    print("expect same: PASS, %d layers unchanged" % len(expected))
    return 0


if __name__ == "__main__":
    # exit 1 belongs to --expect-same, so an unforeseen error must not end with it
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
