#!/usr/bin/env python3
# SLVT share of the netlist

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check
import verilog_netlist

FLAVOUR = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


# Count leaf cells through the hierarchy, once for each instance of a module
def count_cells(modules, module, counts, path):
    if module.name in path:
        raise verilog_netlist.NetlistError(f"module {module.name} instantiates itself")
    for instance in module.instances:
        if instance.cell in modules:
            count_cells(modules, modules[instance.cell], counts, path + [module.name])
        else:
            counts[instance.cell] += 1


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--limit-pct", type=float, default=25.0)
    arguments = parser.parse_args()

    # Read the netlist
    if not os.path.isfile(arguments.netlist):
        check.error(f"netlist {arguments.netlist} not found")
    check.say(f"reading {arguments.netlist}")
    try:
        modules = verilog_netlist.read(arguments.netlist)
        top = verilog_netlist.top_module(modules, arguments.top)
        counts = Counter()
        count_cells(modules, top, counts, [])
    except verilog_netlist.NetlistError as problem:
        check.error(f"{arguments.netlist}: {problem}")
    check.say(f"top module {top.name}, {len(modules)} modules, {sum(counts.values())} leaf instances")

    # Sort cells by flavour
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unknown = []
    for cell, number in counts.items():
        match = FLAVOUR.match(cell)
        if cell in arguments.macro:
            macros[cell] += number
        elif match and PHYSICAL.match(match["base"]):
            physical[match["base"]] += number
        elif match:
            flavours[match["flavour"]] += number
        else:
            unknown.append(cell)
    if unknown:
        check.error(f"cells of no known flavour and not listed as macros: {', '.join(sorted(unknown))}")

    # Report the shares
    check.say(f"left out: {sum(physical.values())} tap, fill and decap cells, "
              f"{sum(macros.values())} macros ({', '.join(f'{m} x{n}' for m, n in sorted(macros.items())) or 'none'})")
    total = sum(flavours.values())
    if total == 0:
        check.error("no standard cell to count")
    for flavour in ("SL", "L", "R", "SRAM"):
        check.say(f"{FLAVOUR_NAMES[flavour]:5s} {flavours[flavour]:8d} cells  {100.0 * flavours[flavour] / total:6.2f}%")
    share = 100.0 * flavours["SL"] / total
    check.say(f"FIGURE slvt_share_pct {share:.2f} ({flavours['SL']} of {total} cells)")
    if share > arguments.limit_pct:
        check.failed(f"SLVT share {share:.2f}% is over the limit of {arguments.limit_pct:g}%")
    check.passed(f"SLVT share {share:.2f}% is within the limit of {arguments.limit_pct:g}%")


if __name__ == "__main__":
    Check("slvt_share").run(main)
