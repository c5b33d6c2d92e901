#!/usr/bin/env python3
# Cell count by class

import argparse
import collections
import csv
import gzip
import re
import sys

CLASSES = [
    "registers",
    "clock gates",
    "clock tree buffers",
    "hold buffers and delay cells",
    "port buffers",
    "repair buffers and resized logic",
    "logic",
    "spare cells",
    "taps and end caps",
    "fill",
    "decaps",
    "macros and partitions",
]
LAYOUT_ADDED = {"clock tree buffers", "hold buffers and delay cells", "port buffers",
                "repair buffers and resized logic"}
NOT_COUNTED = {"taps and end caps", "fill", "decaps", "macros and partitions", "spare cells"}
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "remap", "place", "gate_clone",
                   "clone", "resize", "fanout", "load_slew", "sizeup")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_lefs(paths):
    """Macro sizes and pin directions"""
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes, directions


def read_def(path):
    """Components and net connections"""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                if not match:
                    fail(f"unparsed component in {path}: {text[:80]}")
                components[plain(match.group(1))] = match.group(2)
            else:
                head = text.split(" + ")[0]
                match = re.match(r"- (\S+)(.*)", head)
                if not match:
                    fail(f"unparsed net in {path}: {text[:80]}")
                pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in pins]
    if not components:
        fail(f"{path} has no components")
    if not nets:
        fail(f"{path} has no nets")
    return components, nets


def read_synth(path):
    """Instance masters of the synthesized netlist"""
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip())
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[plain(match.group(2))] = match.group(1)
    if not masters:
        fail(f"{path} has no cell instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="count a level's cells and area by class")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--csv", help="append the counts to this file")
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    components, nets = read_def(args.def_file)
    synth = read_synth(args.synth)

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst)
            if master is None:
                fail(f"net {net} names an instance that is not placed: {inst}")
            if master not in directions:
                fail(f"no LEF for {master}")
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def master_of(inst):
        return components[inst]

    def input_pins(inst):
        master = master_of(inst)
        return [pin for pin, direction in directions[master].items() if direction == "INPUT"]

    # Trace every clock pin back to its root through buffers, inverters and gates
    clock_cells = set()
    sinks = []
    for inst, master in components.items():
        for pin in directions.get(master, {}):
            if pin in ("CLK", "clk", "rclk", "wclk", "ring_clk") and (inst, pin) in net_of:
                sinks.append(net_of[(inst, pin)])
    seen = set()
    while sinks:
        net = sinks.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        inst, _ = driver[net]
        master = master_of(inst)
        if BUFFER_MASTER.match(master):
            clock_cells.add(inst)
            for pin in input_pins(inst):
                if (inst, pin) in net_of:
                    sinks.append(net_of[(inst, pin)])
        elif master.startswith("ICG") and (inst, "CLK") in net_of:
            sinks.append(net_of[(inst, "CLK")])

    # Class of every cell
    classes = {}
    for inst, master in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
        name = inst.split("/")[-1]
        if master.startswith("TAPCELL") or name.startswith("PHY_"):
            kind = "taps and end caps"
        elif master.startswith("FILLER"):
            kind = "fill"
        elif master.startswith("DECAP"):
            kind = "decaps"
        elif not master.endswith(("_R", "_L", "_SL")):
            kind = "macros and partitions"
        elif inst.startswith("spare_"):
            kind = "spare cells"
        elif REGISTER_MASTER.match(master):
            kind = "registers"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif inst in clock_cells:
            kind = "clock tree buffers"
        elif name.startswith(("input", "output")):
            kind = "port buffers"
        elif name.startswith("hold") or master.startswith("HB"):
            kind = "hold buffers and delay cells"
        elif name.startswith(REPAIR_PREFIXES) or inst not in synth:
            kind = "repair buffers and resized logic"
        elif synth[inst] != master:
            kind = "repair buffers and resized logic"
        else:
            kind = "logic"
        classes[inst] = kind

    counts = collections.Counter(classes.values())
    areas = collections.Counter()
    for inst, kind in classes.items():
        areas[kind] += sizes[components[inst]]

    # Where each hold chain starts and ends
    def chain_end(net, forward):
        steps = 0
        while steps < 64:
            steps += 1
            if forward:
                ends = [(inst, pin) for inst, pin in loads.get(net, [])]
                chained = [inst for inst, _ in ends if classes.get(inst) == "hold buffers and delay cells"]
                if chained and len(ends) == 1:
                    net = net_of[(chained[0], "Y")]
                    continue
                if not ends:
                    pins = [pin for inst, pin in nets[net] if inst == "PIN"]
                    return "output port" if pins else "nothing"
                inst, pin = ends[0]
            else:
                if net not in driver:
                    pins = [pin for inst, pin in nets[net] if inst == "PIN"]
                    return "input port" if pins else "undriven"
                inst, pin = driver[net]
                if classes[inst] in ("hold buffers and delay cells", "port buffers", "repair buffers and resized logic") \
                        and BUFFER_MASTER.match(master_of(inst)):
                    net = net_of[(inst, input_pins(inst)[0])]
                    continue
            kind = classes[inst]
            if kind == "registers":
                return "register " + ("scan input" if pin == "SI" else pin if not forward else "data")
            if kind == "macros and partitions":
                return "partition or macro " + ("input" if forward else "output")
            return kind
        return "long chain"

    def chain_length(inst):
        length = 1
        while length < 64:
            following = [load for load, _ in loads.get(net_of.get((inst, "Y")), [])]
            if len(following) != 1 or classes.get(following[0]) != "hold buffers and delay cells":
                break
            inst = following[0]
            length += 1
        return length

    starts = collections.Counter()
    chain_cells = collections.Counter()
    for inst, kind in classes.items():
        if kind != "hold buffers and delay cells":
            continue
        in_net = net_of.get((inst, input_pins(inst)[0]))
        upstream = driver.get(in_net)
        if upstream and classes.get(upstream[0]) == "hold buffers and delay cells":
            continue
        out_net = net_of.get((inst, "Y"))
        if in_net is None:
            fail(f"hold cell {inst} has no input net")
        key = (chain_end(in_net, False), chain_end(out_net, True) if out_net else "nothing")
        starts[key] += 1
        chain_cells[key] += chain_length(inst)

    # Report
    placed = sum(counts[kind] for kind in CLASSES if kind not in NOT_COUNTED)
    placed_area = sum(areas[kind] for kind in CLASSES if kind not in NOT_COUNTED)
    print(f"{args.level}: {placed} placed cells, {placed_area:.1f} um2, without taps, fill, decaps, macros and spares, "
          f"beside {counts['spare cells']} spare cells, {areas['spare cells']:.1f} um2")
    print(f"{'class':40s} {'cells':>8s} {'area um2':>10s}")
    for kind in CLASSES:
        print(f"{kind:40s} {counts[kind]:8d} {areas[kind]:10.1f}")
    added = sum(counts[kind] for kind in LAYOUT_ADDED)
    print(f"{'added by layout':40s} {added:8d}")
    print(f"{'synthesized cells in the netlist':40s} {len(synth):8d}")
    print("hold chains by start and end: chains, cells")
    for (start, end), count in starts.most_common():
        print(f"  {count:6d} {chain_cells[(start, end)]:6d}  {start} -> {end}")

    if args.csv:
        with open(args.csv, "a", newline="") as handle:
            writer = csv.writer(handle)
            for kind in CLASSES:
                writer.writerow([args.level, kind, counts[kind], f"{areas[kind]:.1f}"])


if __name__ == "__main__":
    main()
