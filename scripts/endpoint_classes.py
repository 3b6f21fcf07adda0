#!/usr/bin/env python3
"""Endpoint classes of the failing paths"""

import argparse
import csv
import re
import sys

# Classes in order of precedence: the first whose start and end patterns match
# a path takes it. A pattern of None matches anything.
CLASSES = [
    ("macro inputs", None, r"\.u_macro/"),
    ("dispatch ports", r"^disp_", None),
    ("dispatch ports", None, r"^disp_"),
    ("writeback ports", r"^wb_", None),
    ("issue ports", None, r"^iss_"),
    ("other ports", r"^[a-z_]+(\[\d+\])?$", None),
    ("other ports", None, r"^[a-z_]+(\[\d+\])?$"),
    ("wake to slot, need and cached", r"u_queue\..*\.wake_q", r"u_queue\..*\.(slot_q|need_q|cached_q)"),
    ("wake to cache data", r"u_queue\..*\.wake_q", r"u_regcache\..*\.data_q"),
    ("wake to cache order and gates", r"u_queue\.", r"u_regcache\.(use_order|g_entry\[\d+\]\.u_entry_gate)"),
    ("cache tags to slot", r"u_regcache\..*\.tag_q", r"u_queue\..*\.slot_q"),
    ("age to need and cached", r"u_queue\..*\.(age_q|holdoff_q)", r"u_queue\..*\.(need_q|cached_q)"),
    ("age to age and hold-off", r"u_queue\.", r"u_queue\.(.*\.)?(age_q|holdoff_q|passed_count|force_oldest)"),
    ("writeback to queue", r"u_writeback\.", r"u_queue\."),
    ("allocation and occupancy", r"u_dispatch\.|u_queue\.(.*\.)?(occupancy|valid_q)", r"u_queue\."),
]
OTHER = "other"


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return OTHER


def register(pin):
    """Register or port of a pin, with its bit indices and cell suffix removed"""
    name = pin.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables of failing paths, one for each corner and mode")
    parser.add_argument("--out", required=True, help="summary to write")
    args = parser.parse_args()

    rows = []
    for table in args.tables:
        try:
            with open(table, newline="") as channel:
                reader = csv.DictReader(channel, delimiter="\t")
                if not reader.fieldnames or "slack_ps" not in reader.fieldnames:
                    print(f"classes: FAIL: {table} has no header")
                    return 1
                rows.extend(reader)
        except OSError as error:
            print(f"classes: FAIL: {error}")
            return 1

    groups = {}
    for row in rows:
        key = (row["corner"], row["mode"], row["check"], classify(row["start"], row["end"]))
        groups.setdefault(key, []).append(row)

    order = [name for name, _, _ in CLASSES] + [OTHER]
    lines = []
    header = ("corner", "mode", "check", "class", "endpoints", "worst ps", "launch ps", "capture ps",
              "clk-q ps", "slvt ps", "lvt ps", "rvt ps", "macro ps", "wire ps", "cells")
    lines.append("\t".join(header))
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2], order.index(k[3]))):
        members = groups[key]
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        lines.append("\t".join([*key, str(len(members)), worst["slack_ps"], worst["launch_ps"], worst["capture_ps"],
                                worst["launch_to_output_ps"], worst["slvt_ps"], worst["lvt_ps"], worst["rvt_ps"],
                                worst["macro_ps"], worst["wire_ps"], worst["cell_count"]]))

    # Registers of the paths that no class takes, so that a new class can be drawn
    others = {}
    for row in rows:
        if classify(row["start"], row["end"]) == OTHER:
            pair = (register(row["start"]), register(row["end"]))
            others[pair] = others.get(pair, 0) + 1
    if others:
        lines.append("")
        lines.append("paths in class other, by start and end register")
        for (start, end), count in sorted(others.items(), key=lambda item: -item[1]):
            lines.append(f"{count}\t{start}\t{end}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"classes: {len(rows)} failing endpoints in {len(groups)} groups, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
