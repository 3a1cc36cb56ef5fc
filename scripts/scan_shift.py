#!/usr/bin/env python3
# Scan chain tracer and shift testbench writer

import argparse
import random
import re
import sys

CHAINS = 8
SHIFT_PERIOD_NS = 10
PROGRESS_CYCLES = 1024

# Cells that pass the scan data on within a cycle, with their inversion
PASS_CELLS = [(re.compile(r"^(BUF|HB)"), ("A", "Y", 0)), (re.compile(r"^INV"), ("A", "Y", 1)),
              (re.compile(r"^DLL"), ("D", "Q", 0))]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
CLOCKS = ("clk", "clk_ctrl")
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
        pins = {}
        for pin, net in PIN.findall(match.group(3) + " "):
            if not net.startswith("{"):
                pins[pin] = net.strip()
                continue

            # Split a bus pin's concatenation into bits, most significant first
            members = [member.strip() for member in net[1:-1].split(",")]
            for position, member in enumerate(members):
                pins["%s[%d]" % (pin, len(members) - 1 - position)] = member
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances, assigns


def pass_rule(cell):
    for pattern, rule in PASS_CELLS:
        if pattern.match(cell):
            return rule
    return None


def trace(instances, assigns, partitions=None, order=None):
    """Each chain from scan_in[i] to scan_out[i] as (flops, output inversion count, partitions passed).

    A flop is (path, inversion count), where the path names the partition
    instance, if any, and the flop. partitions maps a partition's module to
    its own traced chains, which a chain entering scan_in[i] of an instance
    takes as a whole.
    """
    partitions = partitions or {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        loads.setdefault(source, []).append((None, target))

    # The scan flops, partition scan inputs and scan_out ports that a net reaches through buffers and inverters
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
                    found.append((name, pin, inversions))
                if cell in partitions and SCAN_IN.match(pin):
                    found.append((name, pin, inversions))
                rule = pass_rule(cell)
                if rule and pin == rule[0] and rule[1] in pins:
                    pending.append((pins[rule[1]], inversions + rule[2]))
        return found

    # A partition's bus pins must have been split into bits
    for name, (cell, pins) in instances.items():
        if cell in partitions and ("scan_in" in pins or "scan_out" in pins):
            fail("%s connects its scan bus as a whole, which is not read" % name)

    chains = []
    in_chain = {}
    for index in range(CHAINS):
        flops = []
        passed = []
        parity = 0
        net = where = "scan_in[%d]" % index
        while True:
            found = reach(net)
            if len(found) != 1:
                fail("chain %d: %d successors after %s: %s" % (index, len(found), where,
                                                               ", ".join(f[0] or f[1] for f in found) or "none"))
            name, pin, inversions = found[0]
            parity += inversions
            if name is None:
                if pin != "scan_out[%d]" % index:
                    fail("chain %d ends at %s" % (index, pin))
                break
            key = (name, pin)
            if key in in_chain:
                fail("chain %d reaches %s %s, already in chain %d" % (index, name, pin, in_chain[key]))
            in_chain[key] = index
            cell, pins = instances[name]

            # Take the partition's own chain as a whole
            if cell in partitions:
                number = int(SCAN_IN.match(pin).group(1))
                if number != index:
                    fail("chain %d enters %s at %s" % (index, name, pin))
                inner_flops, inner_parity = partitions[cell][number][:2]
                flops += [((name,) + path, parity + inner) for path, inner in inner_flops]
                parity += inner_parity
                passed.append(name)
                net = pins.get("scan_out[%d]" % number)
                where = "%s scan_out[%d]" % (name, number)
                if net is None:
                    fail("%s has no scan_out[%d] connection" % (name, number))
                continue
            # Top flops may follow the last partition only
            if passed and (order is None or passed != order):
                fail("chain %d reaches the top's flop %s after %s" % (index, name, passed[-1]))
            flops.append(((name,), parity))
            where = name

            # The flop's QN inverts the bit it holds
            parity += 1
            net = pins.get("QN")
            if net is None:
                fail("scan flop %s has no QN connection" % name)
        if order is not None and passed != order:
            fail("chain %d runs through %s, not %s" % (index, " ".join(passed) or "no partition", " ".join(order)))
        chains.append((flops, parity, passed))

    # Every scan flop and every partition chain must be on a chain
    scan_flops = [(name, "SI") for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    scan_flops += [(name, "scan_in[%d]" % index) for name, (cell, _) in instances.items() if cell in partitions
                   for index in range(CHAINS)]
    missing = [key for key in scan_flops if key not in in_chain]
    if missing:
        fail("%d scan flops or partition chains on no chain, such as %s" % (len(missing), " ".join(missing[0])))
    return chains


def reference(path):
    """Hierarchical reference to a flop's QN under the bench's dut."""
    return "dut." + "".join(name + " ." if name.startswith("\\") else name + "." for name in path) + "QN"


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


def prune(instances, outputs, partition_inputs=None):
    """Keep the cones of every scan flop's CLK, SE and SI and of scan_out, with data inputs tied low.

    The D inputs of flops and the ENA inputs of clock gates are tied to 0, so that
    the shift depends on the scan path, the scan enable and the clock tree alone.
    A partition keeps the inputs that its own cones use, and the rest are tied.
    """
    partition_inputs = partition_inputs or {}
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
        elif cell in partition_inputs:
            kept.add(name)
            tied[name] = {pin for pin in pins if pin not in outputs[cell] and pin not in partition_inputs[cell]}
            pending += [net for pin, net in pins.items() if pin in partition_inputs[cell]]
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


def port_bits(ports, direction=None):
    bits = []
    for name, port_direction, width in ports:
        if direction in (None, port_direction):
            bits += [name] if width == 1 else ["%s[%d]" % (name, index) for index in range(width)]
    return bits


def used_inputs(instances, tied, outputs, ports):
    """Input port bits that the kept cells of a pruned netlist read."""
    inputs = set(port_bits(ports, "input"))
    used = set()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net in inputs and pin not in outputs[cell] and pin not in tied.get(name, set()):
                used.add(net)
    return used


def net_text(net):
    return net + " " if net.startswith("\\") else net


def write_netlist(top, ports, instances, tied, outputs, partition_ports=None):
    """The pruned module as lines of Verilog, with a partition's bus pins joined again."""
    partition_ports = partition_ports or {}
    read = set(port_bits(ports, "output"))
    for name, (cell, pins) in instances.items():
        read.update(net for pin, net in pins.items() if pin not in outputs[cell] and pin not in tied.get(name, set()))

    cells = []
    wires = set()
    for name, (cell, pins) in sorted(instances.items()):
        connections = []
        if cell in partition_ports:

            # Tie unused inputs, drop unread outputs, and join the rest into buses
            for port, direction, width in partition_ports[cell]:
                bits = [port] if width == 1 else ["%s[%d]" % (port, index) for index in range(width - 1, -1, -1)]
                if direction == "input" and all(bit in tied.get(name, set()) or bit not in pins for bit in bits):
                    connections.append(".%s(%d'd0)" % (port, width))
                    continue
                if direction == "output" and not any(pins.get(bit) in read for bit in bits):
                    continue
                members = []
                for bit in bits:
                    if bit not in pins:
                        fail("%s leaves %s open while other bits of it connect" % (name, bit))
                    if bit in tied.get(name, set()):
                        members.append("1'b0")
                    elif re.match(r"^\d+'[bdh]", pins[bit]):
                        members.append(pins[bit])
                    else:
                        members.append(net_text(pins[bit]))
                        wires.add(pins[bit])
                connections.append(".%s(%s)" % (port, members[0] if width == 1 else "{%s}" % ", ".join(members)))
        else:
            for pin, net in pins.items():
                connections.append(".%s(%s)" % (pin, "1'b0" if pin in tied.get(name, set()) else net_text(net)))
        cells.append("  %s %s%s (%s);" % (cell, name, " " if name.startswith("\\") else "", ", ".join(connections)))

    lines = ["module %s (%s);" % (top, ", ".join(name for name, _, _ in ports))]
    for name, direction, width in ports:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))

    # Declare the nets in the partitions' concatenations, which get no implicit wires
    for net in sorted(wires - set(port_bits(ports))):
        if not re.match(r"^(\\\S+|[A-Za-z_]\w*)$", net):
            fail("cannot declare net %s of a partition pin" % net)
        lines.append("  wire %s;" % net_text(net))
    return lines + cells + ["endmodule"]


