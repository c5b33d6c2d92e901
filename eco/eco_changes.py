#!/usr/bin/env python3
# ECO change list

import argparse
import collections
import csv
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def say(message):
    print(f"eco_changes: {message}", flush=True)


def fail(message):
    sys.stdout.flush()
    print(f"eco_changes: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_tech(path):
    """Routing and cut layers in order, and the layers of every via"""
    layers = []
    types = {}
    vias = {}
    block = None
    kind = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA") and len(words) > 1 and words[-1] != ";":
                        block, kind = words[1], words[0]
                        if kind == "VIA":
                            vias[block] = []
                    elif words[0] in ("VIARULE", "PROPERTYDEFINITIONS", "SITE", "MACRO") and words[-1] != ";":
                        block, kind = words[1] if len(words) > 1 else words[0], words[0]
                    continue
                if words[0] == "END" and words[1:2] == [block]:
                    block = None
                elif kind == "LAYER" and words[0] == "TYPE" and len(words) > 1 and block not in types:
                    types[block] = words[1]
                    if words[1] in ("ROUTING", "CUT"):
                        layers.append(block)
                elif kind == "VIA" and words[0] == "LAYER" and len(words) > 1:
                    vias[block].append(words[1])
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
    if not layers or not vias:
        fail(f"no routing layers or vias in {path}")
    return layers, types, vias


def read_def(path):
    """Statements of each section by name, and the other lines in order"""
    design = {"path": path, "rest": [], "units": None}
    for section in SECTIONS:
        design[section] = {}
    section = None
    lines = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                        section = words[0]
                        design[f"{section} count"] = int(words[1])
                    else:
                        if words[0] == "UNITS" and len(words) > 3:
                            design["units"] = int(words[3])
                        design["rest"].append(" ".join(words))
                    continue
                if words == ["END", section]:
                    if lines:
                        fail(f"unended statement in {section} of {path} at line {number}")
                    if len(design[section]) != design[f"{section} count"]:
                        fail(f"{path} declares {design[f'{section} count']} {section} but {len(design[section])} "
                             f"were read")
                    section = None
                    continue
                if not lines and words[0] != "-":
                    fail(f"unparsed line {number} in {section} of {path}: {line.strip()[:100]}")
                lines.append(line)
                if words[-1] != ";" and not line.rstrip().endswith(";"):
                    continue
                tokens = " ".join(lines).split()
                lines = []
                if len(tokens) < 3:
                    fail(f"unparsed statement in {section} of {path}: {' '.join(tokens)[:100]}")
                name = plain(tokens[1])
                if name in design[section]:
                    fail(f"{name} appears twice in {section} of {path}")
                design[section][name] = " ".join(tokens)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    except ValueError:
        fail(f"unparsed section count in {path}")
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if design["units"] is None:
        fail(f"{path} gives no database units")
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if f"{section} count" not in design:
            fail(f"{path} has no {section} section")
    return design


def placement(name, text, path):
    """Master, status, location and orientation of a component"""
    tokens = text.split()
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                break
            return tokens[2], token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        if token == "UNPLACED" and tokens[index - 1] == "+":
            return tokens[2], token, None, None, None
    fail(f"component {name} in {path} has no readable placement: {text[:100]}")


def split_net(name, text, path):
    """Pins, other properties and routing paths of a net"""
    tokens = text.split()
    if tokens[-1] != ";":
        fail(f"net {name} in {path} does not end with a semicolon")
    tokens = tokens[2:-1]
    pins = set()
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            fail(f"unended connection of net {name} in {path}")
        if close - index < 3:
            fail(f"unparsed connection of net {name} in {path}: {' '.join(tokens[index:close + 1])}")
        pins.add((plain(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    properties = []
    routing = []
    rule = None
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"unparsed property of net {name} in {path}: {' '.join(tokens[index:index + 8])}")
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        keyword = tokens[index + 1]
        if keyword in ROUTING_STATUS:
            routing.append(tokens[index + 2:end])
        else:
            properties.append(" ".join(tokens[index + 1:end]))
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
        index = end
    return pins, properties, routing, rule


def via_layers(design, tech_vias, types, order):
    """Layers of every via the DEF may use, those of its VIAS section first"""
    vias = {name: list(layers) for name, layers in tech_vias.items()}
    for name, text in design["VIAS"].items():
        tokens = text.split()
        layers = []
        for index, token in enumerate(tokens[:-1]):
            if tokens[index - 1] == "+" and token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
            elif tokens[index - 1] == "+" and token in ("RECT", "POLYGON"):
                layers.append(tokens[index + 1])
        if not layers:
            fail(f"via {name} in {design['path']} names no layers")
        vias[name] = layers
    for name, layers in vias.items():
        unknown = [layer for layer in layers if layer not in types]
        if unknown:
            fail(f"via {name} uses layers {', '.join(unknown)} that the technology LEF lacks")
        metals = sorted({layer for layer in layers if types[layer] == "ROUTING"}, key=order.index)
        vias[name] = (sorted(set(layers), key=order.index), metals)
    return vias


def merge(intervals):
    """Union of closed intervals"""
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def wiring_shapes(name, routing, rule, vias, types, path):
    """Shapes of a net's wiring on each layer, with abutting and overlapping wires merged"""
    items = collections.defaultdict(set)
    runs = collections.defaultdict(list)
    dots = []
    for block in routing:
        paths = []
        for token in block:
            if token == "NEW" or not paths:
                paths.append([])
            if token != "NEW":
                paths[-1].append(token)
        for tokens in paths:
            if not tokens or tokens[0] not in types or types[tokens[0]] != "ROUTING":
                fail(f"net {name} in {path} has a wire on no routing layer: {' '.join(tokens[:6])}")
            layer = tokens[0]
            width_rule = rule
            style = None
            index = 1
            if tokens[index:index + 1] == ["TAPER"]:
                width_rule = None
                index += 1
            elif tokens[index:index + 1] == ["TAPERRULE"]:
                width_rule = tokens[index + 1]
                index += 2
            if tokens[index:index + 1] == ["STYLE"]:
                style = tokens[index + 1]
                index += 2
            point = None
            extension = None
            mask = None
            while index < len(tokens):
                token = tokens[index]
                try:
                    if token in ("(", "VIRTUAL"):
                        start = index + 1 if token == "(" else index + 2
                        close = tokens.index(")", start)
                        values = tokens[start:close]
                        if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                            raise ValueError
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        end_extension = int(values[2]) if len(values) == 3 else None
                        if token == "(" and point is not None:
                            key = (layer, width_rule, style, mask)
                            if extension is not None or end_extension is not None:
                                ends = sorted([(point, extension), ((x, y), end_extension)])
                                items[layer].add(("wire", key, tuple(ends)))
                            elif point == (x, y):
                                dots.append((key, x, y))
                            elif point[0] == x:
                                runs[key + ("v", x)].append((min(point[1], y), max(point[1], y)))
                            elif point[1] == y:
                                runs[key + ("h", y)].append((min(point[0], x), max(point[0], x)))
                            else:
                                raise ValueError
                        point = (x, y)
                        extension = end_extension
                        mask = None
                        index = close + 1
                    elif token == "MASK":
                        mask = tokens[index + 1]
                        index += 2
                    elif token == "RECT":
                        if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                            raise ValueError
                        dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                        items[layer].add(("rect", mask, point[0] + dx1, point[1] + dy1, point[0] + dx2,
                                          point[1] + dy2))
                        mask = None
                        index += 7
                    elif token in vias and point is not None:
                        orient = "N"
                        if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                            orient = tokens[index + 1]
                            index += 1
                        layers, metals = vias[token]
                        for via_layer in layers:
                            items[via_layer].add(("via", token, mask, point, orient))
                        if layer not in metals or len(metals) != 2:
                            fail(f"net {name} in {path} drops via {token} on {layer}")
                        layer = metals[1] if layer == metals[0] else metals[0]
                        mask = None
                        index += 1
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    fail(f"unparsed wiring of net {name} in {path}: {' '.join(tokens[max(index - 3, 0):index + 6])}")

    # Merge the runs and drop each square end that a run of its layer covers
    covered = collections.defaultdict(list)
    for key, spans in runs.items():
        for low, high in merge(spans):
            items[key[0]].add(("run", key, low, high))
            covered[key[:4]].append((key[4], key[5], low, high))
    for key, x, y in dots:
        inside = any((along == "v" and at == x and low <= y <= high) or (along == "h" and at == y and low <= x <= high)
                     for along, at, low, high in covered[key])
        if not inside:
            items[key[0]].add(("dot", key, x, y))
    return items


def describe(cell, units):
    if cell is None:
        return "absent"
    master, status, x, y, orient = cell
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} ({x / units:.3f}, {y / units:.3f}) {orient}"


def compare_sections(before, after, section, problems):
    """Statements of a section that differ between the two DEFs"""
    names = set(before[section]) | set(after[section])
    different = sorted(name for name in names if before[section].get(name) != after[section].get(name))
    if different:
        kind = {"PINS": "pins", "SPECIALNETS": "special nets"}[section]
        problems.append(f"{len(different)} {kind} differ, first {', '.join(different[:5])}")
    return different


def main():
    parser = argparse.ArgumentParser(description="list the changes of a metal-only ECO between two DEFs")
    parser.add_argument("before", help="DEF of the released layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layers and vias")
    parser.add_argument("--changes", help="write the instances with other pins, pin by pin, to this CSV")
    parser.add_argument("--masks", help="write the layers whose wiring changed to this CSV")
    parser.add_argument("--changed-nets", help="list of the nets the ECO changed, one a line, that must match")
    args = parser.parse_args()
    problems = []

    # Read the layers and both layouts
    say(f"reading {args.tech_lef}")
    order, types, tech_vias = read_tech(args.tech_lef)
    say(f"reading {args.before}")
    before = read_def(args.before)
    say(f"reading {args.after}")
    after = read_def(args.after)
    if before["units"] != after["units"]:
        fail(f"the DEFs differ in database units, {before['units']} and {after['units']}")
    units = before["units"]

    # Compare the lines outside the sections and the via definitions
    if before["rest"] != after["rest"]:
        first = next((index for index, (old, new) in enumerate(zip(before["rest"], after["rest"])) if old != new),
                     min(len(before["rest"]), len(after["rest"])))
        problems.append(f"the DEFs differ outside their sections, first at '{(before['rest'] + [''])[first][:80]}'")
    else:
        say(f"{len(before['rest'])} lines of outline, rows and tracks equal")
    changed_vias = [name for name in set(before["VIAS"]) & set(after["VIAS"])
                    if before["VIAS"][name] != after["VIAS"][name]]
    if changed_vias:
        problems.append(f"{len(changed_vias)} vias defined anew under the same name, first {sorted(changed_vias)[0]}")
    added_vias = sorted(set(after["VIAS"]) - set(before["VIAS"]))
    say(f"{len(before['VIAS'])} vias defined before, {len(added_vias)} added")
    vias = via_layers(after, tech_vias, types, order)
    old_vias = via_layers(before, tech_vias, types, order)

    # Compare the cells
    cells_before = {name: placement(name, text, args.before) for name, text in before["COMPONENTS"].items()}
    cells_after = {name: placement(name, text, args.after) for name, text in after["COMPONENTS"].items()}
    moved = sorted(name for name in set(cells_before) | set(cells_after)
                   if cells_before.get(name) != cells_after.get(name))
    say(f"{len(cells_before)} cells before, {len(cells_after)} after, {len(moved)} differ in master or place")
    for name in moved[:10]:
        say(f"cell {name}: {describe(cells_before.get(name), units)} before, "
            f"{describe(cells_after.get(name), units)} after")
    if moved:
        problems.append(f"{len(moved)} cells differ in master or place, first {moved[0]}")

    # Compare the pins and the special nets
    if not compare_sections(before, after, "PINS", problems):
        say(f"{len(before['PINS'])} pins equal")
    if not compare_sections(before, after, "SPECIALNETS", problems):
        say(f"{len(before['SPECIALNETS'])} special nets equal")

    # Compare the signal nets
    names = sorted(set(before["NETS"]) | set(after["NETS"]))
    added = [name for name in names if name not in before["NETS"]]
    removed = [name for name in names if name not in after["NETS"]]
    say(f"{len(before['NETS'])} nets before, {len(after['NETS'])} after, {len(added)} added, {len(removed)} removed")
    rewired = {}
    repinned = {}
    pins_before = {}
    pins_after = {}
    layer_nets = collections.defaultdict(list)
    for name in names:
        old = before["NETS"].get(name)
        new = after["NETS"].get(name)
        if old is not None:
            old_pins, _, old_routing, old_rule = split_net(name, old, args.before)
            for pin in old_pins:
                pins_before[pin] = name
        if new is not None:
            new_pins, _, new_routing, new_rule = split_net(name, new, args.after)
            for pin in new_pins:
                pins_after[pin] = name
        if old == new:
            continue
        if old is None:
            old_pins, old_routing, old_rule = set(), [], None
        if new is None:
            new_pins, new_routing, new_rule = set(), [], None
        if old_pins != new_pins:
            repinned[name] = (len(new_pins - old_pins), len(old_pins - new_pins))
        old_shapes = wiring_shapes(name, old_routing, old_rule, old_vias, types, args.before)
        new_shapes = wiring_shapes(name, new_routing, new_rule, vias, types, args.after)
        layers = [layer for layer in order if old_shapes.get(layer, set()) != new_shapes.get(layer, set())]
        if layers:
            rewired[name] = layers
            for layer in layers:
                layer_nets[layer].append(name)
    say(f"{len(repinned)} nets with other pins, {len(rewired)} with other wiring")
    for name in sorted(set(repinned) | set(rewired)):
        gained, lost = repinned.get(name, (0, 0))
        wiring = ", ".join(rewired.get(name, [])) or "none"
        say(f"net {name}: {gained} pins gained, {lost} lost, wiring changed on {wiring}")

    # Check the nets against the list of the change
    if args.changed_nets:
        try:
            with open(args.changed_nets) as handle:
                listed = {plain(line.split()[0]) for line in handle if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"cannot read {args.changed_nets}: {error.strerror}")
        if not listed:
            fail(f"{args.changed_nets} lists no nets")
        found = set(repinned) | set(rewired)
        if found != listed:
            unlisted = sorted(found - listed)
            untouched = sorted(listed - found)
            problems.append(f"changed nets differ from {args.changed_nets}: {len(unlisted)} changed but not listed "
                            f"({', '.join(unlisted[:5])}), {len(untouched)} listed but unchanged "
                            f"({', '.join(untouched[:5])})")
        else:
            say(f"the {len(found)} changed nets are those of {args.changed_nets}")

    # Print the layers
    print(f"{'layer':6s} {'type':8s} {'changed':8s} {'nets':>5s}")
    rows = []
    for layer in order:
        count = len(layer_nets.get(layer, []))
        rows.append([layer, types[layer].lower(), "yes" if count else "no", count])
        print(f"{layer:6s} {types[layer].lower():8s} {rows[-1][2]:8s} {count:5d}")
    changed_layers = [row[0] for row in rows if row[3]]
    say(f"{len(changed_layers)} masks changed: {', '.join(changed_layers) or 'none'}")

    # List every instance whose pins moved to other nets
    connected = set(pins_before) | set(pins_after)
    instances = sorted({inst for inst, pin in connected
                        if inst != "PIN" and pins_before.get((inst, pin)) != pins_after.get((inst, pin))})
    spares = [inst for inst in instances if inst.startswith("spare_")]
    say(f"{len(instances)} instances with other pins, {len(spares)} of them spares")
    table = []
    for inst in instances:
        if inst not in cells_after:
            problems.append(f"instance {inst} has pins but no cell in {args.after}")
            continue
        master, _, x, y, orient = cells_after[inst]
        role = "spare" if inst.startswith("spare_") else "logic"
        inst_pins = sorted(pin for owner, pin in connected if owner == inst)
        for pin in inst_pins:
            table.append([inst, master, role, f"{x / units:.3f}", f"{y / units:.3f}", orient, pin,
                          pins_before.get((inst, pin), ""), pins_after.get((inst, pin), "")])

    # Write the lists
    if args.changes:
        with open(args.changes, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "role", "x_um", "y_um", "orientation", "pin", "old_net",
                             "new_net"])
            writer.writerows(table)
        say(f"{len(table)} pins of {len(instances)} instances written to {args.changes}")
    if args.masks:
        with open(args.masks, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "type", "changed", "nets"])
            writer.writerows(rows)
        say(f"{len(rows)} layers written to {args.masks}")

    for problem in problems:
        print(f"eco_changes: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
