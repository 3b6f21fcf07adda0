#!/usr/bin/env python3
# Run-time copy of the kit's cell models for every threshold flavour

# The kit ships simulation models for its RVT cells only. The LVT, SLVT and SRAM cells have
# the same logic, so each flavour gets a copy of the RVT models under its own cell names.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_verdict import Check

MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
FLAVOURS = ("R", "L", "SL", "SRAM")


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-dir", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the kit's models
    texts = []
    for name in MODEL_FILES:
        path = os.path.join(arguments.model_dir, name)
        if not os.path.isfile(path):
            check.error(f"{path} not found")
        with open(path) as handle:
            texts.append(handle.read())
    text = "\n".join(texts)
    modules = len(re.findall(r"^module \w+_ASAP7_75t_R\b", text, re.MULTILINE))
    if modules == 0:
        check.error(f"no RVT cell model in {arguments.model_dir}")

    # Write one copy for each flavour
    with open(arguments.output, "w") as handle:
        handle.write(f"// Copy of the cell models in {arguments.model_dir}, written by cell_models.py\n")
        for flavour in FLAVOURS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    check.passed(f"{modules} cell models in {len(FLAVOURS)} flavours written to {arguments.output}")


if __name__ == "__main__":
    Check("cell_models").run(main)
