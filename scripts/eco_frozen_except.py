#!/usr/bin/env python3
"""Names that an ECO's [frozen] table must except: swept cells, renamed and added registers."""

import argparse
import shlex
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edit list of the ECO stage")
    parser.add_argument("--changes", required=True, help="record of the ECO stage (changes.txt)")
    arguments = parser.parse_args()

    removed = []
    for line in Path(arguments.changes).read_text().splitlines():
        words = line.split()
        if words and words[0] == "removed":
            removed.append(words[1])
    renamed = []
    added = []
    for line in Path(arguments.edits).read_text().splitlines():
        words = shlex.split(line.replace("{", "'").replace("}", "'"))
        if not words:
            continue
        if words[0] == "rename":
            renamed += words[1:3]
        elif words[0] == "cell" and not words[1].startswith("eco_"):
            added.append(words[1])
    if not removed and not renamed and not added:
        raise SystemExit("nothing to except: the record or the edit list is empty")

    print("except = [")
    for group, names in (("swept", removed), ("renamed, old and new", renamed), ("added registers", added)):
        print(f"  # {group}")
        for name in names:
            print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
