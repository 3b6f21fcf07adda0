#!/usr/bin/env python3
# Fan-in cones of a patch, from a netlist mapped onto the spare cells

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import verilog_netlist

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_\w+$")
TIE = {"TIELOx1_ASAP7_75t_R": ("L", "0"), "TIEHIx1_ASAP7_75t_R": ("H", "1")}


def fail(message):
    print(f"cones: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, nargs="+", help="patterns of the new registers")
    parser.add_argument("--kept", required=True, nargs="+", help="kept nets that the patch drives into old logic")
    parser.add_argument("--gates", required=True, nargs="+", help="cells that a cone may hold")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the netlist and index every bit's driver
    print(f"cones: reading {arguments.netlist}")
    try:
        modules = verilog_netlist.read(arguments.netlist)
        top = verilog_netlist.top_module(modules)
    except verilog_netlist.NetlistError as problem:
        fail(f"{arguments.netlist}: {problem}")
    if top.assigns:
        fail(f"{len(top.assigns)} assign statements; the netlist must join bits through cells alone")
    drivers = {}
    for instance in top.instances:
        for pin, expression in instance.pins.items():
            if pin not in ("Y", "QN", "L", "H", "GCLK"):
                continue
            for bit in verilog_netlist.expression_bits(top, expression):
                drivers[bit] = (instance, pin)
    inputs = {bit for name, direction in top.directions.items() if direction == "input" for bit in top.bits(name)}

    # Find the new registers and the kept nets
    registers = [instance for instance in top.instances
                 if any(fnmatch.fnmatchcase(plain(instance.name), pattern) for pattern in arguments.registers)]
    if len(registers) != len(arguments.registers):
        fail(f"{len(registers)} registers match {arguments.registers}")
    register_names = {instance.name for instance in registers}
    starts = []
    for instance in registers:
        if not SEQUENTIAL.match(instance.cell) or "D" not in instance.pins:
            fail(f"{plain(instance.name)} is a {instance.cell}, not a flop with a D pin")
        starts.append(verilog_netlist.expression_bits(top, instance.pins["D"])[-1])
    for name in arguments.kept:
        bit = "\\" + name if "\\" + name in top.directions or ("\\" + name) in drivers else name
        if bit not in drivers:
            fail(f"kept net {name} has no driver")
        starts.append(bit)

    # Walk back from each start to flops, ports and ties
    gates = {}
    leaves = {}
    stack = list(starts)
    while stack:
        bit = stack.pop()
        if bit in leaves or bit in gates:
            continue
        if bit in inputs:
            leaves[bit] = ("port", plain(bit))
            continue
        if bit not in drivers:
            fail(f"net {plain(bit)} has no driver")
        instance, pin = drivers[bit]
        if instance.cell in TIE:
            leaves[bit] = ("constant", TIE[instance.cell][1])
        elif SEQUENTIAL.match(instance.cell):
            leaves[bit] = ("register", plain(instance.name), pin)
        elif instance.cell in arguments.gates:
            gates[bit] = instance
            for input_pin, expression in sorted(instance.pins.items()):
                if input_pin != pin:
                    stack.append(verilog_netlist.expression_bits(top, expression)[-1])
        else:
            fail(f"net {plain(bit)} is driven by {plain(instance.name)}, a {instance.cell}, "
                 f"which no spare cell stands for")

    # Drop buffers and inverter pairs, which carry no function, then every
    # gate that no start reads any more
    def source(bit):
        gate = gates.get(bit)
        if gate is None:
            return bit
        if gate.cell.startswith("BUF"):
            return source(input_bits(gate)[0])
        if gate.cell.startswith("INV"):
            inner = gates.get(source(input_bits(gate)[0]))
            if inner is not None and inner.cell.startswith("INV"):
                return source(input_bits(inner)[0])
        return bit

    def input_bits(gate):
        return [verilog_netlist.expression_bits(top, expression)[-1]
                for pin, expression in sorted(gate.pins.items()) if pin != "Y"]

    connections = {}
    starts = [source(bit) for bit in starts]
    kept_gates = {}
    stack = list(starts)
    while stack:
        bit = stack.pop()
        if bit in kept_gates or bit not in gates:
            continue
        gate = gates[bit]
        kept_gates[bit] = gate
        connections[bit] = {}
        for pin, expression in sorted(gate.pins.items()):
            pin_bit = verilog_netlist.expression_bits(top, expression)[-1]
            if pin != "Y":
                pin_bit = source(pin_bit)
                stack.append(pin_bit)
            connections[bit][pin] = pin_bit
    dropped = len(gates) - len(kept_gates)
    gates = kept_gates
    used = {bit for pins in connections.values() for bit in pins.values()} | set(starts)
    leaves = {bit: leaf for bit, leaf in leaves.items() if bit in used}
    print(f"cones: {dropped} buffers and inverters of pairs left out")

    # Write the cones: registers, kept nets, gates, leaves
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {arguments.netlist}; do not edit\n")
        for instance, start in zip(registers, starts):
            handle.write(f"register\t{plain(instance.name)}\t{instance.cell}\t{plain(start)}\n")
        for name, start in zip(arguments.kept, starts[len(registers):]):
            handle.write(f"kept\t{name}\t{plain(start)}\n")
        for bit, instance in sorted(gates.items(), key=lambda item: plain(item[1].name)):
            pins = [f"{pin}={plain(pin_bit)}" for pin, pin_bit in sorted(connections[bit].items())]
            handle.write(f"gate\t{plain(instance.name)}\t{instance.cell}\t" + "\t".join(pins) + "\n")
        for bit, leaf in sorted(leaves.items()):
            if leaf[0] == "register" and "\\" + leaf[1] not in register_names and leaf[1] not in register_names:
                kind = "register"
            elif leaf[0] == "register":
                kind = "new_register"
            else:
                kind = leaf[0]
            handle.write(f"leaf\t{plain(bit)}\t{kind}\t" + "\t".join(leaf[1:]) + "\n")

    kinds = {}
    for instance in gates.values():
        kinds[instance.cell] = kinds.get(instance.cell, 0) + 1
    print(f"cones: {len(registers)} registers, {len(arguments.kept)} kept nets, {len(gates)} gates, "
          f"{len(leaves)} leaves")
    for cell, count in sorted(kinds.items()):
        print(f"cones: {count} x {cell}")
    print(f"cones: written to {arguments.output}")


if __name__ == "__main__":
    main()
