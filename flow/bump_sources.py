#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 40.0
LANDING = 10.0
LAYER = "M7"

# a landing takes points along each strap of its rail at its centre and near both edges
LANDING_POINTS = (-4.0, 0.0, 4.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        name = block.split()[0]
        spans = {}
        for width, x0, y0, x1, y1 in re.findall(
                r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)" % LAYER, block):
            if x1 == "*" or x1 == x0:
                y1 = y0 if y1 == "*" else y1
                low, high = sorted((float(y0) / units, float(y1) / units))
                x = float(x0) / units
                old = spans.get(x, (low, high))
                spans[x] = (min(old[0], low), max(old[1], high))
        straps[name] = sorted(spans.items())
    return die, straps


def sources(die, straps, first):
    x0, y0, x1, y1 = die
    found = {"VDD": [], "VSS": []}
    column = 0
    x = x0 + first[0]
    while x <= x1 - LANDING / 2:
        row = 0
        y = y0 + first[1]
        while y <= y1 - LANDING / 2:
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap, (low, high) in straps.get(rail, []):
                if abs(strap - x) <= LANDING / 2:
                    # a landing past the end of a strap feeds it only where the strap runs
                    for offset in LANDING_POINTS:
                        if low <= y + offset <= high:
                            found[rail].append((strap, y + offset))
            row += 1
            y += PITCH
        column += 1
        x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--check", metavar="TOML", help="fail unless the configuration holds these sources")
    parser.add_argument("--offset", nargs=2, type=float, default=(20.0, 20.0), metavar=("X", "Y"),
                        help="centre of the first bump from the die corner, um")
    arguments = parser.parse_args()
    if min(arguments.offset) < LANDING / 2:
        sys.exit("bump sources: an offset of %g um puts the first landing off the die" % min(arguments.offset))
    die, straps = read_def(arguments.def_file)
    found = sources(die, straps, arguments.offset)
    lines = []
    for rail in ("VDD", "VSS"):
        if not found[rail]:
            sys.exit("no %s strap lies under a %s bump" % (LAYER, rail))
        points = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in found[rail])
        lines.append("sources.%s = [%s]" % (rail, points))

    if not arguments.check:
        print("\n".join(lines))
        return
    configured = [line.strip() for line in open(arguments.check) if line.startswith("sources.")]
    counts = ", ".join("%d %s" % (len(found[rail]), rail) for rail in ("VDD", "VSS"))
    if configured != lines:
        sys.exit("bump sources: FAIL, %s does not hold the %s points of this grid" % (arguments.check, counts))
    print("bump sources: PASS, %s points on the %s straps under the bumps" % (counts, LAYER))


if __name__ == "__main__":
    main()
