# Spare cell groups of a layout

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check
from layout_files import read_layout

GROUP = re.compile(r"^spare_(?P<row>\d+)_(?P<column>\d+)_(?P<kind>\w+)$")
FUNCTION = re.compile(r"^(?P<function>[A-Z0-9]+?)x[0-9p]+_ASAP7_75t_(?P<flavour>[A-Z]+)$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_\w+$")

# The gates of each group, by function, as the specification lists them
GATES = Counter({"NAND2": 2, "NOR2": 2, "INV": 2, "BUF": 1, "AOI22": 1, "AO22": 1, "XOR2": 1})


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--west-columns", type=int, required=True)
    parser.add_argument("--east-columns", type=int, required=True)
    parser.add_argument("--max-pitch", type=float, required=True, help="largest distance between groups, um")
    parser.add_argument("--halo", type=float, required=True, help="macro halo across the column, um")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest distance of a group from its point, um")
    parser.add_argument("--flops", type=int, default=0, help="spare flops in each group")
    parser.add_argument("--used", help="spares that a metal-only change has made logic: instance, spare, cell, function")
    arguments = parser.parse_args()

    # Read the spares that carry logic, by their names in the layout
    used = {}
    if arguments.used:
        if not os.path.isfile(arguments.used):
            check.error(f"list of used spares {arguments.used} not found")
        with open(arguments.used) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or not GROUP.match(fields[1]):
                    check.error(f"{arguments.used}:{number}: cannot read {line.strip()!r}")
                used[fields[0]] = {"spare": fields[1], "cell": fields[2], "function": fields[3]}
        check.say(f"{len(used)} spares listed as used in {arguments.used}")

    # Read the layout
    database, block = read_layout(check, arguments.lef, arguments.def_file)
    units = block.getDefUnits()
    core = block.getCoreArea()

    # Find the macro column, which splits the core into the west region and the east strip
    macros = [instance.getBBox() for instance in block.getInsts() if instance.getMaster().getType() == "BLOCK"]
    if not macros:
        check.error("the layout has no macros, so the spare grid is unknown")
    halo = arguments.halo * units
    column_west = min(box.xMin() for box in macros) - halo
    column_east = max(box.xMax() for box in macros) + halo

    # Lay the expected grid
    row_pitch = core.dy() / arguments.rows
    west_pitch = (column_west - core.xMin()) / arguments.west_columns
    east_pitch = (core.xMax() - column_east) / arguments.east_columns
    columns = [core.xMin() + (index + 0.5) * west_pitch for index in range(arguments.west_columns)]
    columns += [column_east + (index + 0.5) * east_pitch for index in range(arguments.east_columns)]
    points = {(row, column): (x, core.yMin() + (row + 0.5) * row_pitch)
              for row in range(arguments.rows) for column, x in enumerate(columns)}
    check.say(f"grid of {len(points)} points, pitch {row_pitch / units:.2f} um in rows, "
              f"{west_pitch / units:.2f} um west and {east_pitch / units:.2f} um east of the macros")
    problems = []
    for name, pitch in (("row", row_pitch), ("west column", west_pitch), ("east column", east_pitch)):
        if pitch > arguments.max_pitch * units:
            problems.append(f"{name} pitch {pitch / units:.2f} um is over {arguments.max_pitch:g} um")

    # Sort the spare instances into their groups
    groups = {}
    spares = []
    for instance in block.getInsts():
        name = instance.getName()
        if name in used:
            name = used[name]["spare"]
        elif not name.startswith("spare_"):
            continue
        spares.append(instance)
        match = GROUP.match(name)
        if match is None:
            problems.append(f"{name} is named by no grid point")
            continue
        groups.setdefault((int(match["row"]), int(match["column"])), []).append(instance)
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in spares) / units / units
    check.say(f"{len(spares)} spare cells in {len(groups)} groups, {area:.1f} um2")

    # Check each grid point's group: its gates, ties, place and status
    for key in sorted(set(groups) - set(points)):
        problems.append(f"group spare_{key[0]}_{key[1]} lies off the grid")
    for key, (x, y) in sorted(points.items()):
        label = f"group spare_{key[0]}_{key[1]}"
        members = groups.get(key, [])
        if not members:
            problems.append(f"{label} is missing")
            continue
        gates = Counter()
        flops = 0
        for instance in members:
            master = instance.getMaster().getName()
            if TIE.match(master):
                continue
            match = FUNCTION.match(master)
            if match is None:
                problems.append(f"{instance.getName()} is a {master}, which is no kit gate")
                continue
            if match["flavour"] != "R":
                problems.append(f"{instance.getName()} is a {master}, not of the RVT flavour")
            if instance.getMaster().isSequential():
                flops += 1
            else:
                gates[match["function"]] += 1
        if gates != GATES:
            problems.append(f"{label} holds {dict(gates)}, not {dict(GATES)}")
        if flops != arguments.flops:
            problems.append(f"{label} holds {flops} flops, not {arguments.flops}")
        boxes = [instance.getBBox() for instance in members]
        centre_x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2
        centre_y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2
        distance = max(abs(centre_x - x), abs(centre_y - y)) / units
        if distance > arguments.tolerance:
            problems.append(f"{label} lies {distance:.2f} um from its grid point")
        for instance in members:
            if instance.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{instance.getName()} is {instance.getPlacementStatus()}, not fixed")

    # Check that every input is tied, every output open, and no spare on a chain
    clock = block.findBTerm("clk")
    clock_nets = set()
    if clock is not None and clock.getNet() is not None:
        clock_nets.add(clock.getNet().getName())
    names = {instance.getName() for instance in spares}
    for name in sorted(set(used) - names):
        problems.append(f"{name} is listed as used but is no spare of the layout")
    for instance in spares:
        master = instance.getMaster().getName()
        if instance.getName() in used:
            problems += used_problems(instance, used[instance.getName()], clock_nets)
            continue
        for pin in instance.getITerms():
            if pin.getSigType() in ("POWER", "GROUND"):
                continue
            net = pin.getNet()
            where = f"{instance.getName()}/{pin.getMTerm().getName()}"
            if pin.isOutputSignal():
                if TIE.match(master):
                    continue
                if net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                    problems.append(f"{where} drives net {net.getName()}, not left open")
            elif pin.getMTerm().getName() == "CLK":
                if net is None:
                    problems.append(f"{where} is open, not on the clock")
                elif not on_clock_tree(net, clock_nets):
                    problems.append(f"{where} is on net {net.getName()}, not on the clock tree")
            else:
                if net is None:
                    problems.append(f"{where} is open, not tied")
                    continue
                drivers = [p for p in net.getITerms() if p.isOutputSignal()]
                if len(drivers) != 1 or not TIE.match(drivers[0].getInst().getMaster().getName()) \
                        or net.getBTerms():
                    problems.append(f"{where} is on net {net.getName()}, which no tie cell alone drives")

    for problem in problems[:20]:
        check.say(f"problem: {problem}")
    if problems:
        check.failed(f"{len(problems)} problems in the spare cells")
    if used:
        ties = sum(bool(TIE.match(instance.getMaster().getName())) for instance in spares)
        check.passed(f"{len(points)} spare groups at their grid points; {len(used)} spares carry logic, "
                     f"the other {len(spares) - len(used) - ties} have their inputs on the {ties} tie cells "
                     f"and their outputs open")
    check.passed(f"{len(points)} spare groups at their grid points, inputs tied, outputs open, none on a chain")


