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

# Clock gates of the queue, each with the define that the register comparison reads
# A gate that the comparison does not know stops the script, so that its latch cannot go unchecked.
GATES = {
    "u_entry_gate": None,
    "u_age_gate": None,
    "u_state_gate": "QUEUE_STATE_GATE",
    "u_held_gate": "QUEUE_HELD_GATE",
}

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


def gate_defines(text):
    found = re.findall(r"^[ \t]*isq_clock_gate\s+(\w+)\s*\(", text, re.M)
    unknown = sorted(set(found) - set(GATES))
    if unknown:
        sys.exit(f"derive_rtl: FAIL queue_gates.svh: clock gate {', '.join(unknown)} is not compared")
    repeated = sorted(name for name in set(found) if found.count(name) > 1)
    if repeated:
        sys.exit(f"derive_rtl: FAIL queue_gates.svh: clock gate {', '.join(repeated)} found more than once")
    for name in ("u_entry_gate", "u_age_gate"):
        if name not in found:
            sys.exit(f"derive_rtl: FAIL queue_gates.svh: clock gate {name} not found")
    return [GATES[name] for name in found if GATES[name]]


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

    # Name the optional gates for the register comparison
    defines = gate_defines(source)
    lines = ["// Clock gates of the queue copy", ""] + [f"`define {define}" for define in defines]
    (arguments.out / "queue_gates.svh").write_text("\n".join(lines) + "\n")
    print(f"derive_rtl: wrote {arguments.out / 'queue_gates.svh'}, {len(defines)} optional gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
