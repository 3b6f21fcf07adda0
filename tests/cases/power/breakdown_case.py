#!/usr/bin/env python3
# Self-test of the power breakdown on small inputs

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "power_breakdown.py")
SECTIONS = ["By cell class", "Flops by unit", "Logic by unit", "Register groups", "Clock gates"]


def run(instances, activity, output):
    command = [sys.executable, SCRIPT, "--instances", os.path.join(HERE, instances),
               "--activity", os.path.join(HERE, activity), "--netlist", os.path.join(HERE, "small.v"),
               "--output", output, "--label", "small"]
    print(f"breakdown case: running {' '.join(command)}", flush=True)
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "small.rst")

        # Read the good inputs
        result = run("small_instances.tsv", "small_activity.tcl", report)
        missing = [section for section in SECTIONS if section not in result.stdout]
        if result.returncode != 0 or missing or not os.path.isfile(report):
            print(f"breakdown case: FAIL good inputs gave exit {result.returncode}, missing {missing}")
            sys.stdout.write(result.stderr)
            failures += 1
        else:
            print("breakdown case: good inputs read")

        # Refuse each bad input
        for instances, activity in (("truncated_instances.tsv", "small_activity.tcl"),
                                    ("small_instances.tsv", "garbled_activity.tcl"),
                                    ("absent_instances.tsv", "small_activity.tcl")):
            result = run(instances, activity, report)
            refused = result.returncode != 0 and "power_breakdown: ERROR" in result.stderr
            print(f"breakdown case: {'refused' if refused else 'FAIL accepted'} {instances} with {activity}: "
                  f"exit {result.returncode}, {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'no message'}")
            failures += not refused

    print(f"breakdown case: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
