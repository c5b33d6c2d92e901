#!/usr/bin/env python3
# Spare cell report

import argparse
import bisect
import collections
import csv
import gzip
import math
import os
import re
import sys

# Mix of one module: type, master prefix, cells
# The library has no multiplexer, so the module's AO22x1 with one of its inverters on the select counts as mux2.
MIX = [
    ("flop", "SDFH", 2),
    ("nand2", "NAND2", 2),
    ("nor2", "NOR2", 2),
    ("inv", "INV", 2),
    ("buf", "BUF", 1),
    ("mux2", "AO22", 1),
    ("xor2", "XOR2", 1),
    ("aoi", "AOI", 1),
    ("oai", "OAI", 1),
    ("tie", "TIE", 1),
]
TYPES = [kind for kind, _, _ in MIX]
PER_MODULE = {kind: count for kind, _, count in MIX}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SPARE_NAME = re.compile(r"^spare_([^_]+)_(.+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)\b")
ROTATED = ("E", "W", "FE", "FW")

level = "spare_cells"


def say(message):
    print(f"spare_cells: {level}: {message}", flush=True)


def fail(message):
    sys.stdout.flush()
    print(f"spare_cells: {level}: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def spare_type(master):
    for kind, prefix, _ in MIX:
        if master.startswith(prefix):
            return kind
    return None


def read_lefs(paths):
    """Macro sizes and classes"""
    sizes = {}
    classes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                        pin = None
                    elif not macro:
                        continue
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                    elif pin:
                        continue
                    elif words[0] == "CLASS" and len(words) > 1:
                        classes[macro] = words[1]
                    elif words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
                        sizes[macro] = (float(words[1]), float(words[3]))
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes, classes


def read_def(path):
    """Database units and placed components"""
    units = None
    declared = None
    components = []
    section = False
    statement = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not section:
                    if words[0] == "UNITS" and len(words) > 3:
                        units = int(words[3])
                    elif words[0] == "COMPONENTS" and len(words) > 1:
                        declared = int(words[1])
                        section = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement.extend(words)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+) (\S+)", text)
                if not match:
                    fail(f"unparsed component in {path}: {text[:100]}")
                place = PLACEMENT.search(text)
                if not place:
                    fail(f"component {match.group(1)} in {path} has no placement: {text[:100]}")
                components.append((plain(match.group(1)), match.group(2), int(place.group(2)),
                                   int(place.group(3)), place.group(4)))
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    except ValueError:
        fail(f"unparsed UNITS or COMPONENTS count in {path}")
    if units is None:
        fail(f"{path} gives no database units")
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if statement:
        fail(f"unparsed component in {path}: {' '.join(statement)[:100]}")
    if len(components) != declared:
        fail(f"{path} declares {declared} components but {len(components)} were read")
    return units, components


def nearest(points, xs, x, y):
    """Distance to the nearest of the points, which are sorted by x"""
    best = math.inf
    start = bisect.bisect_left(xs, x)
    for index in range(start, len(points)):
        dx = points[index][0] - x
        if dx >= best:
            break
        best = min(best, math.hypot(dx, points[index][1] - y))
    for index in range(start - 1, -1, -1):
        dx = x - points[index][0]
        if dx >= best:
            break
        best = min(best, math.hypot(dx, points[index][1] - y))
    return best


