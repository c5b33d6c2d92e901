#!/usr/bin/env python3
# Synthesized cells by unit

import argparse
import re
import sys
from fractions import Fraction

CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)\s*(,|$)")
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+$|^\d+$")


class NetlistError(Exception):
    pass


def macro_areas(paths):
    """Area in um2 of every macro that the LEF files define."""
    areas = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2].upper() == "BY":
                    areas[name] = float(words[1]) * float(words[3].rstrip(";"))
    return areas


def note(text):
    print("unit_cells: %s" % text, file=sys.stderr, flush=True)


def plain_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.split("$", 1)[0]


# Split the module into statements with their first line
def statements(path):
    text = []
    start = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = re.sub(r"//.*", "", line)
            if start is None and not line.strip():
                continue
            if start is None:
                start = number
            text.append(line)
            while ";" in "".join(text):
                joined = "".join(text)
                head, tail = joined.split(";", 1)
                yield start, head.strip()
                text = [tail] if tail.strip() else []
                start = number if tail.strip() else None
    rest = "".join(text).strip()
    if rest:
        yield start, rest


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.parse()

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def bits(self, expression, line):
        expression = expression.strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError("%s:%d: unbalanced concatenation" % (self.path, line))
            expression = expression[1:-1]
        result = []
        for item in expression.split(","):
            item = item.strip()
            if not item or CONSTANT.match(item):
                continue
            match = NET.match(item)
            if not match:
                raise NetlistError("%s:%d: cannot read net '%s'" % (self.path, line, item))
            name, high, low = match.groups()
            name = name.strip()
            if high is None:
                width = self.widths.get(name)
                if width is None:
                    result.append(name)
                else:
                    result.extend("%s[%d]" % (name, bit) for bit in range(width[0], width[1] - 1, -1))
            elif low is None:
                result.append("%s[%s]" % (name, high))
            else:
                step = -1 if int(high) >= int(low) else 1
                result.extend("%s[%d]" % (name, bit) for bit in range(int(high), int(low) + step, step))
        return [self.find(net) for net in result]

    def declare(self, kind, high, low, names, line):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if high is not None:
                self.widths[name] = (int(high), int(low))
                nets = ["%s[%d]" % (name, bit) for bit in range(int(high), int(low) - 1, -1)]
            else:
                nets = [name]
            if kind == "input":
                self.inputs.update(nets)
            elif kind == "output":
                self.outputs.update(nets)

    def parse(self):
        seen_module = False
        empty = True
        for line, text in statements(self.path):
            empty = False
            if text.startswith("/*"):
                text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).strip()
                if not text:
                    continue
            if text.startswith("module"):
                if seen_module:
                    raise NetlistError("%s:%d: more than one module, the netlist must be flat" % (self.path, line))
                seen_module = True
                continue
            if text == "endmodule" or not text:
                continue
            if text.startswith("endmodule"):
                text = text[len("endmodule"):].strip()
                if text.startswith("module"):
                    raise NetlistError("%s:%d: more than one module, the netlist must be flat" % (self.path, line))
                continue
            declaration = DECLARATION.match(text)
            if declaration:
                self.declare(*declaration.groups(), line)
                continue
            if text.startswith("assign"):
                left, _, right = text[len("assign"):].partition("=")
                for target, source in zip(self.bits(left, line), self.bits(right, line)):
                    if target != source:
                        self.alias[target] = source
                continue
            instance = INSTANCE.match(text)
            if not instance:
                raise NetlistError("%s:%d: cannot parse cell declaration: %s" % (self.path, line, text.splitlines()[0][:100]))
            kind, name, body = instance.groups()
            body = body.strip()
            pins = {}
            position = 0
            for pin in PIN.finditer(body):
                if body[position:pin.start()].strip():
                    break
                pins[pin.group(1)] = pin.group(2)
                position = pin.end()
            if body[position:].strip():
                raise NetlistError("%s:%d: cannot parse the pins of cell %s" % (self.path, line, name))
            if name in self.cells:
                raise NetlistError("%s:%d: cell %s declared twice" % (self.path, line, name))
            self.cells[name] = (kind, {pin: self.bits(nets, line) for pin, nets in pins.items()})
        if empty:
            raise NetlistError("%s: the netlist is empty" % self.path)
        if not seen_module:
            raise NetlistError("%s: no module found" % self.path)
        if not self.cells:
            raise NetlistError("%s: the netlist holds no cells" % self.path)


