# Verdict lines of the physical checks

import sys


class Check:
    def __init__(self, name):
        self.name = name

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def passed(self, text):
        self.say(f"PASS {text}")
        sys.exit(0)

    def failed(self, text):
        self.say(f"FAIL {text}")
        sys.exit(1)

    def error(self, text):
        self.say(f"ERROR {text}")
        sys.exit(2)

    # Turn a crash into ERROR with exit 2, so that it never reads as a measured miss
    def run(self, main):
        try:
            main(self)
        except SystemExit:
            raise
        except Exception as problem:
            self.error(f"{type(problem).__name__}: {problem}")
