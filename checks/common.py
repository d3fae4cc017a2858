#!/usr/bin/env python3
import datetime
import os
import sys
import tomllib
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
LIMITS = os.path.join(HERE, "limits.toml")


# A check that cannot run: a missing or unreadable input, or a tool that stopped.
class CheckError(Exception):
    pass


def load_limits():
    with open(LIMITS, "rb") as handle:
        return tomllib.load(handle)


# Lines of 'name value...' as the timing sessions write them. Any other line is an error.
def read_figures(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[0] in figures:
                raise CheckError(f"{path}:{number}: {words[0]} given twice")
            figures[words[0]] = words[1:]
    return figures


def number(figures, name, path=""):
    if name not in figures:
        raise CheckError(f"{path}: no figure {name}")
    try:
        return float(figures[name][0])
    except ValueError:
        raise CheckError(f"{path}: {name} is '{figures[name][0]}', not a number") from None


# The build that a result came from: the file, its date and the sum of its stage's inputs.
def build_of(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
    inputs = os.path.join(os.path.dirname(path), "inputs.md5")
    if os.path.exists(inputs):
        with open(inputs) as handle:
            stamp += ", inputs " + handle.read().split()[0][:8]
    return f"{path} ({stamp})"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


# Keys without a colon in signoff/pending belong to the project's own checks. A miss under a
# listed key stays open and is printed, and a listed key under which nothing misses fails, as
# the sign-off command treats its own rows.
def pending_keys(path="signoff/pending"):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


def settle_pending(key, miss, misses, keys):
    if key not in keys:
        if miss:
            misses.append(miss)
    elif miss:
        print(f"open: {miss} (signoff/pending, {key})")
    else:
        misses.append(f"signoff/pending lists {key}, but nothing misses under it")


def verdict(name, misses):
    if misses:
        for miss in misses:
            print(f"miss: {miss}")
        print(f"{name}: FAIL ({len(misses)} misses)")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)


# Any fault of a check's own ends as a failure, never as a pass.
def run(name, body):
    try:
        body()
    except CheckError as error:
        print(f"error: {error}")
        print(f"{name}: FAIL (cannot run)")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print(f"{name}: FAIL (cannot run)")
        sys.exit(2)


# The limits as a Tcl array, for the timing sessions
def write_tcl_limits(path):
    with open(path, "w") as handle:
        for group, entries in load_limits().items():
            for key, value in entries.items():
                handle.write(f"set limit({group}.{key}) {value}\n")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] != "tcl":
        sys.exit("usage: common.py tcl FILE")
    write_tcl_limits(sys.argv[2])
