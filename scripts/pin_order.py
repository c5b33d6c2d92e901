#!/usr/bin/env python3
"""Pin order table"""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("power", "ground")


def transform(x, y, orient):
    return {
        "N": (x, y),
        "S": (-x, -y),
        "W": (-y, x),
        "E": (y, -x),
        "FN": (-x, y),
        "FS": (x, -y),
        "FW": (y, x),
        "FE": (-y, -x),
    }[orient]


def def_pins(path):
    design = None
    units = 1000
    die = None
    section = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif line.startswith("PINS"):
                break
        for line in def_file:
            if line.startswith("END PINS"):
                break
            section.append(line)
    if die is None:
        sys.exit(f"pin_order: {path} has no DIEAREA")

    pins = []
    for statement in " ".join(section).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pin = {"name": tokens[1], "direction": "", "use": "signal", "shapes": []}
        shapes = []
        i = 2
        while i < len(tokens):
            word = tokens[i]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = tokens[i + 1].lower()
                i += 2
            elif word == "LAYER":
                layer = tokens[i + 1]
                i += 2
                while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                x1, y1, x2, y2 = (int(tokens[i + k]) for k in (1, 2, 5, 6))
                shapes.append((layer, x1, y1, x2, y2))
                i += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                # Each port's shapes are relative to its own placement and orientation.
                x0, y0, orient = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
                for layer, x1, y1, x2, y2 in shapes:
                    ax, ay = transform(x1, y1, orient)
                    bx, by = transform(x2, y2, orient)
                    pin["shapes"].append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
                shapes = []
                i += 6
            else:
                i += 1
        pins.append(pin)
    return design, die, units, pins


def lef_pins(path, macro):
    units = 1000
    die = None
    pins = []
    pin = None
    layer = None
    inside = False
    with open(path) as lef_file:
        for line in lef_file:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                die = (0, 0, round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "signal", "shapes": []}
                pins.append(pin)
            elif words[0] == "OBS":
                pin = None
            elif pin is None:
                continue
            elif words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                x1, y1, x2, y2 = (round(float(value) * units) for value in values)
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if die is None:
        sys.exit(f"pin_order: {path} has no macro {macro}")
    return die, units, pins


def microns(value, units):
    text = f"{value / units:.4f}"
    return text[:-1] if text.endswith("0") else text


def rows(die, units, pins):
    west, south, east, north = die
    edge_rows = []
    area_rows = []
    for pin in pins:
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            gaps = {"north": north - y2, "east": east - x2, "south": y1 - south, "west": x1 - west}
            touching = [edge for edge, gap in gaps.items() if gap <= 0]

            # List a supply strap that stays inside the outline or crosses it by its center line
            if pin["use"] in SUPPLY_USES and len(touching) != 1:
                if x2 - x1 >= y2 - y1:
                    offset, width = y1 + y2 - 2 * south, y2 - y1
                else:
                    offset, width = x1 + x2 - 2 * west, x2 - x1
                area_rows.append((pin["name"], pin["direction"], "area", layer, offset / 2, width))
                continue

            # Give every other shape to the edge it touches, or else to the nearest one
            # An abstract may hold its pins a little inside the outline, as the sensor's does.
            edge = touching[0] if touching else min(EDGES, key=lambda name: gaps[name])
            if edge in ("north", "south"):
                offset, width = x1 + x2 - 2 * west, x2 - x1
            else:
                offset, width = y1 + y2 - 2 * south, y2 - y1
            edge_rows.append((pin["name"], pin["direction"], edge, layer, offset / 2, width))

    edge_rows.sort(key=lambda row: (EDGES.index(row[2]), row[4], row[0]))
    area_rows.sort(key=lambda row: (row[0], row[3], row[4]))
    for name, direction, edge, layer, offset, width in edge_rows + area_rows:
        yield [name, direction, edge, layer, microns(offset, units), microns(width, units)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF of a level, or a LEF with --macro")
    parser.add_argument("--macro", help="macro to read from a LEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the pins
    if args.macro:
        die, units, pins = lef_pins(args.layout, args.macro)
        name = args.macro
        source = f"the LEF abstract {args.layout}"
    else:
        name, die, units, pins = def_pins(args.layout)
        source = "the final DEF"
    if not pins:
        sys.exit(f"pin_order: no pins in {args.layout}")
    unplaced = [pin["name"] for pin in pins if not pin["shapes"]]
    if unplaced:
        sys.exit(f"pin_order: {len(unplaced)} pins of {name} have no placed shape, such as {unplaced[0]}")

    # Write the table
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    table = list(rows(die, units, pins))
    lines = [
        f"# {name} pin order, generated by scripts/pin_order.py from {source}",
        f"# Outline {width} x {height} um. Offsets run from the west or south end of each edge, and a supply strap "
        "(edge area) is given by its center line.",
        "pin,direction,edge,layer,offset_um,width_um",
    ]
    lines += [",".join(row) for row in table]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")

    counts = {edge: sum(1 for row in table if row[2] == edge) for edge in EDGES + ("area",)}
    summary = ", ".join(f"{count} {edge}" for edge, count in counts.items() if count)
    print(f"pin_order: {args.output}: {len(pins)} pins of {name}, {summary}")


if __name__ == "__main__":
    main()