def main():
    global level
    parser = argparse.ArgumentParser(description="report and check a level's spare cells")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-um", type=float, default=30.0,
                        help="farthest a logic cell may lie from a spare of each type (default 30)")
    parser.add_argument("--min-pct", type=float, default=1.0, help="fewest spares, in %% of the logic cells")
    parser.add_argument("--max-pct", type=float, default=2.0, help="most spares, in %% of the logic cells")
    parser.add_argument("--csv", help="append the figures of each type to this file")
    parser.add_argument("--list", help="write the spare instances to this file")
    args = parser.parse_args()
    level = args.level

    # Read the cells
    say(f"reading {len(args.lef)} LEF files")
    sizes, classes = read_lefs(args.lef)
    say(f"reading {args.def_file}")
    units, components = read_def(args.def_file)

    # Sort the components into spares, logic and the rest
    spares = []
    logic = []
    others = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF for {master}")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        centre = ((x / units) + width / 2, (y / units) + height / 2)
        area = sizes[master][0] * sizes[master][1]
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                fail(f"spare {name} is not named spare_<module>_<cell>")
            kind = spare_type(master)
            if kind is None:
                fail(f"spare {name} has master {master}, which is of no spare type")
            spares.append((name, master, kind, match.group(1), x / units, y / units, orient, centre, area))
        elif master.startswith(PHYSICAL_PREFIXES) or classes.get(master) == "BLOCK":
            others += 1
        else:
            logic.append((name, centre, area))
    say(f"{len(components)} components: {len(logic)} logic cells, {len(spares)} spares, "
        f"{others} taps, fill, decaps and macros")
    if not spares:
        fail(f"no spares in {args.def_file}")
    if not logic:
        fail(f"no logic cells in {args.def_file}")
    problems = []

    # Sum the spares by type
    counts = collections.Counter(spare[2] for spare in spares)
    areas = collections.Counter()
    for spare in spares:
        areas[spare[2]] += spare[8]
    logic_area = sum(cell[2] for cell in logic)

    # Check the mix of every module
    modules = collections.defaultdict(collections.Counter)
    for spare in spares:
        modules[spare[3]][spare[2]] += 1
    incomplete = []
    for module in sorted(modules):
        wrong = [f"{kind} {modules[module][kind]} of {PER_MODULE[kind]}" for kind in TYPES
                 if modules[module][kind] != PER_MODULE[kind]]
        if wrong:
            incomplete.append(f"{module} ({', '.join(wrong)})")
    if incomplete:
        say(f"{len(modules)} modules, {len(incomplete)} without the whole mix")
        problems.append(f"modules without the whole mix: {'; '.join(incomplete)}")
    else:
        say(f"{len(modules)} modules, each with the whole mix")

    # Find the logic cell farthest from the spares of each type
    say(f"measuring the distance from {len(logic)} logic cells to the nearest spare of each type")
    worst = {}
    for kind in TYPES:
        points = sorted(spare[7] for spare in spares if spare[2] == kind)
        if not points:
            worst[kind] = (math.inf, "", (0.0, 0.0))
            continue
        xs = [point[0] for point in points]
        farthest = (-1.0, "", (0.0, 0.0))
        for name, centre, _ in logic:
            distance = nearest(points, xs, *centre)
            if distance > farthest[0]:
                farthest = (distance, name, centre)
        worst[kind] = farthest

    # Print the table
    share = 100.0 * len(spares) / len(logic)
    spare_area = sum(areas.values())
    print(f"{level}: {len(spares)} spare cells in {len(modules)} modules, {spare_area:.1f} um2, "
          f"against {len(logic)} logic cells of {logic_area:.1f} um2")
    print(f"{'type':6s} {'cells':>6s} {'area um2':>9s} {'% cells':>8s} {'% area':>7s} {'worst um':>9s}  "
          f"farthest logic cell, centre in um")
    rows = []
    for kind in TYPES:
        distance, name, (x, y) = worst[kind]
        rows.append([kind, counts[kind], areas[kind], 100.0 * counts[kind] / len(logic),
                     100.0 * areas[kind] / logic_area, distance])
        where = f"{name} ({x:.2f}, {y:.2f})" if name else "none"
        print(f"{kind:6s} {counts[kind]:6d} {areas[kind]:9.2f} {rows[-1][3]:8.3f} {rows[-1][4]:7.3f} "
              f"{distance:9.1f}  {where}")
    rows.append(["all", len(spares), spare_area, share, 100.0 * spare_area / logic_area,
                 max(worst[kind][0] for kind in TYPES)])
    print(f"{'all':6s} {len(spares):6d} {spare_area:9.2f} {share:8.3f} {rows[-1][4]:7.3f} {rows[-1][5]:9.1f}")

    # Check the distances and the count
    beyond = [kind for kind in TYPES if worst[kind][0] > args.limit_um]
    if beyond:
        distance, name, (x, y) = max(worst[kind] for kind in beyond)
        where = f" from logic cell {name} at ({x:.2f}, {y:.2f})" if name else ""
        problems.append(f"nearest spare beyond the limit of {args.limit_um:g} um for {', '.join(beyond)}, "
                        f"up to {distance:.1f} um{where}")
    else:
        say(f"every logic cell within {args.limit_um:g} um of a spare of each type")
    if not args.min_pct <= share <= args.max_pct:
        problems.append(f"{len(spares)} spares are {share:.2f}% of {len(logic)} logic cells, "
                        f"outside {args.min_pct:g}% to {args.max_pct:g}%")
    else:
        say(f"spares are {share:.2f}% of the logic cells, within {args.min_pct:g}% to {args.max_pct:g}%")

    # Write the figures and the list
    if args.csv:
        new = not os.path.exists(args.csv) or os.path.getsize(args.csv) == 0
        with open(args.csv, "a", newline="") as handle:
            writer = csv.writer(handle)
            if new:
                writer.writerow(["level", "type", "cells", "area_um2", "cell_share_pct", "area_share_pct",
                                 "worst_um"])
            for kind, count, area, count_share, area_share, distance in rows:
                writer.writerow([level, kind, count, f"{area:.2f}", f"{count_share:.3f}", f"{area_share:.3f}",
                                 f"{distance:.1f}"])
    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "x_um", "y_um", "orientation"])
            for name, master, _, _, x, y, orient, _, _ in sorted(spares):
                writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", orient])
        say(f"{len(spares)} spares listed in {args.list}")

    for problem in problems:
        print(f"spare_cells: {level}: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
