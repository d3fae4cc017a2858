#!/usr/bin/env python3
import argparse
import os

import common

CORNERS = (("SS", "setup"), ("FF", "hold"))


def main():
    parser = argparse.ArgumentParser(description="Judge flat setup at SS and hold at FF across the partitions")
    parser.add_argument("--dir", required=True, help="folder of the timing sessions' results")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--paths", type=int, default=10, help="worst paths printed from each list")
    options = parser.parse_args()
    limits = common.load_limits()["timing"]

    print(f"top:       {common.build_of(options.top)}")
    print(f"partition: {common.build_of(options.partition)}")
    print(f"uncertainty {limits['setup_uncertainty_ps']} ps setup and {limits['hold_uncertainty_ps']} ps hold, "
          f"derates {limits['ocv_derate_pct']}% early and late\n")

    rows = []
    misses = []
    for corner, check in CORNERS:
        path = os.path.join(options.dir, f"flat_{corner}.txt")
        figures = common.read_figures(path)
        bound = limits[f"{check}_slack_min_ps"]
        wns = common.number(figures, f"{check}_wns_ps", path)
        tns = common.number(figures, f"{check}_tns_ps", path)
        failing = int(common.number(figures, f"{check}_failing_endpoints", path))
        crossing = common.number(figures, f"{check}_crossing_wns_ps", path)
        partitions = figures["partitions"][0].split(",")
        inside = [common.number(figures, f"{check}_inside_{name}_wns_ps", path) for name in partitions]
        rows.append([check, corner, f"{wns:.1f}", f"{tns:.1f}", failing, f"{crossing:.1f}",
                     f"{min(inside):.1f}", f">= {bound}", "yes" if wns >= bound else "NO"])
        if wns < bound:
            misses.append(f"{check} at {corner}: WNS {wns:.1f} ps, TNS {tns:.1f} ps over {failing} endpoints")
        period = common.number(figures, "core_clk_period_ps", path)
        if period != limits["core_clk_period_ps"]:
            misses.append(f"{corner}: core_clk is timed at {period:.1f} ps, not {limits['core_clk_period_ps']} ps")
        unannotated = int(common.number(figures, "unannotated_loaded_drivers", path))
        if unannotated:
            misses.append(f"{corner}: {unannotated} loaded drivers without parasitics, such as "
                          f"{' '.join(figures['unannotated_loaded_drivers'][1:])}")
    print(common.table(["check", "corner", "WNS ps", "TNS ps", "failing", "through pins", "inside partitions",
                        "limit", "pass"], rows))

    # Worst paths, as the sessions wrote them
    for corner, check in CORNERS:
        path = os.path.join(options.dir, f"flat_{corner}_paths.txt")
        if not os.path.exists(path):
            raise common.CheckError(f"{path} is missing")
        with open(path) as handle:
            sections = handle.read().strip().split("\n\n")
        print(f"\n{sections[0]} ({path})")
        for section in sections[1:]:
            lines = section.splitlines()
            print("\n" + "\n".join(lines[:2 + options.paths]))
    print()
    common.verdict("flat timing", misses)


if __name__ == "__main__":
    common.run("flat timing", main)
