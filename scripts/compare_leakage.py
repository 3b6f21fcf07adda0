#!/usr/bin/env python3
# Hot leakage of a level against its reference

import argparse
import re
import sys

LINE = re.compile(r"^HOT_LEAKAGE_MW total (\S+) stdcell (\S+) macro (\S+)$")


def read_leakage(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                found.append(tuple(float(value) for value in match.groups()))
    if len(found) != 1:
        print(f"hot_leakage: ERROR {path} holds {len(found)} leakage lines, not one")
        sys.exit(2)
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="leakage report of the level")
    parser.add_argument("--reference", required=True, help="leakage report of the reference release")
    arguments = parser.parse_args()

    # Read both reports
    level_total, level_cells, level_macros = read_leakage(arguments.level)
    reference_total, reference_cells, reference_macros = read_leakage(arguments.reference)
    print(f"hot_leakage: level {level_total:.4f} mW ({level_cells:.4f} in cells, {level_macros:.4f} in macros)")
    print(f"hot_leakage: reference {reference_total:.4f} mW ({reference_cells:.4f} in cells, "
          f"{reference_macros:.4f} in macros)")

    # Hold the level to the reference
    if level_total > reference_total:
        print(f"hot_leakage: FAIL the level leaks {level_total - reference_total:.4f} mW more at the slow corner")
        sys.exit(1)
    print(f"hot_leakage: PASS the level leaks {reference_total - level_total:.4f} mW less at the slow corner")


if __name__ == "__main__":
    main()
