#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys

CELL_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = {"clk", "ring_clk"}
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def note(text):
    print("scan_shift: %s" % text, flush=True)


def fail(text):
    note(text)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# Netlist reading

class Module:
    def __init__(self, name, ports, instances):
        self.name = name
        self.ports = ports
        self.instances = instances


def read_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for port in PORT.finditer(body):
            width = 1 if port.group(2) is None else abs(int(port.group(3)) - int(port.group(4))) + 1
            for port_name in port.group(5).split(","):
                ports.append((port.group(1), port_name.strip(), width))
        instances = []
        for instance in INSTANCE.finditer(body):
            cell, label, pins = instance.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            instances.append((cell, label.strip(), {pin: net.strip() for pin, net in PIN.findall(pins)}))
        modules[name] = Module(name, ports, instances)
    return modules


def flat_drivers(modules, top, prefix=""):
    """The driver of every net, flattened across the levels given, as {net: (cell, path, pins)}.

    A partition's input port net is driven by ("port", outer net, {}).
    """
    drivers = {}
    for cell, label, pins in modules[top].instances:
        path = prefix + label
        if cell in modules:
            # Join the partition's port nets to this level's nets
            inside = flat_drivers(modules, cell, path + "/")
            for direction, port, width in modules[cell].ports:
                if port not in pins:
                    continue
                for bit in range(width):
                    outer = bit_net(pins[port], bit, width, prefix)
                    inner = path + "/" + (port if width == 1 else "%s[%d]" % (port, bit))
                    if direction == "output" and inner in inside:
                        drivers[outer] = inside[inner]
                    elif direction == "input":
                        drivers.setdefault(inner, ("port", outer, {}))
            drivers.update(inside)
        else:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    drivers[prefix + net] = (cell, path, {name: prefix + value for name, value in pins.items()})
    return drivers


def bit_net(expression, bit, width, prefix):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item.strip() for item in expression[1:-1].split(",")]
        if len(items) != width:
            raise ValueError("cannot split %s into %d bits" % (expression[:60], width))
        item = items[width - 1 - bit]
        return item if "'" in item else prefix + item
    if width == 1:
        return prefix + expression
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", expression)
    if match:
        return prefix + "%s[%d]" % (match.group(1), int(match.group(3)) + bit)
    return prefix + "%s[%d]" % (expression, bit)


# Chain tracing

def trace(drivers, chain):
    """Flops and inversions from scan_out[chain] back to scan_in[chain]."""
    net = "scan_out[%d]" % chain
    flops = []
    inverted = 0
    while net != "scan_in[%d]" % chain:
        driver = drivers.get(net)
        if driver is None:
            return None, "net %s has no driver" % net
        cell, path, pins = driver
        if cell == "port":
            net = path
            continue
        base = cell.split("_ASAP7")[0]
        if base.startswith("SDF"):
            flops.append(path)
            inverted ^= 1
            net = pins.get("SI", "")
        elif base.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif base.startswith("INV"):
            inverted ^= 1
            net = pins.get("A", "")
        else:
            return None, "chain %d passes through %s (%s)" % (chain, path, cell)
        if len(flops) > 100000:
            return None, "chain %d does not end" % chain
    return (list(reversed(flops)), inverted), None


def cut_link(text, flop):
    """Tie the scan input of one flop low."""
    label = flop.split("/")[-1]
    pattern = re.compile(r"(\s%s\s*\(.*?\.SI\()\s*[^)]*?\s*(\))" % re.escape(label), re.S)
    changed, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
    if count != 1:
        fail("cannot cut the link into %s" % flop)
    return changed


# Harness

