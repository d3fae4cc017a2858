#!/usr/bin/env python3
import argparse
import re

import common

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(", re.M)


def read_chains(path):
    headers = {}
    members = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                headers[words[1]] = fields
            elif len(words) == 3 and words[1].isdigit():
                members.setdefault(words[0], []).append(int(words[1]))
            else:
                raise common.CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    chains = {}
    for name, fields in headers.items():
        positions = sorted(members.get(name, []))
        if positions != list(range(len(positions))) or str(len(positions)) != fields.get("length"):
            raise common.CheckError(f"{path}: chain {name} lists {len(positions)} flops against its length "
                                    f"{fields.get('length')}")
        match = re.fullmatch(r"scan_in\[(\d+)\]", fields.get("in", ""))
        if not match or fields.get("out") != f"scan_out[{match.group(1)}]":
            raise common.CheckError(f"{path}: chain {name} has ports {fields.get('in')} and {fields.get('out')}")
        chains[int(match.group(1))] = len(positions)
    return chains


# The top's chains 0 to 11 run through the partitions, three each in partition order, and the rest
# through the top's own flops, as the interface specification gives the test ports.
def expected_lengths(options):
    with open(options.top_netlist) as handle:
        instances = [name for module, name in INSTANCE.findall(handle.read())
                     if module == options.partition or module.startswith(options.partition + "_")]
    instances.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not instances:
        raise common.CheckError(f"{options.top_netlist}: no instance of {options.partition}")
    own = read_chains(options.partition_chains)
    top = read_chains(options.top_chains)
    lengths = {}
    for index, instance in enumerate(instances):
        for port, length in own.items():
            lengths[index * len(own) + port] = (length, f"{instance} chain {port}")
    for port, length in top.items():
        if port in lengths:
            raise common.CheckError(f"top chain {port} takes a port of a partition's chain")
        lengths[port] = (length, f"top chain {port}")
    return lengths


def write_arguments(options):
    lengths = expected_lengths(options)
    with open(options.arguments, "w") as handle:
        for port, (length, _) in sorted(lengths.items()):
            handle.write(f"+length{port}={length}\n")
        handle.write(f"+period_ps={int(round(1e6 / common.load_limits()['scan']['shift_clock_mhz']))}\n")


def judge(options):
    limits = common.load_limits()["scan"]
    lengths = expected_lengths(options)
    print(common.build_of(options.top_netlist))
    print(common.build_of(options.partition_netlist))
    results = {}
    with open(options.log) as handle:
        text = handle.read()
    for match in re.finditer(r"^chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first_miss (-?\d+)$",
                             text, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    cycles = re.search(r"^shift cycles (\d+) period_ps (\d+)$", text, re.M)
    if not cycles:
        raise common.CheckError(f"{options.log}: the simulation did not finish")

    misses = []
    if len(lengths) != limits["chains"]:
        misses.append(f"{len(lengths)} chains in the chain files, {limits['chains']} expected")
    rows = []
    for port in sorted(set(lengths) | set(results)):
        length, where = lengths.get(port, (None, "not in the chain files"))
        if port not in results:
            misses.append(f"chain {port} ({where}) was not simulated")
            continue
        simulated, compared, wrong, unknown, first_miss = results[port]
        ok = simulated == length and compared >= length and wrong == 0 and unknown == 0
        rows.append([port, where, length, compared, wrong, unknown, first_miss if first_miss >= 0 else "",
                     "yes" if ok else "NO"])
        if not ok:
            misses.append(f"chain {port} ({where}): {wrong} wrong and {unknown} unknown bits of {compared}, "
                          f"first at shift cycle {first_miss}")
    print(f"{cycles.group(1)} shift cycles at {cycles.group(2)} ps, scan_mode and scan_en high\n")
    print(common.table(["port", "chain", "flops", "bits compared", "wrong", "unknown", "first miss", "pass"], rows))
    print()
    common.verdict("scan shift", misses)


def main():
    parser = argparse.ArgumentParser(description="Chain lengths for the scan shift run, and its verdict.")
    parser.add_argument("action", choices=("arguments", "judge"))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition", required=True, help="the partition's module")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--arguments", help="the run's plusargs, written by 'arguments'")
    parser.add_argument("--log", help="the run's log, read by 'judge'")
    options = parser.parse_args()
    if options.action == "arguments":
        write_arguments(options)
    else:
        judge(options)


if __name__ == "__main__":
    common.run("scan shift", main)
