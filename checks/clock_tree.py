#!/usr/bin/env python3
import argparse
import os
import re

import common

PARTS = {"top": "registers of the top", "sram": "SRAM clock pins", "all": "every register"}


def main():
    parser = argparse.ArgumentParser(description="Judge core_clk insertion and skew over every core_clk register, "
                                                 "and each strobe's over its capture flops")
    parser.add_argument("--dir", required=True, help="folder of the timing sessions' results")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    options = parser.parse_args()
    limits = common.load_limits()["clock_tree"]

    print(f"top:       {common.build_of(options.top)}")
    print(f"partition: {common.build_of(options.partition)}")
    print("Flat, from the clock ports, with the partitions' own trees. A register's arrival is the mean of "
          "its early and late edge.\n")

    rows = []
    misses = []
    for corner in ("SS", "FF"):
        path = os.path.join(options.dir, f"clocks_{corner}.txt")
        figures = common.read_figures(path)
        strobes = sorted({match.group(1) for name in figures
                          for match in [re.match(r"(rx_clk\d+)_capture_sinks$", name)] if match})
        if not strobes:
            raise common.CheckError(f"{path}: no capture flops of any strobe")
        judged = [("core_clk", "core_clk", "every register", limits["core_clk_insertion_max_ps"],
                   limits["core_clk_skew_max_ps"])]
        judged += [(strobe, f"{strobe}_capture", "capture flops of " + figures[f"{strobe}_partitions"][0],
                    limits["rx_clk_insertion_max_ps"], limits["rx_clk_skew_max_ps"]) for strobe in strobes]
        shown = [name[:-len("_sinks")] for name in figures
                 if name.endswith("_sinks") and name[:-len("_sinks")] not in [entry[1] for entry in judged]]

        for clock, key, sinks, insertion_max, skew_max in judged:
            count = int(common.number(figures, f"{key}_sinks", path))
            insertion = common.number(figures, f"{key}_insertion_ps", path)
            skew = common.number(figures, f"{key}_skew_ps", path)
            if count == 0:
                misses.append(f"{clock} at {corner}: no registers found")
            ok = insertion <= insertion_max and skew <= skew_max and count > 0
            rows.append([clock, corner, sinks, count, f"{insertion:.1f}", f"{skew:.1f}",
                         f"{insertion_max} / {skew_max}", "yes" if ok else "NO"])
            if insertion > insertion_max:
                misses.append(f"{clock} at {corner}: insertion {insertion:.1f} ps over {insertion_max} ps")
            if skew > skew_max:
                misses.append(f"{clock} at {corner}: skew {skew:.1f} ps over {skew_max} ps, from "
                              f"{figures[key + '_earliest_ps'][1]} to {figures[key + '_latest_ps'][1]}")
        for key in shown:
            clock, part = key.rsplit("_", 1) if key.startswith("rx_clk") else ("core_clk", key[len("core_clk_"):])
            rows.append([clock, corner, PARTS.get(part, part), int(common.number(figures, key + "_sinks", path)),
                         f"{common.number(figures, key + '_insertion_ps', path):.1f}",
                         f"{common.number(figures, key + '_skew_ps', path):.1f}", "", "shown"])
        if "core_clk_dividers" in figures:
            print(f"{corner}: clock dividers among the registers: "
                  f"{' '.join(figures['core_clk_dividers'][1:]) or 'none'}")

    print()
    print(common.table(["clock", "corner", "sinks", "count", "insertion ps", "skew ps", "limits ps", "pass"], rows))
    print()
    common.verdict("clock trees", misses)


if __name__ == "__main__":
    common.run("clock trees", main)
