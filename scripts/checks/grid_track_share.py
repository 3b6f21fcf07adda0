# Power-grid share of the routing tracks

# A track is taken wherever a minimum-width wire centred on it would overlap supply metal or
# come closer to it than the spacing that the layer's spacing table asks for at that metal's
# width and run length. Each blocked stretch also reaches that spacing beyond the metal's ends.
# The share is the taken track length over the total track length inside the core, so a strap
# across the core takes its tracks whole and a via stack takes only the stretch that it blocks.
# Counting a track as lost wherever it is touched would charge each rail's via stack with a
# whole track that still carries most of its wiring, so that count is printed but not judged.

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check
from layout_files import read_layout


def required_spacing(layer, width, run_length):
    width = max(width, layer.getWidth())
    if layer.hasTwoWidthsSpacingRules():
        return layer.findTwSpacing(layer.getWidth(), width, run_length)
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(width, run_length)
    return layer.getSpacing()


def supply_boxes(block, layer):
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            raise RuntimeError(f"supply net {net.getName()} has routed wiring, which this check does not read")
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() == layer:
                            boxes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                elif shape.getTechLayer() == layer:
                    boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for terminal in net.getBTerms():
            for pin in terminal.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() == layer:
                        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def measure(check, block, layer, core):
    name = layer.getName()
    direction = layer.getDirection()
    if direction not in ("HORIZONTAL", "VERTICAL"):
        check.error(f"{name} has no preferred direction")
    horizontal = direction == "HORIZONTAL"
    grid = block.findTrackGrid(layer)
    if grid is None:
        check.error(f"the DEF has no tracks on {name}")

    # Take the tracks inside the core
    if horizontal:
        coordinates, low, high = grid.getGridY(), core.yMin(), core.yMax()
        start, end = core.xMin(), core.xMax()
    else:
        coordinates, low, high = grid.getGridX(), core.xMin(), core.xMax()
        start, end = core.yMin(), core.yMax()
    tracks = sorted(c for c in coordinates if low <= c <= high)
    if not tracks:
        check.error(f"no {name} track lies inside the core")
    length = end - start

    # Mark the stretches that supply metal blocks
    boxes = supply_boxes(block, layer)
    blocked = [[] for _ in tracks]
    half_width = layer.getWidth() / 2.0
    for x_low, y_low, x_high, y_high in boxes:
        if horizontal:
            across_low, across_high, along_low, along_high = y_low, y_high, x_low, x_high
        else:
            across_low, across_high, along_low, along_high = x_low, x_high, y_low, y_high
        spacing = required_spacing(layer, min(x_high - x_low, y_high - y_low), along_high - along_low)
        reach = spacing + half_width
        first = bisect.bisect_right(tracks, across_low - reach)
        last = bisect.bisect_left(tracks, across_high + reach)
        stretch = (max(start, along_low - spacing), min(end, along_high + spacing))
        if stretch[0] >= stretch[1]:
            continue
        for index in range(first, last):
            blocked[index].append(stretch)

    # Add up the blocked length of each track
    taken_length = 0
    touched = 0
    full = 0
    for stretches in blocked:
        if not stretches:
            continue
        stretches.sort()
        covered = 0
        current_low, current_high = stretches[0]
        for stretch_low, stretch_high in stretches[1:]:
            if stretch_low > current_high:
                covered += current_high - current_low
                current_low, current_high = stretch_low, stretch_high
            else:
                current_high = max(current_high, stretch_high)
        covered += current_high - current_low
        taken_length += covered
        touched += 1
        full += covered >= length
    share = 100.0 * taken_length / (len(tracks) * length)
    units = block.getDefUnits()
    check.say(f"{name} ({direction.lower()}): {len(tracks)} tracks over {length / units:.3f} um, "
              f"{len(boxes)} supply shapes, {full} tracks taken over the full length, "
              f"{touched} touched anywhere ({100.0 * touched / len(tracks):.1f}%)")
    check.say(f"FIGURE grid_track_share_{name}_pct {share:.2f}")
    return share


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--layer", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, default=30.0)
    arguments = parser.parse_args()

    # Read the layout
    database, block = read_layout(check, arguments.lef, arguments.def_file)
    core = block.getCoreArea()
    if core.dx() == 0 or core.dy() == 0:
        check.error("the DEF has no rows, so the core is unknown")
    units = block.getDefUnits()
    check.say(f"core ({core.xMin() / units:.3f}, {core.yMin() / units:.3f}) to "
              f"({core.xMax() / units:.3f}, {core.yMax() / units:.3f}) um")

    # Measure each layer
    misses = []
    for name in arguments.layer:
        layer = database.getTech().findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            check.error(f"no routing layer {name} in the technology LEF")
        share = measure(check, block, layer, core)
        if share > arguments.limit_pct:
            misses.append(f"{name} {share:.2f}%")
    if misses:
        check.failed(f"supply metal takes over {arguments.limit_pct:g}% of the tracks on {', '.join(misses)}")
    check.passed(f"supply metal takes at most {arguments.limit_pct:g}% of the tracks on {', '.join(arguments.layer)}")


if __name__ == "__main__":
    Check("grid_track_share").run(main)
