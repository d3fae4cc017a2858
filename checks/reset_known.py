#!/usr/bin/env python3
import argparse
import re

import common

# Past the 140 core cycles that cmp_req_ready may take after release, and the 48-cycle drain
# after which the lanes come up.
OBSERVE_CYCLES = 300


def write_arguments(options):
    limits = common.load_limits()["reset"]
    with open(options.arguments, "w") as handle:
        for name in ("core_reset_cycles", "csr_reset_csr_cycles", "rx_reset_cycles"):
            handle.write(f"+{name}={limits[name]}\n")
        handle.write(f"+observe_cycles={OBSERVE_CYCLES}\n")


def judge(options):
    misses = []
    rows = []
    for entry in options.log:
        design, _, path = entry.partition("=")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise common.CheckError(f"{design}: {error}") from None
        finished = re.search(r"^reset cycles (\d+) observed cycles (\d+)$", text, re.M)
        if not finished:
            raise common.CheckError(f"{path}: the {design} run did not finish")
        outputs = re.findall(r"^output (.+) unknown (\d+) last (-?\d+)$", text, re.M)
        if not outputs:
            raise common.CheckError(f"{path}: no output was sampled")
        port_clock = re.search(r"^port clock from (-?\d+)$", text, re.M)
        if not port_clock:
            raise common.CheckError(f"{path}: the {design} run gave no csr_clk_out edge line")
        if int(port_clock.group(1)) < 0:
            misses.append(f"{design}: csr_clk_out never rose after release, so the AXI4-Lite outputs "
                          "were not judged")
        for name, unknown, last in outputs:
            ok = int(unknown) == 0
            rows.append([design, name, unknown, last if int(last) >= 0 else "", "yes" if ok else "NO"])
            if not ok:
                misses.append(f"{design}: {name} unknown in {unknown} of {finished.group(2)} samples, "
                              f"last seen {last} cycles after release")
        print(f"{design}: {path}, all resets held {finished.group(1)} core cycles, then "
              f"{int(finished.group(2)) - 1} cycles observed, the AXI4-Lite ready and valid outputs "
              f"from the first csr_clk_out edge, {port_clock.group(1)} cycles after release")
    for path in options.build:
        print(common.build_of(path))
    print("Sampled mid-cycle from the last reset cycle on; 'last' counts core cycles after release.\n")
    print(common.table(["design", "output", "unknown samples", "last", "pass"], rows))
    print()
    common.verdict("four-state reset", misses)


def main():
    parser = argparse.ArgumentParser(description="Reset lengths for the four-state run, and its verdict.")
    parser.add_argument("action", choices=("arguments", "judge"))
    parser.add_argument("--arguments", help="the run's plusargs, written by 'arguments'")
    parser.add_argument("--log", action="append", default=[], help="DESIGN=LOG, read by 'judge'")
    parser.add_argument("--build", action="append", default=[], help="a netlist that the runs read")
    options = parser.parse_args()
    if options.action == "arguments":
        write_arguments(options)
    else:
        if not options.log:
            raise common.CheckError("no run to judge")
        judge(options)


if __name__ == "__main__":
    common.run("four-state reset", main)
