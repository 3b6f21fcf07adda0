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
ARRIVAL = re.compile(r"^(\w+) (\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")


def read_report(check, path, corner):
    header = {}
    arrivals = {group: [] for group, _ in GROUPS}
    drivers = []
    count = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ARRIVAL.match(line)
            words = line.split(" ", 1)
            started = any(arrivals.values()) or bool(drivers)
            if line.startswith("#"):
                continue
            elif match and match.group(1) == DRIVER and count is None:
                drivers.append((match.group(2), float(match.group(3)), float(match.group(4))))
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
    found = sum(len(pins) for pins in arrivals.values()) + len(drivers)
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
    return header, arrivals, drivers[0]


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the arrival reports clock_CORNER.rpt")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--output", required=True, help="table to write")
    arguments = parser.parse_args()

    # Read every corner's arrivals
    rows = []
    driver_rows = []
    for corner in arguments.corner:
        path = os.path.join(arguments.reports, f"clock_{corner}.rpt")
        if not os.path.isfile(path):
            check.error(f"no arrival report {path} for the {corner} corner")
        check.say(f"reading {path}")
        header, arrivals, (port, early, late) = read_report(check, path, corner)
        flop_mean = statistics.fmean(time for _, time in arrivals["flop"])
        macro_mean = statistics.fmean(time for _, time in arrivals["macro"])
        driver = (early + late) / 2
        for group, label in GROUPS:
            times = [time for _, time in arrivals[group]]
            late_pin = max(arrivals[group], key=lambda pin: pin[1])[0]
            rows.append((corner, label, len(times), min(times), statistics.fmean(times), max(times),
                         max(times) - min(times), max(abs(time - flop_mean) for time in times), late_pin))
        driver_rows.append((corner, port, early, late, driver, flop_mean - driver, macro_mean - driver))
        check.say(f"{corner}: {len(arrivals['flop'])} flip-flops, mean insertion delay {flop_mean:.1f} ps, "
                  f"{flop_mean - driver:.1f} ps without the driver of {port} (early {early:.1f}, late {late:.1f} ps)")

    # Tabulate the groups, then the driver's share and the insertion delay without it
    groups = [f"{'Corner':<8} {'Clock pins':<28} {'Count':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Spread':>8} "
              f"{'Off mean':>8}  Latest"]
    for corner, label, count, low, mean, high, spread, off, late_pin in rows:
        groups.append(f"{corner:<8} {label:<28} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {spread:>8.1f} "
                      f"{off:>8.1f}  {late_pin}")
    drivers = [f"{'Corner':<8} {'Port':<8} {'Early':>8} {'Late':>8} {'Mean':>8} {'Flops less driver':>18} "
               f"{'Macros less driver':>19}"]
    for corner, port, early, late, driver, flops, macros in driver_rows:
        drivers.append(f"{corner:<8} {port:<8} {early:>8.1f} {late:>8.1f} {driver:>8.1f} {flops:>18.1f} "
                       f"{macros:>19.1f}")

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
        f"The driver's share is the arrival at the {port} port itself, the delay of the cell that the "
        "constraints assume drives it, which every arrival above includes. The last two columns are the mean "
        "arrivals at the flip-flops and the macro clock pins less the driver's mean.",
        "",
        *drivers,
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    for line in groups + drivers:
        check.say(line)
    check.passed(f"wrote {arguments.output} for the corners {', '.join(arguments.corner)}")


if __name__ == "__main__":
    Check("clock_insertion").run(main)