class Units:
    def __init__(self, path):
        self.names = []
        self.patterns = []
        with open(path) as mapping:
            for number, line in enumerate(mapping, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                if ":" not in line:
                    raise NetlistError("%s:%d: expected 'unit: patterns'" % (path, number))
                name, patterns = (part.strip() for part in line.split(":", 1))
                if name not in self.names:
                    self.names.append(name)
                index = self.names.index(name)
                for pattern in patterns.split():
                    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
                    self.patterns.append((re.compile(expression + "$"), index))
        if not self.names:
            raise NetlistError("%s: no units" % path)

    def owner(self, name):
        for pattern, index in self.patterns:
            if pattern.match(name):
                return index
        return None


def count(netlist, units, areas=None):
    cells = netlist.cells
    drivers = {net: "port" for net in netlist.inputs}
    loads = {}
    standard = {name: bool(CELL_SUFFIX.search(kind)) for name, (kind, _) in cells.items()}

    # Drivers of the standard cells
    for name, (kind, pins) in cells.items():
        if not standard[name]:
            continue
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net in drivers:
                        raise NetlistError("net %s has two drivers" % net)
                    drivers[net] = name

    # Macro pins drive the nets nothing else drives
    directions = {}
    for name, (kind, pins) in cells.items():
        if standard[name]:
            continue
        for pin, nets in pins.items():
            output = bool(nets) and all(net not in drivers for net in nets)
            directions[(name, pin)] = output
    for (name, pin), output in directions.items():
        if output:
            for net in cells[name][1][pin]:
                drivers[net] = name

    # Loads of every net
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            output = pin in OUTPUT_PINS if standard[name] else directions[(name, pin)]
            if not output:
                for net in nets:
                    loads.setdefault(net, []).append(name)

    # Owners of registers, macros and output ports
    owner = {}
    unclaimed = []
    registers = set()
    for name, (kind, _) in cells.items():
        if standard[name] and not REGISTER.match(kind):
            continue
        if standard[name]:
            registers.add(name)
        index = units.owner(plain_name(name))
        if index is None:
            unclaimed.append(plain_name(name))
        owner[name] = index
    if unclaimed:
        raise NetlistError("no unit claims %d registers or macros, first: %s"
                           % (len(unclaimed), ", ".join(unclaimed[:8])))
    port_owner = {}
    for net in netlist.outputs:
        index = units.owner("port:" + plain_name(net))
        if index is None and net in drivers and drivers[net] != "port" and drivers[net] not in owner:
            raise NetlistError("output port %s claimed by no unit" % net)
        port_owner[net] = index
    note("%d cells, %d registers, %d macros" % (len(cells), len(registers), len(owner) - len(registers)))

    # Units reached by the fanout of each logic cell
    reach = {}
    outputs = {}
    for name, (kind, pins) in cells.items():
        if name not in owner:
            outputs[name] = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
    visiting = set()
    for start in outputs:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            if expanded:
                mask = 0
                for net in outputs[name]:
                    if net in port_owner and port_owner[net] is not None:
                        mask |= 1 << port_owner[net]
                    for load in loads.get(net, ()):
                        if load in owner:
                            mask |= 1 << owner[load]
                        else:
                            mask |= reach.get(load, 0)
                reach[name] = mask
                continue
            if name in visiting:
                continue
            visiting.add(name)
            stack.append((name, True))
            for net in outputs[name]:
                for load in loads.get(net, ()):
                    if load not in owner and load not in reach:
                        stack.append((load, False))
    note("traced the fanout of %d logic cells" % len(reach))

    # Share every cell and its area among the units it feeds
    # Macros and partitions count as cells but carry no area here, so the area is that of the standard cells.
    shares = [Fraction(0)] * len(units.names)
    counts = [0] * len(units.names)
    area = [0.0] * (len(units.names) + 1)
    unloaded = 0
    for name, (kind, _) in cells.items():
        cell_area = 0.0
        if areas is not None and standard[name]:
            if kind not in areas:
                raise NetlistError("no LEF gives the size of %s" % kind)
            cell_area = areas[kind]
        if name in owner:
            shares[owner[name]] += 1
            area[owner[name]] += cell_area
            if name in registers:
                counts[owner[name]] += 1
            continue
        mask = reach[name]
        members = [index for index in range(len(units.names)) if mask >> index & 1]
        if not members:
            unloaded += 1
            area[-1] += cell_area
            continue
        for index in members:
            shares[index] += Fraction(1, len(members))
            area[index] += cell_area / len(members)
    return shares, counts, unloaded, len(cells), len(registers), area


# Round so that the rows add up to the total
def rounded(shares, total):
    floors = [int(share) for share in shares]
    order = sorted(range(len(shares)), key=lambda index: shares[index] - floors[index], reverse=True)
    for index in order[:total - sum(floors)]:
        floors[index] += 1
    return floors


def main():
    parser = argparse.ArgumentParser(description="Count a synthesized netlist's cells by unit.")
    parser.add_argument("units", help="unit file, each line 'unit name: pattern ...'")
    parser.add_argument("netlists", nargs="+", help="flat gate-level Verilog netlists")
    parser.add_argument("--label", action="append", default=[], help="column label of each netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for an area column of each netlist")
    arguments = parser.parse_args()
    labels = arguments.label + arguments.netlists[len(arguments.label):]

    try:
        units = Units(arguments.units)
        note("%d units in %s" % (len(units.names), arguments.units))
        areas = macro_areas(arguments.lef) if arguments.lef else None
        columns = []
        for path in arguments.netlists:
            note("reading %s" % path)
            netlist = Netlist(path)
            shares, counts, unloaded, total, registers, area = count(netlist, units, areas)
            names = units.names + ["Logic without loads"]
            cells = rounded(shares + [Fraction(unloaded)], total)
            columns.append((cells, counts + [0], total, registers, area))
            if unloaded:
                note("%d cells feed no register, macro or output port" % unloaded)
    except (NetlistError, OSError) as error:
        print("unit_cells: error: %s" % error, file=sys.stderr)
        return 1

    # Print the table
    area_labels = ["Area um2 %s" % label for label in labels] if areas is not None else []
    rows = [["Unit"] + ["Cells %s" % label for label in labels] + ["Registers %s" % label for label in labels]
            + area_labels]
    for index, name in enumerate(names):
        if index == len(units.names) and not any(column[0][index] for column in columns):
            continue
        area_cells = ["{:,.1f}".format(column[4][index]) for column in columns] if areas is not None else []
        rows.append([name] + ["{:,}".format(column[0][index]) for column in columns]
                    + ["{:,}".format(column[1][index]) for column in columns] + area_cells)
    area_total = ["{:,.1f}".format(sum(column[4])) for column in columns] if areas is not None else []
    rows.append(["Total"] + ["{:,}".format(column[2]) for column in columns]
                + ["{:,}".format(column[3]) for column in columns] + area_total)
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, rows[0], rule] + rows[1:] + [rule]
    for line in lines:
        print(line if isinstance(line, str) else "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
