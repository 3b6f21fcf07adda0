#!/usr/bin/env python3
# Queue copies for the proofs

import argparse
import re
import sys
from pathlib import Path


# Edit one exact text, shown as itself in errors
def literal(old, new):
    return (re.escape(old), new, old)


# Drop the concurrent assertions
# The proofs' SystemVerilog front end rejects them, and the proofs do not need them.
DROP_ASSERTIONS = (r"^[ \t]*assert property\b.*\n(?:[ \t]*assert property\b.*\n)*", "",
                   "the block of assert property lines")

# Mutant 107 and its wrong twin
RENAME_MUTANT = (r"^module isq_queue$", "module isq_queue_holdoff", "module isq_queue")
HOLDOFF_RULE = "end else if (in_read[i] && cancel) begin"
HOLDOFF_MUTANT = literal(HOLDOFF_RULE, "end else if (in_read[i] && (cancel || i == 13)) begin")
HOLDOFF_LOST = literal(HOLDOFF_RULE, "end else if (in_read[i] && cancel && i != 0) begin")

# Bank need taken from the old age
NEED_STALE = literal("need_q[n] <= used_next[n] && age_next[n] == AGE_WRITTEN && !cached_next[n];",
                     "need_q[n] <= used_next[n] && age_q[n] == AGE_WRITTEN && !cached_next[n];")

COPIES = {
    "isq_queue.sv": [DROP_ASSERTIONS],
    "isq_queue_stale_need.sv": [DROP_ASSERTIONS, NEED_STALE],
    "isq_queue_holdoff.sv": [DROP_ASSERTIONS, RENAME_MUTANT, HOLDOFF_MUTANT],
    "isq_queue_holdoff_lost.sv": [DROP_ASSERTIONS, RENAME_MUTANT, HOLDOFF_LOST],
}


def apply(text, edit, name):
    pattern, replacement, shown = edit
    found = len(re.findall(pattern, text, re.M))
    if found != 1:
        sys.exit(f"derive_rtl: FAIL {name}: '{shown}' found {found} times, expected once")
    return re.sub(pattern, lambda match: replacement, text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--queue", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    source = arguments.queue.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, edits in COPIES.items():
        text = source
        for edit in edits:
            text = apply(text, edit, name)
        if "assert property" in text:
            sys.exit(f"derive_rtl: FAIL {name}: a concurrent assertion is left")
        (arguments.out / name).write_text(text)
        print(f"derive_rtl: wrote {arguments.out / name}, {len(edits)} edits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
