#!/usr/bin/env python3
# Scan chain tracer for the shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check
import verilog_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(ASYNC_)?DFF\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")


# Net bits joined by assign statements
class Nodes:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def single_bit(module, instance, pin):
    expression = instance.pins.get(pin)
    if expression is None:
        return None
    bits = verilog_netlist.expression_bits(module, expression)
    return bits[-1]


def port_bits(check, module, name):
    if module.directions.get(name) is None:
        check.error(f"no port {name} on module {module.name}")
    msb, lsb = module.ranges.get(name, (0, 0))
    if lsb != 0 or msb < lsb:
        check.error(f"port {name} must count from bit 0 upwards")
    return module.bits(name)[::-1]


class Design:
    def __init__(self, module):
        self.nodes = Nodes()
        for target, source in module.assigns:
            targets = verilog_netlist.expression_bits(module, target)
            sources = verilog_netlist.expression_bits(module, source)
            for target_bit, source_bit in zip(reversed(targets), reversed(sources)):
                self.nodes.join(target_bit, source_bit)
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                inputs, output = ("SI", "SE"), "QN"
            elif REPEATER.match(instance.cell):
                inputs, output = ("A",), "Y"
            else:
                continue
            for pin in inputs:
                bit = single_bit(module, instance, pin)
                if bit is not None:
                    self.loads.setdefault(self.nodes.find(bit), []).append((instance, pin))
            bit = single_bit(module, instance, output)
            if bit is not None:
                self.outputs[instance.name] = self.nodes.find(bit)

    def node(self, bit):
        return self.nodes.find(bit)

    # Follow a node through buffers and inverters to the pins named in wanted
    def reach(self, start, wanted, ports):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            node, inversions = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in ports:
                found.append(("port", ports[node], inversions))
            for instance, pin in self.loads.get(node, []):
                if pin == "A":
                    output = self.outputs.get(instance.name)
                    if output is not None:
                        stack.append((output, inversions + bool(INVERTER.match(instance.cell))))
                elif pin == wanted:
                    found.append(("flop", instance, inversions))
        return found


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains-include", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--instance-include", required=True, help="SystemVerilog include with the design instance")
    parser.add_argument("--used", help="spares that a metal-only change has made logic, first column of each line")
    arguments = parser.parse_args()

    # Read the spares that carry logic, which count as members of the chains
    used = set()
    if arguments.used:
        if not os.path.isfile(arguments.used):
            check.error(f"list of used spares {arguments.used} not found")
        with open(arguments.used) as handle:
            used = {line.split("\t")[0] for line in handle if line.strip() and not line.startswith("#")}

    # Read the netlist
    if not os.path.isfile(arguments.netlist):
        check.error(f"netlist {arguments.netlist} not found")
    check.say(f"reading {arguments.netlist}")
    try:
        modules = verilog_netlist.read(arguments.netlist)
        top = verilog_netlist.top_module(modules, arguments.top)
        nested = [instance.name for instance in top.instances if instance.cell in modules]
        if nested:
            check.error(f"the netlist is hierarchical ({nested[0]} and {len(nested) - 1} more); trace a flat one")
        design = Design(top)
    except verilog_netlist.NetlistError as problem:
        check.error(f"{arguments.netlist}: {problem}")
    for port in (arguments.clock, arguments.scan_enable):
        if top.directions.get(port) != "input":
            check.error(f"no input port {port} on module {top.name}")
    inputs = port_bits(check, top, arguments.scan_in)
    outputs = port_bits(check, top, arguments.scan_out)
    if len(inputs) != len(outputs):
        check.error(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
    # Leave the free spare cells out, which belong to no chain
    logic = [instance for instance in top.instances
             if not instance.name.startswith("spare_") or instance.name.lstrip("\\") in used]
    spares = len(top.instances) - len(logic)
    if used:
        found = sum(instance.name.lstrip("\\") in used for instance in logic)
        if found != len(used):
            check.error(f"{len(used) - found} of the {len(used)} used spares are not in the netlist")
        check.say(f"{len(used)} used spares count as logic")
    scan_flops = [instance for instance in logic if SCAN_FLOP.match(instance.cell)]
    plain_flops = [instance for instance in logic if PLAIN_FLOP.match(instance.cell)]
    check.say(f"top module {top.name}: {len(top.instances)} instances, {spares} of them spare cells, "
              f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, {len(inputs)} chains")

    # Trace each chain from its scan input
    problems = []
    chained = set()
    lengths = []
    parities = []
    output_ports = {design.node(bit): index for index, bit in enumerate(outputs)}
    for index, bit in enumerate(inputs):
        node = design.node(bit)
        flops = 0
        inversions = 0
        while True:
            found = design.reach(node, "SI", output_ports)
            if len(found) != 1:
                where = f"after flop {flops}" if flops else "at its scan input"
                targets = ", ".join(f"{kind} {target if kind == 'port' else target.name}" for kind, target, _ in found[:4])
                problems.append(f"chain {index} {'ends' if not found else 'branches'} {where}"
                                f"{': ' + targets if targets else ''}")
                break
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if target != index:
                    problems.append(f"chain {index} ends on {arguments.scan_out}[{target}]")
                break
            if target.name in chained:
                problems.append(f"chain {index} reaches {target.name} a second time")
                break
            chained.add(target.name)
            flops += 1
            inversions += 1
            node = design.outputs.get(target.name)
            if node is None:
                problems.append(f"chain {index}: {target.name} has no QN connection")
                break
        if flops == 0:
            problems.append(f"chain {index} holds no flop")
        lengths.append(flops)
        parities.append(inversions % 2)
        check.say(f"chain {index}: {flops} flops, {inversions} inversions, "
                  f"{'inverts' if inversions % 2 else 'keeps its polarity'}")

    # Check that every scan flop shifts under the scan enable
    enabled = {instance.name for _, instance, inversions in design.reach(design.node(arguments.scan_enable), "SE", {})
               if inversions % 2 == 0}
    loose = [instance.name for instance in scan_flops if instance.name not in chained]
    unenabled = [instance.name for instance in scan_flops if instance.name not in enabled]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    if unenabled:
        problems.append(f"{len(unenabled)} scan flops whose SE is not {arguments.scan_enable}, such as {unenabled[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0].name} ({plain_flops[0].cell})")
    check.say(f"FIGURE scan_chain_lengths {' '.join(str(length) for length in lengths)}")
    if problems:
        check.failed("; ".join(problems))

    # Write the chain table and the instance for the testbench
    with open(arguments.chains_include, "w") as handle:
        handle.write(f"// Chain table of {arguments.netlist}, written by scan_chains.py\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, parities))}}};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    connections = []
    for port in top.port_order:
        if port == arguments.clock:
            connections.append(f".{port}(clk)")
        elif port == arguments.scan_enable:
            connections.append(f".{port}(scan_en)")
        elif port == arguments.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == arguments.scan_out:
            connections.append(f".{port}(scan_out)")
        elif top.directions.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(arguments.instance_include, "w") as handle:
        handle.write(f"// Instance of {top.name} from {arguments.netlist}, written by scan_chains.py\n")
        handle.write(f"{top.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
    check.passed(f"{len(lengths)} chains traced, {sum(lengths)} scan flops, tables in {arguments.chains_include}")


if __name__ == "__main__":
    Check("scan_chains").run(main)
