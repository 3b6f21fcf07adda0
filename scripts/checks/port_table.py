#!/usr/bin/env python3
# Port table of the interface document against the netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check

HEADING_RULE = re.compile(r"^([-=~^\"])\1+$")
DIRECTIONS = {"in": "input", "out": "output", "inout": "inout"}


def table_ports(check, path):
    """Ports of the first list table under the heading Ports: (name, direction, width) in table order."""
    with open(path) as document:
        lines = document.read().splitlines()
    rows = []
    section = ""
    in_table = False
    for previous, line in zip([""] + lines, lines):
        if HEADING_RULE.match(line):
            section = previous.strip()
        elif section == "Ports" and line.startswith(".. list-table::"):
            in_table = True
        elif in_table and re.match(r"^\s+\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif in_table and rows and re.match(r"^\s+- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif in_table and re.match(r"^\S", line):
            break
    if not rows or rows[0][0] != "Port":
        check.failed(f"{path} has no port table under the heading Ports")

    ports = []
    for row in rows[1:]:
        if len(row) < 3:
            check.failed(f"{path}: the row {row[0]!r} has fewer than three cells")
        names = re.findall(r"``([A-Za-z_]\w*)``", row[0])
        directions = [part.strip() for part in row[1].split(",")]
        widths = [part.strip() for part in row[2].split(",")]
        if not names:
            check.failed(f"{path}: no port name in the row {row[0]!r}")
        for index, name in enumerate(names):
            direction = directions[index if len(directions) > 1 else 0]
            width = widths[index if len(widths) > 1 else 0]
            match = re.fullmatch(r"(?:(\d+) x )?(\d+)", width)
            if direction not in DIRECTIONS or not match:
                check.failed(f"{path}: {name} has direction {direction!r} and width {width!r}")
            ports.append((name, DIRECTIONS[direction], int(match.group(1) or 1) * int(match.group(2))))
    return ports


def netlist_ports(check, path, top):
    """Ports of the top module of a netlist: {name: (direction, bits, or None for a scalar)}."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        check.failed(f"{path} has no module {top}")
    header = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]*);",
                                                 match.group(2), re.M):
        bits = None
        if low_high:
            first, last = (int(bound) for bound in low_high[1:-1].split(":"))
            bits = list(range(min(first, last), max(first, last) + 1))
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    if sorted(header) != sorted(ports):
        check.failed(f"{path}: the header of {top} and its port declarations differ")
    return ports


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="reStructuredText document with the port table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--order", help="file to write the pins to, one a line, in table order")
    arguments = parser.parse_args()
    for path in (arguments.table, arguments.netlist):
        if not os.path.isfile(path):
            check.error(f"{path} not found")

    # Compare the table with the netlist
    check.say(f"reading the port table of {arguments.table}")
    table = table_ports(check, arguments.table)
    check.say(f"reading the ports of {arguments.top} in {arguments.netlist}")
    design = netlist_ports(check, arguments.netlist, arguments.top)
    problems = []
    listed = [name for name, _, _ in table]
    for name, direction, width in table:
        if name not in design:
            problems.append(f"the table lists {name}, which the design lacks")
            continue
        design_direction, bits = design[name]
        if design_direction != direction:
            problems.append(f"{name} is an {design_direction} in the design, an {direction} in the table")
        if len(bits or [name]) != width:
            problems.append(f"{name} has {len(bits or [name])} bits in the design, {width} in the table")
    for name in design:
        if name not in listed:
            problems.append(f"the design has {name}, which the table lacks")
    if len(set(listed)) != len(listed):
        problems.append("the table lists a port twice")
    if problems:
        for problem in problems:
            check.say(f"FAIL {problem}")
        check.failed(f"{len(problems)} differences between the port table and the design")

    # Write the pins in table order, each bus from bit 0 up
    pins = []
    for name, _, _ in table:
        bits = design[name][1]
        pins += [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
    if arguments.order:
        with open(arguments.order, "w") as order:
            order.write("\n".join(pins) + "\n")
    check.passed(f"{len(table)} ports of the table, {len(pins)} pins, as in the design")


if __name__ == "__main__":
    Check("port_table").run(main)