def write_bench(path, top, ports, chains, seed, unload=None):
    rng = random.Random(seed)
    longest = max(len(flops) for flops, _, _ in chains)
    load_cycles = longest
    total_cycles = longest + (longest + 8 if unload is None else unload)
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

    # Every clock from clk, other inputs held at 0, outputs left open
    connections = [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, direction, width in ports:
        if name in ("scan_en", "scan_in", "scan_out"):
            continue
        if name in CLOCKS and direction == "input":
            connections.append(".%s(clk)" % name)
        elif direction == "input":
            connections.append(".%s(%d'd0)" % (name, width))
        else:
            connections.append(".%s()" % name)
    add("  %s dut (%s);" % (top, ", ".join(connections)))

    # Random bits for each chain, in 4,096-bit pieces, because Icarus's scanner stops on a 16,442-bit literal
    add("  initial begin")
    for index in range(CHAINS):
        bits = "".join(rng.choice("01") for _ in range(total_cycles))
        for start in range(0, total_cycles, 4096):
            piece = bits[start:start + 4096]
            add("    pattern[%d][%d:%d] = %d'b%s;" % (index, total_cycles - 1 - start, total_cycles - start - len(piece),
                                                   len(piece), piece))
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
    for index, (flops, _, _) in enumerate(chains):
        for position, (flop, parity) in enumerate(flops):
            add("      expect_flop(%d, %d, %d, %s);" % (index, position, parity & 1, reference(flop)))
    add("    end")
    add("  endtask")

    # Shift: drive at the falling edge, sample before the rising edge
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    parities = ", ".join(str(parity & 1) for _, parity, _ in chains)
    add("  integer length [0:7];")
    add("  integer parity [0:7];")
    add("  integer i;")
    add("  initial begin")
    for index, (flops, parity, _) in enumerate(chains):
        add("    length[%d] = %d;" % (index, len(flops)))
        add("    parity[%d] = %d;" % (index, parity & 1))
    add("    $display(\"scan_shift: chain lengths %s, output inversions %s\");" % (lengths, parities))
    add("    $display(\"scan_shift: loading %0d cycles, shifting %0d in all\", LOAD_CYCLES, TOTAL_CYCLES);")
    add("    $fflush;")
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
    add("      if (cycle > 0 && cycle %% %d == 0) begin" % PROGRESS_CYCLES)
    add("        $display(\"scan_shift: cycle %0d of %0d, %0d errors so far\", cycle, TOTAL_CYCLES, errors);")
    add("        $fflush;")
    add("      end")
    add("      if (cycle == LOAD_CYCLES) begin")
    add("        check_load;")
    add("        $display(\"scan_shift: load checked in %0d flops, %0d errors so far\", loaded, errors);")
    add("        $fflush;")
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


def report(chains, label):
    for index, (flops, parity, passed) in enumerate(chains):
        inverted = sum(1 for _, p in flops if p & 1)
        route = ""
        if passed:
            top = sum(1 for path, _ in flops if len(path) == 1)
            ahead = next((number for number, (path, _) in enumerate(flops) if len(path) > 1), len(flops))
            route = " (%d at the top, then %s, then %d at the top)" % (ahead, ", ".join(passed), top - ahead)
        print("scan_shift: %s chain %d: %d flops%s, %d of them loaded inverted, output %s" %
              (label, index, len(flops), route, inverted, "inverted" if parity & 1 else "true"))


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
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="a hard block of the top, whose chains the top's chains pass through")
    parser.add_argument("--order", nargs="+", help="partition instances that every chain must pass, in order")
    parser.add_argument("--unload", type=int, help="cycles to shift after the load (default: the longest chain and 8)")
    arguments = parser.parse_args()

    count = write_models(arguments.models, arguments.kit_models)
    print("scan_shift: %d kit cells modelled in each flavour" % count)
    outputs = cell_outputs([arguments.models] + arguments.macro_models)

    # Trace and prune each partition first
    partitions = {}
    partition_ports = {}
    partition_inputs = {}
    cones = ["// Generated by scripts/scan_shift.py; do not edit"]
    for module, netlist in arguments.partition:
        print("scan_shift: reading %s" % netlist)
        instances, assigns = read_netlist(netlist, module)
        print("scan_shift: %s: %d instances, %d assigns" % (module, len(instances), len(assigns)))
        partitions[module] = trace(instances, assigns)
        report(partitions[module], module)
        ports = read_ports(netlist, module)
        partition_ports[module] = ports
        outputs[module] = set(port_bits(ports, "output"))
        if arguments.pruned:
            kept, tied = prune(instances, outputs)
            partition_inputs[module] = used_inputs(kept, tied, outputs, ports)
            cones += write_netlist(module, ports, kept, tied, outputs)
            print("scan_shift: %s: %d of %d instances kept in the scan cones, reading %s" %
                  (module, len(kept), len(instances), " ".join(sorted(partition_inputs[module]))))

    print("scan_shift: reading %s" % arguments.netlist)
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    print("scan_shift: %s: %d instances, %d assigns" % (arguments.top, len(instances), len(assigns)))
    chains = trace(instances, assigns, partitions, arguments.order)
    report(chains, arguments.top)
    total = sum(len(flops) for flops, _, _ in chains)
    print("scan_shift: %d flops on %d chains" % (total, len(chains)))
    ports = read_ports(arguments.netlist, arguments.top)
    write_bench(arguments.bench, arguments.top, ports, chains, arguments.seed, arguments.unload)
    if arguments.pruned:
        kept, tied = prune(instances, outputs, partition_inputs)
        cones += write_netlist(arguments.top, ports, kept, tied, outputs, partition_ports)
        with open(arguments.pruned, "w") as handle:
            handle.write("\n".join(cones) + "\n")
        print("scan_shift: %s: %d of %d instances kept in the scan cones" % (arguments.top, len(kept), len(instances)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