def harness(top, ports, lengths, inversions, cycles):
    chains = len(lengths)
    connections = []
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in CLOCK_PORTS:
            value = "clk"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (name, value))
    connections.append("    .scan_out(scan_out)")
    words = (chains + 31) // 32
    return """// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERTED [CHAINS] = '{%(inversions)s};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  %(top)s dut (
%(connections)s
  );

  always #5 clk = ~clk;

  initial begin
    int failed;
    int errors;
    int found;
    bit same;

    // Shift a random pattern in, one bit a chain each cycle
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      sent[n] = CHAINS'({%(random)s});
      scan_in = sent[n];
    end

    // Compare each chain's output with its input one chain length earlier
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors = 0;
      for (int n = LENGTH[k] + 1; n < CYCLES; n++) begin
        if (seen[n][k] !== (sent[n - LENGTH[k]][k] ^ INVERTED[k]))
          errors++;
      end
      found = -1;
      for (int d = 1; d < CYCLES - 100 && found < 0; d++) begin
        same = 1;
        for (int n = d + 1; n < CYCLES; n++) begin
          if (seen[n][k] !== (sent[n - d][k] ^ INVERTED[k]))
            same = 0;
        end
        if (same)
          found = d;
      end
      $display("scan_shift: chain %%0d length %%0d, pattern out after %%0d cycles, %%0d errors", k, LENGTH[k], found,
               errors);
      if (errors != 0 || found != LENGTH[k])
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS %%0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL %%0d of %%0d chains", failed, CHAINS);
    $finish;
  end

endmodule
""" % {"chains": chains, "cycles": cycles, "lengths": ", ".join(str(length) for length in lengths),
       "inversions": ", ".join(str(value) for value in inversions), "top": top,
       "connections": ",\n".join(connections), "random": ", ".join(["$urandom"] * words)}


def liberty_expression(text):
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def sequential_models(liberty_files, path):
    """Flops, latches and clock gates written from their Liberty functions.

    The platform's sequential models take their clock and data through wires that only the timing checks drive,
    so they are not used.
    """
    models = []
    for liberty in liberty_files:
        with open(liberty) as handle:
            text = handle.read()
        for match in re.finditer(r"^  cell \((\w+)\) \{(.*?)^  \}", text, re.M | re.S):
            name, body = match.groups()
            pins = re.findall(r"^    pin \((\w+)\) \{(.*?)^    \}", body, re.M | re.S)
            inputs = [pin for pin, block in pins if "direction : input;" in block]
            outputs = [(pin, block) for pin, block in pins if "direction : output;" in block]
            lines = ["module %s (%s);" % (name, ", ".join([pin for pin, _ in outputs] + inputs))]
            lines += ["  input %s;" % pin for pin in inputs]
            lines += ["  output %s;" % pin for pin, _ in outputs]
            flop = re.search(r"ff \((\w+),(\w+)\) \{(.*?)\}", body, re.S)
            latch = re.search(r"latch \((\w+),(\w+)\) \{(.*?)\}", body, re.S)
            if "clock_gating_integrated_cell : latch_posedge" in body:
                enables = [pin for pin, block in pins if "clock_gate_enable_pin : true" in block or
                           "clock_gate_test_pin : true" in block]
                lines += ["  logic IQ;", "  always_latch if (!CLK) IQ <= %s;" % " | ".join(enables)]
            elif flop:
                state, inverse, group = flop.groups()
                clock = re.search(r'clocked_on : "(.*?)"', group).group(1)
                edge = "negedge CLK" if clock.startswith("!") else "posedge %s" % clock
                following = liberty_expression(re.search(r'next_state : "(.*?)"', group).group(1))
                events = [edge]
                body_lines = []
                for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                    condition = re.search(r'%s : "(!?)(\w+)"' % kind, group)
                    if condition:
                        low = condition.group(1) == "!"
                        events.append("%s %s" % ("negedge" if low else "posedge", condition.group(2)))
                        body_lines.append("if (%s%s) %s <= %s;" % ("~" if low else "", condition.group(2), state,
                                                                  value))
                body_lines.append("%s <= %s;" % (state, following))
                lines += ["  logic %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                          "  always @(%s)" % " or ".join(events), "    " + "\n    else ".join(body_lines)]
            elif latch:
                state, inverse, group = latch.groups()
                enable = re.search(r'enable : "(.*?)"', group).group(1)
                data = re.search(r'data_in : "(.*?)"', group).group(1)
                lines += ["  logic %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                          "  always_latch if (%s) %s <= %s;" % (liberty_expression(enable), state,
                                                                liberty_expression(data))]
            else:
                continue
            for pin, block in outputs:
                function = re.search(r'^\s*(?:state_)?function : "(.*?)"', block, re.M)
                if function is None:
                    break
                lines.append("  assign %s = %s;" % (pin, liberty_expression(function.group(1))))
            else:
                models.append("\n".join(lines + ["endmodule", ""]))
    with open(path, "w") as handle:
        handle.write("// Sequential cells from Liberty\n\n" + "\n".join(models))
    return len(models)


