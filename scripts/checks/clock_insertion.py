#!/usr/bin/env python3
# Clock insertion delay and port register skew

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check

# Groups of clock pins in the arrival reports, in the order of the table
GROUPS = [
    ("flop", "flip-flops"),
    ("macro", "macro clock pins"),
    ("dispatch", "dispatch capture registers"),
    ("writeback", "writeback capture registers"),
    ("issue", "issue output registers"),
    ("scan_out", "scan_out registers"),
]
HEADERS = ("corner", "mode", "layout", "constraints")
DRIVER = "driver"
# Mean arrivals with an ideal edge at the clock port, for these groups
IDEAL = "ideal"
IDEAL_GROUPS = ("flop", "macro")
ARRIVAL = re.compile(r"^(\w+) (\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")


def read_report(check, path, corner):
    header = {}
    arrivals = {group: [] for group, _ in GROUPS}
    drivers = []
    ideal = {group: [] for group in IDEAL_GROUPS}
    count = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ARRIVAL.match(line)
            words = line.split(" ", 1)
            started = any(arrivals.values()) or any(ideal.values()) or bool(drivers)
            if line.startswith("#"):
                continue
            elif match and match.group(1) == DRIVER and count is None:
                drivers.append((match.group(2), float(match.group(3)), float(match.group(4))))
            elif match and match.group(1) == IDEAL and match.group(2) in ideal and count is None:
                ideal[match.group(2)].append((float(match.group(3)), float(match.group(4))))
            elif match and match.group(1) in arrivals and count is None:
                early, late = float(match.group(3)), float(match.group(4))
                arrivals[match.group(1)].append((match.group(2), (early + late) / 2))
            elif len(words) == 2 and words[0] in HEADERS and not started:
                header[words[0]] = words[1]
            elif len(words) == 2 and words[0] == "end" and words[1].isdigit() and count is None:
                count = int(words[1])
            else:
                check.failed(f"{path} line {number} is not understood: {line!r}")
    if header.get("corner") != corner:
        check.failed(f"{path} is for the corner {header.get('corner')!r}, not {corner}")
    if count is None:
        check.failed(f"{path} has no end line, so it may be cut short")
    found = sum(len(pins) for pins in arrivals.values()) + sum(len(lines) for lines in ideal.values()) + len(drivers)
    if found != count:
        check.failed(f"{path} holds {found} arrivals, its end line says {count}")
    for name in HEADERS:
        if name not in header:
            check.failed(f"{path} has no {name} line")
    for group, label in GROUPS:
        if not arrivals[group]:
            check.failed(f"{path} has no {label} at the {corner} corner")
    if len(drivers) != 1:
        check.failed(f"{path} has {len(drivers)} driver lines at the {corner} corner, not one for the clock port")
    for group, label in GROUPS:
        if group in ideal and len(ideal[group]) != 1:
            check.failed(f"{path} has {len(ideal[group])} ideal-edge lines for the {label} at the {corner} corner, "
                         "not one")
    return header, arrivals, drivers[0], {group: sum(lines[0]) / 2 for group, lines in ideal.items()}


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the arrival reports clock_CORNER.rpt")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--output", required=True, help="table to write")
    arguments = parser.parse_args()

    # Read every corner's arrivals
    rows = []
    driver_rows = []
    insertion_rows = []
    for corner in arguments.corner:
        path = os.path.join(arguments.reports, f"clock_{corner}.rpt")
        if not os.path.isfile(path):
            check.error(f"no arrival report {path} for the {corner} corner")
        check.say(f"reading {path}")
        header, arrivals, (port, early, late), ideal = read_report(check, path, corner)
        flop_mean = statistics.fmean(time for _, time in arrivals["flop"])
        driver = (early + late) / 2
        for group, label in GROUPS:
            times = [time for _, time in arrivals[group]]
            late_pin = max(arrivals[group], key=lambda pin: pin[1])[0]
            rows.append((corner, label, len(times), min(times), statistics.fmean(times), max(times),
                         max(times) - min(times), max(abs(time - flop_mean) for time in times), late_pin))
        driver_rows.append((corner, port, early, late, driver))
        for group, label in GROUPS:
            if group in ideal:
                mean = statistics.fmean(time for _, time in arrivals[group])
                insertion_rows.append((corner, label, mean, ideal[group], mean - ideal[group], driver))
        check.say(f"{corner}: {len(arrivals['flop'])} flip-flops, mean insertion delay {flop_mean:.1f} ps with the "
                  f"driver of {port} and {ideal['flop']:.1f} ps from an ideal edge, a difference of "
                  f"{flop_mean - ideal['flop']:.1f} ps against the driver's own delay of {driver:.1f} ps "
                  f"(early {early:.1f}, late {late:.1f} ps)")

    # Tabulate the groups, the driver's own delay and the insertion delay with and without the driver
    groups = [f"{'Corner':<8} {'Clock pins':<28} {'Count':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Spread':>8} "
              f"{'Off mean':>8}  Latest"]
    for corner, label, count, low, mean, high, spread, off, late_pin in rows:
        groups.append(f"{corner:<8} {label:<28} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {spread:>8.1f} "
                      f"{off:>8.1f}  {late_pin}")
    drivers = [f"{'Corner':<8} {'Port':<8} {'Early':>8} {'Late':>8} {'Mean':>8}"]
    for corner, port, early, late, driver in driver_rows:
        drivers.append(f"{corner:<8} {port:<8} {early:>8.1f} {late:>8.1f} {driver:>8.1f}")
    insertions = [f"{'Corner':<8} {'Clock pins':<28} {'With driver':>12} {'Ideal edge':>12} {'Difference':>12} "
                  f"{'Own delay':>12}"]
    for corner, label, mean, ideal_mean, difference, driver in insertion_rows:
        insertions.append(f"{corner:<8} {label:<28} {mean:>12.1f} {ideal_mean:>12.1f} {difference:>12.1f} "
                          f"{driver:>12.1f}")

    # Write the table
    lines = [
        f"Clock arrival of {port} in ps, mode {header['mode']}, layout {header['layout']}, "
        f"constraints {header['constraints']}",
        "Each arrival is midway between the early and the late one. Spread is the latest less the earliest "
        "arrival of the group, the skew among its registers. Off mean is the largest distance from the mean "
        "arrival of all flip-flops, from which the port budgets count.",
        "",
        *groups,
        "",
        f"The driver's own delay is the arrival of the {port} port at the start of a capture clock path, the "
        "delay of the cell that the constraints assume drives it. Every arrival above includes it.",
        "",
        *drivers,
        "",
        f"The mean insertion delay is given with the driver and with an ideal edge at {port} (no driving cell "
        "and no slew), both timed in the same session. The difference is the driver's whole effect, which is its "
        "own delay plus the slower edge that it gives the first clock buffer.",
        "",
        *insertions,
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    for line in groups + drivers + insertions:
        check.say(line)
    check.passed(f"wrote {arguments.output} for the corners {', '.join(arguments.corner)}")


if __name__ == "__main__":
    Check("clock_insertion").run(main)
