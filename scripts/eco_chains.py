#!/usr/bin/env python3
"""The scan chains of a layout after an ECO that renamed some of their registers."""

import argparse
import shlex
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chains of the start layout")
    parser.add_argument("--edits", required=True, help="edit list of the ECO stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    renames = {}
    for line in Path(arguments.edits).read_text().splitlines():
        words = shlex.split(line.replace("{", "'").replace("}", "'"))
        if words and words[0] == "rename":
            renames[words[1]] = words[2]

    lines = []
    found = set()
    for line in Path(arguments.chains).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[2] in renames:
            found.add(words[2])
            line = f"{words[0]} {words[1]} {renames[words[2]]}"
        lines.append(line)
    missing = sorted(set(renames) - found)
    if missing:
        sys.exit(f"renamed registers on no chain: {' '.join(missing)}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(found)} chain registers renamed")


if __name__ == "__main__":
    main()
