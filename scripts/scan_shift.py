#!/usr/bin/env python3
# Scan chain tracer and shift testbench writer

import argparse
import random
import re
import sys

CHAINS = 8
SHIFT_PERIOD_NS = 10

# Cells that pass the scan data on within a cycle, with their inversion
PASS_CELLS = [(re.compile(r"^(BUF|HB)"), ("A", "Y", 0)), (re.compile(r"^INV"), ("A", "Y", 1)),
              (re.compile(r"^DLL"), ("D", "Q", 0))]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}


def fail(text):
    print("scan_shift: " + text)
    sys.exit(1)


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}, and its assigns."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        fail("module %s not found in %s" % (top, path))
    end = text.find("endmodule", start.start())
    body = text[text.find(";", start.start()) + 1:end]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail("unread statement in %s: %s" % (path, statement[:80]))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3) + " ")}
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances, assigns


def pass_rule(cell):
    for pattern, rule in PASS_CELLS:
        if pattern.match(cell):
            return rule
    return None


def trace(instances, assigns):
    """Each chain from scan_in[i] to scan_out[i] as (flops with their inversion count, output inversion count)."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        loads.setdefault(source, []).append((None, target))

    # The scan flops and scan_out ports that a net reaches through buffers and inverters
    def reach(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.match(r"^scan_out\[\d+\]$", current):
                found.append((None, current, inversions))
            for name, pin in loads.get(current, []):
                if name is None:
                    pending.append((pin, inversions))
                    continue
                cell, pins = instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((name, None, inversions))
                rule = pass_rule(cell)
                if rule and pin == rule[0] and rule[1] in pins:
                    pending.append((pins[rule[1]], inversions + rule[2]))
        return found

    chains = []
    in_chain = {}
    for index in range(CHAINS):
        flops = []
        parity = 0
        net = "scan_in[%d]" % index
        while True:
            found = reach(net)
            if len(found) != 1:
                where = flops[-1][0] if flops else net
                fail("chain %d: %d successors after %s: %s" % (index, len(found), where,
                                                               ", ".join(f[0] or f[1] for f in found) or "none"))
            name, port, inversions = found[0]
            parity += inversions
            if port is not None:
                if port != "scan_out[%d]" % index:
                    fail("chain %d ends at %s" % (index, port))
                break
            if name in in_chain:
                fail("chain %d reaches %s, already in chain %d" % (index, name, in_chain[name]))
            in_chain[name] = index
            flops.append((name, parity))

            # The flop's QN inverts the bit it holds
            parity += 1
            net = instances[name][1].get("QN")
            if net is None:
                fail("scan flop %s has no QN connection" % name)
        chains.append((flops, parity))

    # Every scan flop must be on a chain
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in in_chain]
    if missing:
        fail("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    return chains


def reference(name):
    """Hierarchical reference to a flop's QN under the bench's dut."""
    if name.startswith("\\"):
        return "dut.%s .QN" % name
    return "dut.%s.QN" % name


def cell_outputs(model_paths):
    """Output pins of every cell that the models define."""
    outputs = {}
    block = re.compile(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", re.S | re.M)
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in block.findall(text):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[name] = pins
    return outputs


def prune(instances, outputs):
    """Keep the cones of every scan flop's CLK, SE and SI and of scan_out, with data inputs tied low.

    The D inputs of flops and the ENA inputs of clock gates are tied to 0, so that
    the shift depends on the scan path, the scan enable and the clock tree alone.
    """
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail("no model for cell %s of %s" % (cell, name))
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = name
    tied = {}
    kept = set()
    pending = ["scan_out[%d]" % index for index in range(CHAINS)]
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell):
            kept.add(name)
            tied[name] = {"D"}
            pending += [pins[pin] for pin in ("CLK", "SE", "SI") if pin in pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            continue
        cell, pins = instances[name]
        if name not in kept:
            kept.add(name)
            if cell.startswith("ICG"):
                tied[name] = {"ENA"}
            elif re.match(r"^(DFF|SDF)", cell):
                tied[name] = {"D"}
        for pin, pin_net in pins.items():
            if pin not in outputs[cell] and pin not in tied.get(name, set()):
                pending.append(pin_net)
    return {name: instances[name] for name in kept}, tied


def write_netlist(path, top, ports, instances, tied):
    lines = ["// Generated by scripts/scan_shift.py; do not edit",
             "module %s (%s);" % (top, ", ".join(name for name, _, _ in ports))]
    for name, direction, width in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    for name, (cell, pins) in sorted(instances.items()):
        connections = []
        for pin, net in pins.items():
            if pin in tied.get(name, set()):
                net = "1'b0"
            elif net.startswith("\\"):
                net += " "
            connections.append(".%s(%s)" % (pin, net))
        lines.append("  %s %s%s (%s);" % (cell, name, " " if name.startswith("\\") else "", ", ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(path, top, ports, chains, seed):
    rng = random.Random(seed)
    longest = max(len(flops) for flops, _ in chains)
    load_cycles = longest
    total_cycles = 2 * longest + 8
    lines = []
    add = lines.append
    add("// Generated by scripts/scan_shift.py; do not edit")
    add("`timescale 1ns/1ps")
    add("module scan_shift_tb;")
    add("  localparam int LOAD_CYCLES = %d;" % load_cycles)
    add("  localparam int TOTAL_CYCLES = %d;" % total_cycles)
    add("  reg clk = 1'b0;")
    add("  reg scan_en = 1'b1;")
    add("  reg [7:0] scan_in = 8'd0;")
    add("  wire [7:0] scan_out;")
    add("  reg [TOTAL_CYCLES-1:0] pattern [0:7];")
    add("  integer cycle = 0;")
    add("  integer errors = 0;")
    add("  integer compared = 0;")
    add("  integer loaded = 0;")

    # Other inputs held at 0, outputs left open
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, direction, width in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if direction == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            connections.append(".%s()" % name)
    add("  %s dut (%s);" % (top, ", ".join(connections)))

    # Random bits for each chain
    add("  initial begin")
    for index in range(CHAINS):
        bits = "".join(rng.choice("01") for _ in range(total_cycles))
        add("    pattern[%d] = %d'b%s;" % (index, total_cycles, bits))
    add("  end")

    add("  task automatic expect_flop(input integer chain, input integer position, input integer parity, input actual_qn);")
    add("    reg want;")
    add("    begin")
    add("      want = pattern[chain][LOAD_CYCLES - 1 - position] ^ parity[0];")
    add("      loaded = loaded + 1;")
    add("      if (actual_qn !== ~want) begin")
    add("        errors = errors + 1;")
    add("        if (errors <= 10)")
    add("          $display(\"scan_shift: chain %0d flop %0d holds %b after the load, expected %b\", chain, position, ~actual_qn, want);")
    add("      end")
    add("    end")
    add("  endtask")

    # Load, then check every flop against its place in the chain
    add("  task automatic check_load;")
    add("    begin")
    for index, (flops, _) in enumerate(chains):
        for position, (name, parity) in enumerate(flops):
            add("      expect_flop(%d, %d, %d, %s);" % (index, position, parity & 1, reference(name)))
    add("    end")
    add("  endtask")

    # Shift: drive at the falling edge, sample before the rising edge
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    parities = ", ".join(str(parity & 1) for _, parity in chains)
    add("  integer length [0:7];")
    add("  integer parity [0:7];")
    add("  integer i;")
    add("  initial begin")
    for index, (flops, parity) in enumerate(chains):
        add("    length[%d] = %d;" % (index, len(flops)))
        add("    parity[%d] = %d;" % (index, parity & 1))
    add("    $display(\"scan_shift: chain lengths %s, output inversions %s\");" % (lengths, parities))
    add("    $display(\"scan_shift: loading %0d cycles, shifting %0d in all\", LOAD_CYCLES, TOTAL_CYCLES);")
    half = SHIFT_PERIOD_NS / 2
    add("    for (cycle = 0; cycle < TOTAL_CYCLES; cycle = cycle + 1) begin")
    add("      for (i = 0; i < 8; i = i + 1)")
    add("        scan_in[i] = pattern[i][cycle];")
    add("      #%g;" % (half - 1))
    add("      for (i = 0; i < 8; i = i + 1)")
    add("        if (cycle >= length[i]) begin")
    add("          compared = compared + 1;")
    add("          if (scan_out[i] !== (pattern[i][cycle - length[i]] ^ parity[i][0])) begin")
    add("            errors = errors + 1;")
    add("            if (errors <= 10)")
    add("              $display(\"scan_shift: cycle %0d scan_out[%0d] is %b, expected %b\", cycle, i, scan_out[i], pattern[i][cycle - length[i]] ^ parity[i][0]);")
    add("          end")
    add("        end")
    add("      if (cycle == LOAD_CYCLES) begin")
    add("        check_load;")
    add("        $display(\"scan_shift: load checked in %0d flops, %0d errors so far\", loaded, errors);")
    add("      end")
    add("      #1 clk = 1'b1;")
    add("      #%g clk = 1'b0;" % half)
    add("    end")
    add("    $display(\"scan_shift: %0d output bits compared, %0d flops checked, %0d errors\", compared, loaded, errors);")
    add("    if (errors == 0 && loaded > 0 && compared > 0)")
    add("      $display(\"SCAN_SHIFT PASS\");")
    add("    else")
    add("      $display(\"SCAN_SHIFT FAIL\");")
    add("    $finish;")
    add("  end")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    end = text.find("endmodule", start.start())
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 text[start.start():end], re.M):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((name, direction, width))
    return ports


def write_models(path, sources):
    """Kit models renamed from the RVT library to every flavour the netlist uses, once each.

    The timing checks are left out, so that the data pins drive the function
    directly. Every flop and latch output gets 10 ps, so that data never races
    the clock gates, which add delta cycles to their clocks in a zero-delay
    simulation.
    """
    primitives = {}
    modules = {}
    block = re.compile(r"^(primitive|module)\s+(\w+).*?^end(?:primitive|module)", re.S | re.M)
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in block.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name[:-len("_R")], match.group(0))
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the kit's cell models; do not edit\n")
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for stem, text in modules.items():
            text = re.sub(r"\n\s*// Timing\n.*?endspecify", "", text, flags=re.S)
            text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
            sequential = re.search(r"altos_(dff|latch)", text)
            for flavour in ("L", "SL"):
                renamed = text.replace(stem + "_R", stem + "_" + flavour, 1)
                if sequential:
                    renamed = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #0.01 (\1,", renamed)
                handle.write(renamed + "\n")
    return len(modules)


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes a shift testbench")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pruned", help="write the scan cones alone to this netlist")
    parser.add_argument("--macro-models", nargs="*", default=[])
    arguments = parser.parse_args()

    print("scan_shift: reading %s" % arguments.netlist)
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    print("scan_shift: %d instances, %d assigns" % (len(instances), len(assigns)))
    chains = trace(instances, assigns)
    for index, (flops, parity) in enumerate(chains):
        inverted = sum(1 for _, p in flops if p & 1)
        print("scan_shift: chain %d: %d flops, %d of them loaded inverted, output %s" %
              (index, len(flops), inverted, "inverted" if parity & 1 else "true"))
    ports = read_ports(arguments.netlist, arguments.top)
    write_bench(arguments.bench, arguments.top, ports, chains, arguments.seed)
    count = write_models(arguments.models, arguments.kit_models)
    print("scan_shift: %d kit cells modelled in each flavour" % count)
    if arguments.pruned:
        kept, tied = prune(instances, cell_outputs([arguments.models] + arguments.macro_models))
        write_netlist(arguments.pruned, arguments.top, ports, kept, tied)
        print("scan_shift: %d of %d instances kept in the scan cones" % (len(kept), len(instances)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
