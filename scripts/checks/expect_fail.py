#!/usr/bin/env python3
# Self-test of one check on its bad input

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="name that the check prints before its verdict")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    # Run the check and keep its output
    label = f"selftest {arguments.check}"
    print(f"{label}: running {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"{label}: FAIL the check ran past {arguments.timeout} s")
        return 1
    sys.stdout.write(result.stdout)

    # Accept only a measured miss, never a check that could not run
    missed = f"{arguments.check}: FAIL" in result.stdout
    broken = f"{arguments.check}: ERROR" in result.stdout
    if result.returncode != 0 and missed and not broken:
        print(f"{label}: PASS the check failed on its bad input")
        return 0
    print(f"{label}: FAIL expected a miss from the check, got exit {result.returncode}"
          f"{', a FAIL line' if missed else ', no FAIL line'}{', an ERROR line' if broken else ''}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