# The clock port's net before the tree is built, a tree buffer's after
def on_clock_tree(net, clock_nets):
    if net.getName() in clock_nets:
        return True
    drivers = [p.getInst().getMaster().getName() for p in net.getITerms() if p.isOutputSignal()]
    return bool(drivers) and all(name.startswith(("BUF", "CKINV", "INV")) for name in drivers)


# A used spare: its cell as listed, every input on logic, its output read
def used_problems(instance, entry, clock_nets):
    problems = []
    name = instance.getName()
    master = instance.getMaster().getName()
    if master != entry["cell"]:
        problems.append(f"{name} is a {master}, not the {entry['cell']} that the list gives")
    for pin in instance.getITerms():
        if pin.getSigType() in ("POWER", "GROUND"):
            continue
        net = pin.getNet()
        where = f"{name}/{pin.getMTerm().getName()}"
        if pin.isOutputSignal():
            if net is None or (len(net.getITerms()) < 2 and not net.getBTerms()):
                problems.append(f"{where} is used for {entry['function']} but drives nothing")
        elif pin.getMTerm().getName() == "CLK":
            if net is None or not on_clock_tree(net, clock_nets):
                problems.append(f"{where} is not on the clock tree")
        elif net is None:
            problems.append(f"{where} is used for {entry['function']} but its input is open")
        else:
            drivers = [p for p in net.getITerms() if p.isOutputSignal()]
            if any(TIE.match(p.getInst().getMaster().getName()) for p in drivers) or \
                    (not drivers and not net.getBTerms()):
                problems.append(f"{where} is used for {entry['function']} but is still on tie net {net.getName()}")
    return problems


if __name__ == "__main__":
    Check("spare_cells").run(main)
