#!/usr/bin/env python3
# Power by cell class, unit and register group

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import verilog_netlist

# Read formats and pin directions
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "CO", "S", "rdata_out"}
INPUT_PIN = re.compile(r"^([A-E]\d*|CI|CLK|SE|SI|ENA|rclk|wclk|ren_in|wen_in|raddr_in|waddr_in|wdata_in|wmask_in)$")
CLOCK_PINS = {"CLK", "rclk", "wclk"}

# Classify cells by master and instance name
FILL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
MACRO_CELL = re.compile(r"^fakeregfile")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|macro_clock_buffer)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|remap|input|output|load_slew|split|wire|max_length|max_cap|fanout|repair)\d+$")
SPARE = re.compile(r"^spare_")

CLASSES = ["clock buffers", "clock gates", "flops", "hold buffers", "repair buffers", "logic",
           "spare cells", "macros", "fill and tap"]
LOGIC_CLASSES = ["logic", "hold buffers", "repair buffers"]


def fail(message):
    print(f"power_breakdown: ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def cell_class(name, cell):
    if FILL_CELL.match(cell):
        return "fill and tap"
    if SPARE.match(name):
        return "spare cells"
    if MACRO_CELL.match(cell):
        return "macros"
    if GATE_CELL.match(cell):
        return "clock gates"
    if FLOP_CELL.match(cell):
        return "flops"
    if CLOCK_BUFFER.match(name):
        return "clock buffers"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    return "logic"


# Map a hierarchical name onto its unit, ports folded to N
UNIT_RULES = [
    (re.compile(r"^g_port\[(\d+)\]\.u_queue\.g_entry\[\d+\]\."), "g_port[N].u_queue.g_entry[N]"),
    (re.compile(r"^g_port\[(\d+)\]\.(u_\w+)\."), None),
    (re.compile(r"^(u_\w+)\."), None),
]


def unit_of(name):
    for pattern, unit in UNIT_RULES:
        match = pattern.match(name)
        if not match:
            continue
        if unit is not None:
            return unit, int(match.group(1))
        if len(match.groups()) == 2:
            return f"g_port[N].{match.group(2)}", int(match.group(1))
        return match.group(1), None
    return "top", None


def register_group(name):
    group = re.sub(r"\$_\w+$", "", name)
    group = re.sub(r"\[\d+\]$", "", group)
    return re.sub(r"\[\d+\]", "[N]", group)


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: expected {len(COLUMNS)} fields, found {len(fields)}: {line.strip()[:80]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the power figures {fields[2:]}")
            # Internal power can be slightly negative, as the Liberty tables give it for some
            # transitions, so only switching, leakage and the total must not be.
            if any(value != value for value in values) or min(values[1:]) < 0:
                fail(f"{path}:{number}: power is not a number, or switching, leakage or total is negative")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'^set\s+"?::so::activity\((.+)\)"?\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')


# Keep set lines, and step over the trailing code that applies them
def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if depth > 0:
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = ACTIVITY_LINE.match(text)
            if match:
                try:
                    toggles, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: cannot read the activity {match.group(2)} {match.group(3)}")
                if toggles < 0 or not 0 <= duty <= 1:
                    fail(f"{path}:{number}: activity out of range: {toggles} {duty}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
                continue
            if re.match(r"^(foreach|proc|namespace|if)\b", text):
                depth = text.count("{") - text.count("}")
                if depth <= 0:
                    fail(f"{path}:{number}: cannot read {text[:80]!r}")
                continue
            fail(f"{path}:{number}: cannot read {text[:80]!r}")
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end of the file")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


class Design:
    def __init__(self, path):
        try:
            modules = verilog_netlist.read(path)
            top = verilog_netlist.top_module(modules)
        except verilog_netlist.NetlistError as error:
            fail(f"{path}: {error}")
        except OSError as error:
            fail(f"{path}: {error}")
        if len(modules) != 1:
            fail(f"{path}: expected one flat module, found {sorted(modules)}")
        self.top = top
        self.names = []
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.index = {}
        self.driver = {}
        self.sinks = {}
        self.output_ports = set()

        # Join nets that assign statements tie together
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        constants = set()
        for target, source in top.assigns:
            target_bits = verilog_netlist.expression_bits(top, target)
            source_bits = verilog_netlist.expression_bits(top, source)
            if len(target_bits) != len(source_bits):
                fail(f"{path}: assign of {len(source_bits)} bits to {len(target_bits)} bits at {target_bits[0]}")
            for target_bit, source_bit in zip(target_bits, source_bits):
                if source_bit.startswith("'"):
                    constants.add(target_bit)
                else:
                    parent[find(target_bit)] = find(source_bit)
        constants = {find(net) for net in constants}

        for name, direction in top.directions.items():
            for bit in top.bits(name):
                net = find(bit)
                if direction == "input":
                    self.driver[net] = -1
                elif direction == "output":
                    self.output_ports.add(net)
                else:
                    fail(f"{path}: {direction} port {name} is not handled")

        # Record each pin's net with its direction
        for number, instance in enumerate(top.instances):
            name = plain(instance.name)
            if name in self.index:
                fail(f"{path}: instance {name} appears twice")
            self.index[name] = number
            self.names.append(name)
            self.cells.append(instance.cell)
            inputs = []
            outputs = []
            for pin, expression in instance.pins.items():
                if expression is None:
                    continue
                if pin in OUTPUT_PINS:
                    is_output = True
                elif INPUT_PIN.match(pin):
                    is_output = False
                else:
                    fail(f"{path}: pin {pin} of cell {instance.cell} ({name}) has no known direction")
                for bit in verilog_netlist.expression_bits(top, expression):
                    if bit.startswith("'"):
                        continue
                    net = find(bit)
                    if net in constants:
                        continue
                    if is_output:
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers ({name} and another)")
                        self.driver[net] = number
                        outputs.append(net)
                    else:
                        inputs.append((pin, net))
                        self.sinks.setdefault(net, []).append((number, pin))
            self.inputs.append(inputs)
            self.outputs.append(outputs)


def megawatt(value):
    return f"{value * 1e3:.4f}"


def table(headers, rows, title=None):
    widths = [max([len(header)] + [len(str(row[column])) for row in rows]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    if not rows:
        return lines + ["None.", ""]
    lines.append(rule)
    lines.append("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            cell = str(cell)
            cells.append(cell.ljust(width) if column == 0 else cell.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--activity", required=True, help="per-pin activity (Tcl)")
    parser.add_argument("--netlist", required=True, help="flat gate netlist")
    parser.add_argument("--output", required=True, help="report to write")
    parser.add_argument("--label", default="design")
    parser.add_argument("--period", type=float, default=1.176, help="clock period in ns")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--top", type=int, default=40, help="register groups to list")
    arguments = parser.parse_args()
    started = time.time()

    for path in (arguments.instances, arguments.activity, arguments.netlist):
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the three inputs
    progress(f"reading {arguments.instances}")
    power = read_instances(arguments.instances)
    progress(f"{len(power)} instances with power")
    progress(f"reading {arguments.activity}")
    activity = read_activity(arguments.activity)
    progress(f"{len(activity)} pins and ports with activity")
    progress(f"reading {arguments.netlist}")
    design = Design(arguments.netlist)
    progress(f"{len(design.names)} instances and {len(design.driver)} driven nets in {design.top.name}")

    # Check the clock rate against the activity
    free_toggles = 2.0 / (arguments.period * 1e-9)
    if arguments.clock_port in activity:
        measured = activity[arguments.clock_port][0]
        if abs(measured - free_toggles) > 0.01 * free_toggles:
            fail(f"port {arguments.clock_port} toggles {measured:.6g}/s, not {free_toggles:.6g}/s "
                 f"of a {arguments.period} ns clock")

    # Match the power table to the netlist
    counted = 0
    found = 0
    for name, row in power.items():
        if FILL_CELL.match(row[0]):
            continue
        counted += 1
        if name in design.index:
            found += 1
            if design.cells[design.index[name]] != row[0]:
                fail(f"instance {name} is {row[0]} in the power table but {design.cells[design.index[name]]} in the netlist")
    if counted == 0 or found < 0.99 * counted:
        fail(f"only {found} of {counted} instances of the power table (fill and tap excepted) are in the netlist")
    unpowered = [name for name, cell in zip(design.names, design.cells)
                 if name not in power and not FILL_CELL.match(cell)]
    progress(f"{found} of {counted} instances matched, {len(unpowered)} netlist instances without power")

    classes = [cell_class(name, cell) for name, cell in zip(design.names, design.cells)]

    # Seed the search at register, gate and macro inputs
    progress("tracing logic to registers and macros")
    unit = [None] * len(design.names)
    votes = {}

    def vote(net, owner):
        number = design.driver.get(net)
        if number is None or number < 0 or unit[number] is not None:
            return
        if classes[number] not in LOGIC_CLASSES:
            return
        counts = votes.setdefault(number, {})
        counts[owner] = counts.get(owner, 0) + 1

    for number, name in enumerate(design.names):
        if classes[number] in ("flops", "clock gates", "macros"):
            owner = unit_of(name)[0]
            for pin, net in design.inputs[number]:
                if pin not in CLOCK_PINS:
                    vote(net, owner)

    # Walk back one level at a time, so the nearest register wins
    def walk(votes):
        levels = 0
        while votes:
            levels += 1
            reached = []
            for number, counts in votes.items():
                unit[number] = min(counts.items(), key=lambda item: (-item[1], item[0]))[0]
                reached.append(number)
            votes.clear()
            for number in reached:
                for pin, net in design.inputs[number]:
                    vote(net, unit[number])
        return levels

    depth = walk(votes)
    reached = sum(owner is not None for owner in unit)
    for net in design.output_ports:
        vote(net, "outputs")
    walk(votes)
    logic_cells = sum(kind in LOGIC_CLASSES for kind in classes)
    outputs_only = sum(owner is not None for owner in unit) - reached
    progress(f"{reached} of {logic_cells} logic and buffer cells reach a register, gate or macro "
             f"within {depth} levels, {outputs_only} more reach only outputs")

    # Sum power by class
    class_sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    totals = [0.0, 0.0, 0.0, 0.0]
    for name, (cell, internal, switching, leakage, total) in power.items():
        sums = class_sums[cell_class(name, cell)]
        sums[0] += 1
        for column, value in enumerate((internal, switching, leakage, total)):
            sums[column + 1] += value
            totals[column] += value

    # Sum flops and logic by unit
    flop_units = {}
    logic_units = {}
    port_sums = {}
    for number, name in enumerate(design.names):
        row = power.get(name)
        if row is None:
            continue
        kind = classes[number]
        if kind in ("flops", "clock gates", "macros"):
            owner, port = unit_of(name)
        elif kind in LOGIC_CLASSES:
            owner = unit[number] or "unreached"
            port = None
        else:
            continue
        if kind == "flops":
            sums = flop_units.setdefault(owner, [0, 0.0, 0.0, 0.0, 0.0])
            sums[0] += 1
            for column in range(4):
                sums[column + 1] += row[column + 1]
        elif kind in LOGIC_CLASSES:
            sums = logic_units.setdefault(owner, {"cells": 0, "leakage": 0.0, "total": 0.0, **{k: 0.0 for k in LOGIC_CLASSES}})
            sums["cells"] += 1
            sums[kind] += row[4]
            sums["leakage"] += row[3]
            sums["total"] += row[4]
        if port is not None:
            sums = port_sums.setdefault(port, {"flops": 0.0, "clock gates": 0.0, "macros": 0.0})
            sums[kind] += row[4]

    # Find the gate, if any, above each flop in the clock tree
    gate_above = {}

    def clock_source(net):
        path = []
        source = None
        while True:
            if net in gate_above:
                source = gate_above[net]
                break
            path.append(net)
            if len(path) > 1000:
                fail(f"clock path from {path[0]} runs through more than 1000 cells")
            number = design.driver.get(net)
            if number is None or number < 0:
                break
            if classes[number] == "clock gates":
                source = number
                break
            data = [input_net for pin, input_net in design.inputs[number]]
            if len(data) != 1:
                break
            net = data[0]
        for visited in path:
            gate_above[visited] = source
        return source

    # Rate the register groups from their pins' activity
    groups = {}
    gates = {}
    missing = []
    for number, name in enumerate(design.names):
        if classes[number] != "flops":
            continue
        clock = activity.get(name + ".CLK")
        value = activity.get(name + ".QN") or activity.get(name + ".Q")
        if clock is None or value is None:
            missing.append(name)
            continue
        row = power.get(name)
        if row is None:
            continue
        clock_net = [net for pin, net in design.inputs[number] if pin == "CLK"]
        gate = clock_source(clock_net[0]) if clock_net else None
        clock_rate = clock[0] / free_toggles
        value_rate = 2.0 * value[0] / free_toggles
        saving = row[1] * (1.0 - min(1.0, value_rate / clock_rate)) if clock_rate > 0 else 0.0
        group = groups.setdefault(register_group(name), {"count": 0, "total": 0.0, "internal": 0.0, "clock": 0.0,
                                                         "value": 0.0, "saving": 0.0, "gated": 0})
        group["count"] += 1
        group["total"] += row[4]
        group["internal"] += row[1]
        group["clock"] += clock_rate
        group["value"] += value_rate
        group["saving"] += saving
        group["gated"] += gate is not None
        if gate is not None:
            gates.setdefault(gate, []).append(name)
    if missing:
        fail(f"{len(missing)} flops have no clock or output activity, for example {missing[0]}")

    # Sum the clock tree below each gate
    def gated_buffers(number):
        seen = set()
        pending = list(design.outputs[number])
        buffers = 0.0
        while pending:
            net = pending.pop()
            for sink, pin in design.sinks.get(net, []):
                if sink in seen or classes[sink] not in ("clock buffers", "repair buffers"):
                    continue
                seen.add(sink)
                buffers += power.get(design.names[sink], (None, 0, 0, 0, 0.0))[4]
                pending.extend(design.outputs[sink])
        return buffers

    gate_rows = []
    clock_gates = [number for number, kind in enumerate(classes) if kind == "clock gates"]
    for number in sorted(clock_gates, key=lambda number: natural(design.names[number])):
        name = design.names[number]
        clock = activity.get(name + ".CLK")
        gated = activity.get(name + ".GCLK")
        enable = activity.get(name + ".ENA")
        if clock is None or gated is None or enable is None:
            fail(f"clock gate {name} has no activity on CLK, GCLK or ENA")
        row = power.get(name, (None, 0, 0, 0, 0.0))
        gate_rows.append([name, len(gates.get(number, [])), f"{gated[0] / free_toggles:.4f}",
                          f"{gated[0] / clock[0]:.4f}" if clock[0] > 0 else "-", f"{enable[1]:.4f}",
                          f"{row[4] * 1e6:.2f}", f"{gated_buffers(number) * 1e6:.2f}"])

    # Write the report
    lines = [f"Power of {arguments.label}", "=" * len(f"Power of {arguments.label}"), ""]
    lines += [f"Power table {arguments.instances}, activity {arguments.activity}, netlist {arguments.netlist}.",
              f"Clock {arguments.period} ns, so a free clock pin toggles {free_toggles:.6g} times a second.",
              f"{found} of {counted} instances of the table are in the netlist (fill and tap excepted), "
              f"and {len(unpowered)} netlist instances have no power row.", ""]
    lines += table(["total", "internal mW", "switching mW", "leakage mW", "total mW"],
                   [["all instances", *[megawatt(value) for value in totals]]], "Totals")
    lines += table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
                   [[name, sums[0], *[megawatt(value) for value in sums[1:]],
                     f"{100 * sums[4] / totals[3]:.1f} %" if totals[3] else "-"]
                    for name, sums in class_sums.items()], "By cell class")
    lines += table(["unit", "flops", "internal mW", "switching mW", "leakage mW", "total mW"],
                   [[name, sums[0], *[megawatt(value) for value in sums[1:]]]
                    for name, sums in sorted(flop_units.items(), key=lambda item: -item[1][4])], "Flops by unit")
    lines += ["Logic, hold and repair buffers go to the unit of the nearest register, gate or macro input that",
              "their outputs reach. Cells that reach only output ports go to outputs.", ""]
    lines += table(["unit", "cells", "logic mW", "hold mW", "repair mW", "leakage mW", "total mW"],
                   [[name, sums["cells"], megawatt(sums["logic"]), megawatt(sums["hold buffers"]),
                     megawatt(sums["repair buffers"]), megawatt(sums["leakage"]), megawatt(sums["total"])]
                    for name, sums in sorted(logic_units.items(), key=lambda item: -item[1]["total"])],
                   "Logic by unit")
    lines += table(["port", "flops mW", "clock gates mW", "macros mW"],
                   [[f"g_port[{port}]", megawatt(sums["flops"]), megawatt(sums["clock gates"]), megawatt(sums["macros"])]
                    for port, sums in sorted(port_sums.items())], "Registers and macros by port")
    lines += ["Clock edges and value changes are counted per clock cycle, so a free clock pin has 1.0 edge",
              "per cycle and a flop whose output changes every cycle has 1.0 change per cycle. The saving",
              "is the flop internal power times one less the ratio of changes to edges, an estimate.", ""]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["saving"])
    lines += table(["register group", "flops", "gated", "total mW", "edges/cycle", "changes/cycle", "ratio",
                    "saving mW"],
                   [[name, group["count"], group["gated"], megawatt(group["total"]),
                     f"{group['clock'] / group['count']:.4f}", f"{group['value'] / group['count']:.4f}",
                     f"{group['value'] / group['clock']:.4f}" if group["clock"] > 0 else "-",
                     megawatt(group["saving"])]
                    for name, group in ranked[:arguments.top]],
                   f"Register groups, top {min(arguments.top, len(ranked))} of {len(ranked)} by saving")
    lines += [f"All {len(ranked)} groups: {sum(g['count'] for g in groups.values())} flops, "
              f"{megawatt(sum(g['saving'] for g in groups.values()))} mW of estimated saving.", ""]
    lines += table(["clock gate", "flops", "edges/cycle", "enable rate", "ENA duty", "gate uW", "tree below uW"],
                   gate_rows, "Clock gates")
    report = "\n".join(lines)
    with open(arguments.output, "w") as handle:
        handle.write(report)
    print(report)
    progress(f"wrote {arguments.output} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
