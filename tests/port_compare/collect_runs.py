#!/usr/bin/env python3
# Verdict over the port comparison runs

# A run counts only with exit 0 and its own PASS line. A run that ends without a
# verdict line could not be judged, which is an error rather than a failure.

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^port_compare: (PASS|FAIL) cycles=(\d+) resets=(\d+) settings=(\d+) mismatches=(\d+)")
REPORTED = 20


def say(text):
    print(f"port_compare: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("SEED", "LOG", "EXIT"),
                        help="seed, log and file holding the exit code of one run")
    parser.add_argument("--cycles", type=int, required=True, help="cycles that the runs must compare in all")
    parser.add_argument("--timeout", type=int, default=0, help="seconds that each run was given")
    arguments = parser.parse_args()

    totals = {"cycles": 0, "resets": 0, "settings": 0, "mismatches": 0}
    failed = []
    broken = []
    for seed, log, exit_file in arguments.run:
        # Read the exit code and the verdict line
        if not os.path.isfile(log):
            broken.append(f"seed {seed} left no log {log}")
            continue
        try:
            with open(exit_file) as handle:
                code = int(handle.read().strip())
        except (OSError, ValueError):
            broken.append(f"seed {seed} left no exit code in {exit_file}")
            continue
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
        verdicts = [match for match in map(VERDICT.match, lines) if match]

        # Show the mismatches and the bench's own failures of this run
        notes = [line for line in lines if line.startswith("BENCH FAIL") or " differs: " in line]
        for line in notes[:REPORTED]:
            print(f"seed {seed}: {line}")

        if code == 124 and arguments.timeout:
            broken.append(f"seed {seed} ran past {arguments.timeout} s, see {log}")
            continue
        if len(verdicts) != 1:
            for line in lines[-15:]:
                print(f"seed {seed}: {line}")
            broken.append(f"seed {seed} ended with exit {code} and {len(verdicts)} verdict lines, see {log}")
            continue
        verdict = verdicts[0]
        say(f"seed {seed}, {verdict.string[len('port_compare: '):]}")
        totals["cycles"] += int(verdict.group(2))
        totals["resets"] += int(verdict.group(3))
        totals["settings"] += int(verdict.group(4))
        totals["mismatches"] += int(verdict.group(5))
        if verdict.group(1) == "FAIL":
            failed.append(f"seed {seed} failed")
        elif code != 0:
            for line in lines[-15:]:
                print(f"seed {seed}: {line}")
            failed.append(f"seed {seed} passed its comparison but the run ended with exit {code}, see {log}")

    # Judge the runs together
    figures = (f"cycles={totals['cycles']} resets={totals['resets']} settings={totals['settings']} "
               f"mismatches={totals['mismatches']} runs={len(arguments.run)}")
    if broken:
        say(f"ERROR {figures}: " + "; ".join(broken))
        return 2
    if totals["cycles"] < arguments.cycles:
        failed.append(f"{totals['cycles']} cycles compared, {arguments.cycles} asked for")
    if failed:
        say(f"FAIL {figures}: " + "; ".join(failed))
        return 1
    say(f"PASS {figures}")
    return 0


if __name__ == "__main__":
    # Report a crash as an error, never as a result
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as problem:
        say(f"ERROR {type(problem).__name__}: {problem}")
        sys.exit(2)
