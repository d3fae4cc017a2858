#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The kit has behavioural models of its RVT cells only. LVT and SLVT cells behave alike, so each
# model is written again under their names, into the build folder.
FLAVOURS = ("R", "L", "SL")
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for a gate-level run, once for "
                                                 "each threshold flavour")
    parser.add_argument("--kit", required=True, help="the kit's folder of cell models")
    parser.add_argument("--out", required=True, help="folder for the models")
    options = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(options.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(options.kit, "empty.v"))
    if len(sources) < 6 or not all(os.path.exists(path) for path in sources):
        sys.exit(f"cell_models: the kit's models are not all in {options.kit}")
    os.makedirs(options.out, exist_ok=True)

    written = []
    for flavour in FLAVOURS:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            if flavour != "R":
                text = CELL_NAME.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", text)
            name = os.path.basename(source).replace("RVT", {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour])
            if name == "empty.v":
                name = f"empty_{flavour}.v"
            path = os.path.join(options.out, name)
            with open(path, "w") as handle:
                handle.write(text)
            written.append(path)
    with open(os.path.join(options.out, "cells.f"), "w") as handle:
        handle.write("".join(path + "\n" for path in written))
    print(f"cell models: {len(written)} files in {options.out}")


if __name__ == "__main__":
    main()
