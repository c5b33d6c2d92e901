#!/usr/bin/env python3
# Rail ends past their last via

import argparse
import collections
import gzip
import os
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
RAIL_LAYERS = ("M1", "M2")
CLOCK_NAME = re.compile(r"clk|clock", re.IGNORECASE)
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
BUCKET = 10000


def fail(message):
    print(f"rail_ends: {message}", file=sys.stderr)
    sys.exit(2)


def layer_index(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def read_lef_sizes(paths):
    """Width and height of every macro, in microns"""
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def statements(handle):
    """Yield the statements of a section up to its END"""
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not statement:
            return
        statement.extend(words)
        if words[-1] == ";":
            yield statement
            statement = []


def via_from_definition(words):
    """Bottom and top metal and the half extent of the cut array of one VIAS entry"""
    name = words[1]
    if "VIARULE" in words:
        cut = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
        spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        rows, columns = 1, 1
        if "ROWCOL" in words:
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
        half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
        half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
        return name, (layers[0], layers[2], half_x, half_y)
    metals = set()
    cuts = []
    for index, word in enumerate(words):
        if word == "RECT":
            layer = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
            if layer.startswith("V"):
                cuts.append(numbers[:4])
            elif layer.startswith("M"):
                metals.add(layer)
    if len(metals) != 2 or not cuts:
        return name, None
    bottom, top = sorted(metals, key=layer_index)
    half_x = max(max(abs(cut[0]), abs(cut[2])) for cut in cuts)
    half_y = max(max(abs(cut[1]), abs(cut[3])) for cut in cuts)
    return name, (bottom, top, half_x, half_y)


def via_from_name(name):
    """Technology vias named after their metals, such as VIA23"""
    match = re.fullmatch(r"VIA(\d)(\d)(_.*)?", name)
    if not match:
        return None
    return (f"M{match.group(1)}", f"M{match.group(2)}", 0, 0)


def route_segments(words):
    """Split a special net's routing into segments of layer, width, shape and points"""
    segments = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "NEW" or word == "+" and following in ("ROUTED", "FIXED", "COVER"):
            if current:
                segments.append(current)
            start = index + 1 if word == "NEW" else index + 2
            current = {"layer": words[start], "width": int(words[start + 1]), "shape": "", "items": []}
            index = start + 2
            continue
        if word == "+" and following == "SHAPE" and current is not None:
            current["shape"] = words[index + 2]
            index += 3
            continue
        if word == "+" and following in ("STYLE", "MASK"):
            index += 3
            continue
        if word == "+" or word == ";":
            if current:
                segments.append(current)
            current = None
        elif current is not None:
            current["items"].append(word)
        index += 1
    if current:
        segments.append(current)
    return segments


def segment_geometry(segment):
    """Points and vias of one routing segment"""
    points = []
    vias = []
    items = segment["items"]
    index = 0
    last = [0, 0]
    while index < len(items):
        if items[index] == "(":
            close = items.index(")", index)
            values = items[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = [x, y]
            points.append((x, y))
            index = close + 1
            continue
        word = items[index]
        if word in ("DO", "BY", "STEP") or word.lstrip("-").isdigit() or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            if word == "DO":
                count_x, count_y = int(items[index + 1]), int(items[index + 3])
                step_x, step_y = int(items[index + 5]), int(items[index + 6])
                name, x, y = vias.pop()
                for column in range(count_x):
                    for row in range(count_y):
                        vias.append((name, x + column * step_x, y + row * step_y))
                index += 7
                continue
            index += 1
            continue
        vias.append((word, last[0], last[1]))
        index += 1
    return points, vias


class Net:
    def __init__(self, name):
        self.name = name
        self.rails = collections.defaultdict(list)
        self.straps = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(list)
        self.stack = {}

    def add_strap(self, layer, box):
        x0, y0, x1, y1 = box
        for bucket_x in range(x0 // BUCKET, x1 // BUCKET + 1):
            for bucket_y in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.straps[layer][(bucket_x, bucket_y)].append(box)

    def strap_at(self, layer, x, y):
        for x0, y0, x1, y1 in self.straps[layer].get((x // BUCKET, y // BUCKET), ()):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return True
        return False


def read_def(path, via_types):
    """Supply geometry, placed cells and the clock pins of nets"""
    nets = {name: Net(name) for name in SUPPLY_NETS}
    components = {}
    clock_nets = collections.defaultdict(set)
    units = 1000
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "VIAS":
                for statement in statements(handle):
                    name, via = via_from_definition(statement)
                    if via:
                        via_types[name] = via
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            components[statement[1].replace("\\", "")] = (
                                statement[2], int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            elif words[0] == "SPECIALNETS":
                for statement in statements(handle):
                    if statement[1] in nets:
                        add_supply(nets[statement[1]], statement, via_types)
            elif words[0] == "NETS":
                for statement in statements(handle):
                    name = statement[1].replace("\\", "")
                    head = statement[:statement.index("+")] if "+" in statement else statement
                    pins = [(head[index + 1].replace("\\", ""), head[index + 2])
                            for index, word in enumerate(head) if word == "(" and index + 2 < len(head)]
                    if not CLOCK_NAME.search(name):
                        continue
                    for inst, pin in pins:
                        if inst != "PIN":
                            clock_nets[inst].add(name)
    return nets, components, clock_nets, units


def add_supply(net, words, via_types):
    """Sort a supply net's shapes into rails, straps and vias"""
    for segment in route_segments(words):
        points, vias = segment_geometry(segment)
        layer = segment["layer"]
        half = segment["width"] // 2
        if len(points) >= 2 and segment["width"] > 0:
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if segment["shape"] == "FOLLOWPIN" and layer in RAIL_LAYERS and ay == by:
                    net.rails[(layer, ay)].append([min(ax, bx), max(ax, bx), half])
                elif segment["shape"] not in ("FOLLOWPIN", "DRCFILL"):
                    if ay == by:
                        box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                    else:
                        box = (ax - half, min(ay, by), ax + half, max(ay, by))
                    net.add_strap(layer, box)
        for name, x, y in vias:
            via = via_types.get(name) or via_from_name(name)
            if via is None:
                fail(f"{net.name}: via {name} is neither defined in the DEF nor named after its metals")
            bottom, top, half_x, half_y = via
            net.vias[(bottom, y)].append((x, top, half_x))
            net.stack[(bottom, x, y)] = top


def merge(spans):
    """Join collinear rail pieces that touch or overlap"""
    merged = []
    for x0, x1, half in sorted(spans):
        if merged and x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1, half])
    return merged


def joined_points(net):
    """Places along every rail where a via path reaches a strap above"""
    joined = {}
    for layer in sorted(RAIL_LAYERS, key=layer_index, reverse=True):
        for (rail_layer, y), spans in net.rails.items():
            if rail_layer != layer:
                continue
            for x0, x1, _ in merge(spans):
                points = set()
                for x, top, half_x in net.vias.get((layer, y), ()):
                    if x + half_x < x0 or x - half_x > x1:
                        continue
                    if (top, y) in net.rails:
                        for _, _, upper_points in joined.get((top, y), ()):
                            points.update(p for p in upper_points if x - half_x <= p <= x + half_x and x0 <= p <= x1)
                        continue
                    level = top
                    while True:
                        if net.strap_at(level, x, y):
                            points.add(x)
                            break
                        level = net.stack.get((level, x, y))
                        if level is None:
                            break
                joined.setdefault((layer, y), []).append((x0, x1, sorted(points)))
    return joined


def main():
    parser = argparse.ArgumentParser(description="measure the M1 and M2 supply rails past their last via")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the clock buffers' sizes")
    parser.add_argument("--share", type=float, default=0.5,
                        help="longest allowed end as a share of the strap pitch (default 0.5)")
    parser.add_argument("--tolerance", type=float, default=0.06,
                        help="um added to the limit, half an M5 strap (default 0.06)")
    parser.add_argument("--list", type=int, default=5, help="longest ends to list for each net")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"{args.level}: no DEF at {args.def_file}")
    print(f"rail_ends: {args.level}: reading {args.def_file}", flush=True)
    sizes = read_lef_sizes(args.lef)
    via_types = {}
    nets, components, cell_nets, units = read_def(args.def_file, via_types)

    # Cells of the clock tree, by name or by a clock net on a buffer
    clock_cells = []
    for name, (master, x, y, _) in components.items():
        if not BUFFER_MASTER.match(master):
            continue
        if CLOCK_NAME.search(name) or any(CLOCK_NAME.search(net) for net in cell_nets.get(name, ())):
            if master not in sizes:
                fail(f"no LEF size for {master}, needed for the clock cell {name}")
            width, height = sizes[master]
            clock_cells.append((name, master, x, y, x + round(width * units), y + round(height * units)))
    print(f"rail_ends: {args.level}: {len(components)} placed instances, {len(clock_cells)} clock tree buffers",
          flush=True)

    failed = False
    rows = []
    for name in SUPPLY_NETS:
        net = nets[name]
        if not net.rails:
            fail(f"{args.level}: {name} has no M1 or M2 follow-pin rails")
        joined = joined_points(net)

        # Strap pitch as the commonest gap between joins along the rails
        gaps = collections.Counter()
        for pieces in joined.values():
            for _, _, points in pieces:
                gaps.update(b - a for a, b in zip(points, points[1:]))
        if not gaps:
            fail(f"{args.level}: {name} has no rail with two joins, so no strap pitch")
        pitch = gaps.most_common(1)[0][0]

        # Allow half the pitch, and half a strap's width since ends are measured to the via's centre
        # Fed from one side, the tip of a longer end drops more than the middle of any span between two vias.
        limit = args.share * pitch + args.tolerance * units

        ends = []
        unjoined = 0
        for (layer, y), pieces in joined.items():
            for x0, x1, points in pieces:
                if not points:
                    unjoined += 1
                    ends.append((x1 - x0, layer, y, x0, x1, "whole rail"))
                    continue
                ends.append((points[0] - x0, layer, y, x0, points[0], "west"))
                ends.append((x1 - points[-1], layer, y, points[-1], x1, "east"))
        ends.sort(reverse=True)
        over_pitch = [end for end in ends if end[0] > pitch]
        over_limit = [end for end in ends if end[0] > limit]

        # Clock buffers standing on an end beyond the limit
        on_stub = {}
        rail_half = max(half for spans in net.rails.values() for _, _, half in spans)
        for length, layer, y, a, b, side in over_limit:
            for cell, master, cx0, cy0, cx1, cy1 in clock_cells:
                if cx1 > a and cx0 < b and (abs(cy0 - y) <= rail_half or abs(cy1 - y) <= rail_half):
                    out = (b - cx0) if side == "west" else (cx1 - a)
                    on_stub.setdefault((cell, y), (cell, master, layer, y, length, min(out, length)))
        on_stub = list(on_stub.values())

        print(f"rail_ends: {args.level} {name}: {len(ends)} rail ends on {sum(len(p) for p in joined.values())} "
              f"rails, strap pitch {pitch / units:.3f} um, limit {limit / units:.3f} um", flush=True)
        for length, layer, y, a, b, side in ends[:args.list]:
            print(f"  {length / units:7.3f} um  {layer} y {y / units:.3f}  {side} end, x {a / units:.3f} to "
                  f"{b / units:.3f}")
        for cell, master, layer, y, length, out in on_stub:
            print(f"  clock buffer {cell} ({master}) on the {length / units:.3f} um end at y {y / units:.3f}, "
                  f"its far edge {out / units:.3f} um from the last via")
        longest = ends[0][0] if ends else 0
        rows.append((name, len(ends), longest, pitch, len(over_pitch), limit, len(over_limit), unjoined, len(on_stub)))
        if over_limit or on_stub:
            failed = True

    # Summary table
    print(f"rail_ends: {args.level} summary")
    print(f"  {'net':4s} {'ends':>6s} {'longest um':>10s} {'pitch um':>9s} {'> pitch':>8s} {'limit um':>9s} "
          f"{'> limit':>8s} {'unjoined':>8s} {'clock bufs':>10s}")
    for name, count, longest, pitch, over_pitch, limit, over_limit, unjoined, on_stub in rows:
        print(f"  {name:4s} {count:6d} {longest / units:10.3f} {pitch / units:9.3f} {over_pitch:8d} "
              f"{limit / units:9.3f} {over_limit:8d} {unjoined:8d} {on_stub:10d}")
    if failed:
        print(f"rail_ends: {args.level} FAIL: rail ends beyond the limit or clock buffers on them")
        sys.exit(1)
    print(f"rail_ends: {args.level} pass")


if __name__ == "__main__":
    main()