def cell_models(source, liberty_files, folder):
    """The platform's combinational models, with copies renamed for the LVT and SLVT cells, and sequential models."""
    files = []
    for path in sorted(glob.glob(os.path.join(source, "*.v"))):
        name = os.path.basename(path)
        if name == "dff.v" or "_SEQ_" in name:
            continue
        with open(path) as handle:
            text = handle.read()
        files.append(path)
        for suffix in CELL_SUFFIXES[1:]:
            copy = os.path.join(folder, name.replace(".v", suffix + ".v"))
            with open(copy, "w") as handle:
                handle.write(text.replace(CELL_SUFFIXES[0], suffix))
            files.append(copy)
    sequential = os.path.join(folder, "sequential.v")
    count = sequential_models(liberty_files, sequential)
    note("%d sequential cells written from Liberty" % count)
    return files + [sequential]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level first, then its partitions")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--cells", required=True, help="folder of the platform's cell models")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential cell Liberty, one file a threshold")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cut", action="store_true", help="cut one link of chain 0 to see the check fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Trace every chain of the level through its partitions
    texts = []
    for path in args.netlist:
        with open(path) as handle:
            texts.append(handle.read())
    modules = {}
    for text in texts:
        modules.update(read_modules(text))
    if args.top not in modules:
        fail("no module %s in %s" % (args.top, args.netlist[0]))
    ports = modules[args.top].ports
    widths = {name: width for _, name, width in ports}
    chains = widths.get("scan_in", 0)
    if chains == 0 or widths.get("scan_out") != chains:
        fail("%s has no scan_in and scan_out of equal width" % args.top)
    note("%s: %d chains, %d instances" % (args.top, chains, sum(len(m.instances) for m in modules.values())))
    drivers = flat_drivers(modules, args.top)
    lengths = []
    inversions = []
    first_chain = None
    for chain in range(chains):
        result, problem = trace(drivers, chain)
        if result is None:
            fail(problem)
        flops, inverted = result
        if not flops:
            fail("chain %d holds no flop" % chain)
        lengths.append(len(flops))
        inversions.append(inverted)
        if chain == 0:
            first_chain = flops
        note("chain %d traced: %d flops, %s" % (chain, len(flops), "inverting" if inverted else "not inverting"))

    # Cut a link in the middle of chain 0 for the bad input
    if args.cut:
        flop = first_chain[len(first_chain) // 2]
        note("cutting the scan input of %s" % flop)
        for index, text in enumerate(texts):
            if re.search(r"\s%s\s*\(" % re.escape(flop.split("/")[-1]), text):
                texts[index] = cut_link(text, flop)
                break

    # Write the netlists and the harness, then build and run
    sources = []
    for index, text in enumerate(texts):
        path = os.path.join(args.out, "netlist%d.v" % index)
        with open(path, "w") as handle:
            handle.write(text)
        sources.append(path)
    cycles = max(lengths) + 200
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(harness(args.top, ports, lengths, inversions, cycles))
    cells = os.path.join(args.out, "cells")
    os.makedirs(cells, exist_ok=True)
    libraries = []
    for path in cell_models(args.cells, args.liberty, cells):
        libraries += ["-v", path]
    build = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(args.threads), "--top-module", "scan_shift_tb", "--Mdir", build, bench] + sources + \
        args.models + libraries
    note("building %d cycles of shift in %s" % (cycles, build))
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            fail("the build failed, see %s" % os.path.join(args.out, "build.log"))
    note("running")
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2"], capture_output=True,
                            text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdict = None
    for line in result.stdout.splitlines():
        if line.startswith("scan_shift:"):
            print(line, flush=True)
        if line.startswith("SCAN SHIFT"):
            verdict = line
    if verdict is None or not verdict.startswith("SCAN SHIFT PASS"):
        fail("no pass from the simulation (%s)" % (verdict or "no verdict"))
    print(verdict)


if __name__ == "__main__":
    main()
