#!/usr/bin/env python3
# Clock wire and buffers of a routed DEF

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def path_length(text):
    length = 0
    previous = None
    for x_text, y_text in POINT.findall(text):
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        if previous is not None:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--label", default="layout")
    arguments = parser.parse_args()

    # Read the units and the nets section
    with open(arguments.def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets:
        print(f"clock_wire: ERROR {arguments.def_path} has no units or no NETS section")
        sys.exit(2)
    per_micron = int(units.group(1))

    # Sum the routed length of each clock net by layer of its paths
    clock_nets = 0
    total = 0
    drivers = set()
    for statement in nets.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        clock_nets += 1
        head = statement.strip().split("\n", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if re.match(r"(clkbuf|macro_clock_buffer)", instance):
                drivers.add(instance)
        for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            total += path_length(path.split("+")[0])
    if clock_nets == 0:
        print(f"clock_wire: ERROR no clock net in {arguments.def_path}")
        sys.exit(2)
    print(f"clock_wire: {arguments.label}: {clock_nets} clock nets, {total / per_micron:.1f} um routed, "
          f"{len(drivers)} tree buffers on them")


if __name__ == "__main__":
    main()
