# Floorplan utilization with flops at their scan area

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check
from layout_files import read_layout

FLOP = re.compile(r"^DFF(?P<edge>[HL])QN?x(?P<drive>\d+)_(?P<flavour>ASAP7_75t_\w+)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
UNSCANNABLE = re.compile(r"^(ASYNC_)?DFF")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")


def area(master):
    return master.getWidth() * master.getHeight()


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, which get no port buffer")
    parser.add_argument("--port-buffer", required=True, help="buffer cell that the flow puts on each port")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    arguments = parser.parse_args()

    # Read the floorplan
    database, block = read_layout(check, arguments.lef, arguments.def_file)
    core = block.getCoreArea()
    if core.dx() == 0 or core.dy() == 0:
        check.error("the DEF has no rows, so the core is unknown")
    units = block.getDefUnits()
    core_area = core.dx() * core.dy()
    masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}

    # Add up the instances by kind
    totals = Counter()
    numbers = Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        flop = FLOP.match(name)
        if master.getType() == "BLOCK":
            kind, size = "macros", area(master)
        elif TAP.match(name):
            kind, size = "taps", area(master)
        elif FILL.match(name):
            kind, size = "fill and decap (left out)", 0
        elif SCAN_FLOP.match(name):
            kind, size = "scan flops", area(master)
        elif flop:
            twin = f"SDF{flop['edge']}x{flop['drive']}_{flop['flavour']}"
            if twin not in masters:
                check.error(f"no scan twin {twin} of {name} in the LEFs read")
            kind, size = "flops at scan area", area(masters[twin])
        elif UNSCANNABLE.match(name):
            check.error(f"{instance.getName()} is a {name}, which has no scan twin")
        else:
            kind, size = "other cells", area(master)
        totals[kind] += size
        numbers[kind] += 1
    if numbers["taps"] == 0:
        check.error("the floorplan has no tap cells yet, so its utilization would read low")

    # Count port buffers, planned where the flow has not put them in yet
    buffer_master = masters.get(arguments.port_buffer)
    if buffer_master is None:
        check.error(f"port buffer {arguments.port_buffer} not in the LEFs read")
    present = 0
    planned = 0
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND") or terminal.getName() in arguments.clock:
            continue
        net = terminal.getNet()
        loads = [] if net is None else [iterm.getInst().getMaster().getName() for iterm in net.getITerms()]
        if any(name.startswith("BUF") for name in loads):
            present += 1
        else:
            planned += 1
    totals["planned port buffers"] = planned * area(buffer_master)
    numbers["planned port buffers"] = planned
    check.say(f"{present} ports already buffered, {planned} port buffers of {arguments.port_buffer} added")

    # Report the figure
    for kind in sorted(numbers):
        check.say(f"{kind:28s} {numbers[kind]:8d}  {totals[kind] / units / units:12.3f} um2")
    check.say(f"core {core.dx() / units:.3f} x {core.dy() / units:.3f} um = {core_area / units / units:.3f} um2")
    utilization = 100.0 * sum(totals.values()) / core_area
    check.say(f"FIGURE floorplan_utilization_pct {utilization:.2f}")
    if abs(utilization - arguments.target_pct) > arguments.tolerance_pct:
        check.failed(f"utilization {utilization:.2f}% is more than {arguments.tolerance_pct:g} points "
                     f"from the target of {arguments.target_pct:g}%")
    check.passed(f"utilization {utilization:.2f}% is within {arguments.tolerance_pct:g} points "
                 f"of the target of {arguments.target_pct:g}%")


if __name__ == "__main__":
    Check("utilization").run(main)
