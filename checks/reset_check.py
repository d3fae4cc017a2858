#!/usr/bin/env python3
import argparse
import os
import re

import common

# Reset ports by their names in the list
RESET_PORTS = {
    "core": "core_rst_n",
    "csr": "csr_rst_n",
    "rx0": "rx_rst_n0",
    "rx1": "rx_rst_n1",
    "rx2": "rx_rst_n2",
    "rx3": "rx_rst_n3",
}
BENCH = "kinross_etc_tb.dut"
PARTITIONS = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")


# LIST
# {(reset, point): [(path, ranged, low, width, value)]}, value from the high bit with '-' for a
# bit that is not listed
def read_list(path):
    if not path or not os.path.exists(path):
        raise common.CheckError(f"{path} is missing")
    entries = {}
    with open(path) as handle:
        header = handle.readline().strip()
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in RESET_PORTS:
                raise common.CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            reset, point, name, bits, value = words
            if bits == "-":
                ranged, low, width = False, 0, 1
            else:
                high, low = (int(bound) for bound in bits.strip("[]").split(":"))
                ranged, width = True, high - low + 1
            if len(value) != width or set(value) - set("01-"):
                raise common.CheckError(f"{path}:{number}: value does not fit {bits}")
            entries.setdefault((reset, point), []).append((name, ranged, low, width, value))
    if not header.startswith("#") or not entries:
        raise common.CheckError(f"{path}: no header line or no registers")
    return header, entries


def listed_bits(value):
    return sum(1 for character in value if character != "-")


# NETLIST FLOPS
# {level: {register bit name: (instance, output pin)}}, the register bit name being the instance
# name without its leading backslash and without the cell kind that synthesis appends.
FLOP = re.compile(r"^\s*(\w*(?:DFF|SDF)\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)


def netlist_flops(path, module):
    if not os.path.exists(path):
        raise common.CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise common.CheckError(f"{path}: no module {module}")
    flops = {}
    for match in FLOP.finditer(body.group(1)):
        instance = match.group(2)
        name = re.sub(r"\$_\w+_$", "", instance.lstrip("\\"))
        pin = "QN" if re.search(r"\.QN\s*\(", match.group(3)) else "Q"
        flops[name] = (instance, pin)
    if not flops:
        raise common.CheckError(f"{path}: no flops in {module}")
    return flops, text


def netlist_bit(flops, name, ranged, bit, width):
    candidates = [f"{name}[{bit}]"] if ranged else [name, f"{name}[0]"]
    if ranged and width == 1:
        candidates.append(name)
    for candidate in candidates:
        if candidate in flops:
            instance, pin = flops[candidate]
            reference = instance + " " if instance.startswith("\\") else instance
            return reference, pin
    return None


# WATCHER
# One task a sample, with every listed register compared bit by bit. The RTL is read by its
# hierarchical names, a netlist at the flops' outputs.
def write_watcher(options):
    header, entries = read_list(options.list)
    widest = max(width for items in entries.values() for _, _, _, width, _ in items)
    top = partition = None
    if options.design == "netlist":
        top, top_text = netlist_flops(options.top_netlist, "kinross_etc")
        partition, _ = netlist_flops(options.partition_netlist, "etc_channel")
        for instance in PARTITIONS:
            if not re.search(rf"^\s*etc_channel\s+{instance}\s*\(", top_text, re.M):
                raise common.CheckError(f"{options.top_netlist}: no partition {instance}")

    lines = ["// Registers with reset values, compared where each reset alone ends.",
             "module reset_values_watch;", "", "  timeunit 1ps;", "  timeprecision 1ps;", "",
             f"  localparam int WIDEST = {widest};", "",
             "  int checked;", "  int mismatches;", f"  logic [WIDEST-1:0] value;", "",
             "  function automatic void compare(input string reset, input string point, input string name,",
             "                                  input bit ranged, input int low, input int width,",
             "                                  input logic [WIDEST-1:0] expected, input logic [WIDEST-1:0] mask);",
             "    for (int i = 0; i < width; i++) begin",
             "      if (mask[i]) begin",
             "        checked++;",
             "        if (value[i] !== expected[i]) begin",
             "          mismatches++;",
             "          if (ranged) $display(\"MISMATCH %s %s %s[%0d] expected %b got %b\", reset, point, name, low + i,",
             "                               expected[i], value[i]);",
             "          else $display(\"MISMATCH %s %s %s expected %b got %b\", reset, point, name, expected[i], value[i]);",
             "        end",
             "      end",
             "    end",
             "  endfunction", ""]
    missing_lines = []
    counts = []
    for (reset, point), items in sorted(entries.items()):
        missing = 0
        lines.append(f"  task automatic check_{reset}_{point}();")
        for name, ranged, low, width, text in items:
            expected = "".join("0" if character == "-" else character for character in text)
            mask = "".join("0" if character == "-" else "1" for character in text)
            lines.append("    value = '0;")
            if options.design == "rtl":
                lines.append(f"    value[{width - 1}:0] = {BENCH}.{name};")
            else:
                level, inner, prefix = top, name, BENCH
                if name.split(".")[0] in PARTITIONS:
                    level, inner = partition, name.split(".", 1)[1]
                    prefix = f"{BENCH}.{name.split('.')[0]}"
                for offset in range(width):
                    if text[width - 1 - offset] == "-":
                        continue
                    reference = netlist_bit(level, inner, ranged, low + offset, width)
                    if reference is None:
                        missing += 1
                        mask = mask[:width - 1 - offset] + "0" + mask[width - offset:]
                        label = f"{name}[{low + offset}]" if ranged else name
                        missing_lines.append(f"    $display(\"MISSING {reset} {point} {label}\");")
                        continue
                    instance, pin = reference
                    inverted = "~" if pin == "QN" else ""
                    lines.append(f"    value[{offset}] = {inverted}{prefix}.{instance}.{pin};")
            lines.append(f"    compare(\"{reset}\", \"{point}\", \"{name}\", {int(ranged)}, {low}, {width}, "
                         f"{width}'b{expected}, {width}'b{mask});")
        lines.append("  endtask")
        lines.append("")
        bits = sum(listed_bits(text) for _, _, _, _, text in items)
        counts.append(f"    $display(\"list {reset} {point} bits {bits} missing {missing}\");")

    lines.append("  task automatic check_values(input string reset, input string point);")
    lines.append("    checked = 0;")
    lines.append("    mismatches = 0;")
    lines.append("    case ({reset, \" \", point})")
    for reset, point in sorted(entries):
        lines.append(f"      \"{reset} {point}\": check_{reset}_{point}();")
    lines.append("      default: $display(\"MISSING sample %s %s in the list\", reset, point);")
    lines.append("    endcase")
    lines.append("    $display(\"checked %s %s bits %0d mismatches %0d at %0t ps\", reset, point, checked, mismatches,"
                 " $time);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $display(\"list {os.path.basename(options.list)}: {header.lstrip('# ')}\");")
    lines += counts + missing_lines
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"reset values: watcher for the {options.design} in {options.out}")


# VERDICT
def judge(options):
    limits = common.load_limits()["reset"]
    need = {"core": ("core_clk", limits["core_reset_cycles"]),
            "csr": ("csr_clk_out", limits["csr_reset_csr_cycles"]),
            "rx": ("core_clk", limits["rx_reset_cycles"])}
    _, entries = read_list(options.list)
    expected = {key: sum(listed_bits(text) for _, _, _, _, text in items) for key, items in entries.items()}
    misses = []
    rows = []
    for entry in options.log:
        design, _, path = entry.partition("=")
        if not os.path.exists(path):
            raise common.CheckError(f"{design}: {path} is missing")
        with open(path) as handle:
            text = handle.read()
        if not re.search(r"^reset values run done$", text, re.M):
            misses.append(f"{design}: the run did not reach its end ({path})")
        bench = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
        for reset, point, bits, missing in re.findall(r"^list (\w+) (\w+) bits (\d+) missing (\d+)$", text, re.M):
            if int(bits) != expected.get((reset, point), -1):
                misses.append(f"{design}: the watcher lists {bits} bits for {reset} {point}, the list "
                              f"{expected.get((reset, point), 0)}")
            if int(missing) > 0:
                misses.append(f"{design}: {missing} listed bits of {reset} {point} have no register")
        for line in re.findall(r"^MISSING .*$", text, re.M)[:20]:
            print(f"{design}: {line}")
        for line in re.findall(r"^MISMATCH .*$", text, re.M)[:40]:
            print(f"{design}: {line}")
        held = re.findall(r"^reset (\w+) alone (\d) from (\d+) to (\d+) ps: (\d+) core_clk edges, (\d+) csr_clk_out "
                          r"edges, (\d+) requests outstanding$", text, re.M)
        checks = re.findall(r"^checked (\w+) (\w+) bits (\d+) mismatches (\d+) at (\d+) ps$", text, re.M)
        for reset, point in sorted(entries):
            port = RESET_PORTS[reset]
            clock, length = need["rx" if reset.startswith("rx") else reset]
            alone = [row for row in held if row[0] == reset and row[1] == "1"]
            at_length = [row for row in alone if int(row[4 if clock == "core_clk" else 5]) == length]
            done = [row for row in checks if row[0] == reset and row[1] == point]
            if not alone:
                misses.append(f"{design}: {port} was never asserted alone")
            elif len(at_length) != len(alone):
                misses.append(f"{design}: {port} alone held other than {length} {clock} edges")
            elif not any(int(row[6]) > 0 for row in alone):
                misses.append(f"{design}: {port} was never asserted alone with requests outstanding")
            if not done:
                misses.append(f"{design}: {port} {point} was never checked")
            for _, _, bits, mismatches, time in done:
                if int(bits) != expected[(reset, point)]:
                    misses.append(f"{design}: {port} {point} at {time} ps compared {bits} of "
                                  f"{expected[(reset, point)]} listed bits")
                if int(mismatches) > 0:
                    misses.append(f"{design}: {port} {point} at {time} ps: {mismatches} register bits off "
                                  "their reset values")
            edges = ", ".join(f"{row[4]}/{row[5]}, {row[6]} out" for row in alone) or "none"
            rows.append([design, port, point, edges, str(len(done)),
                         " ".join(row[2] for row in done) or "0",
                         str(sum(int(row[3]) for row in done)) if done else "-"])
        note = bench[-1] if bench else "no verdict"
        exit_status = re.search(r"^simulator exit (\d+)$", text, re.M)
        print(f"{design}: {path}, simulator exit {exit_status.group(1) if exit_status else 'unknown'}, bench "
              f"verdict {note} (the bench's own checks are not judged here)")
    for path in options.build:
        print(common.build_of(path))
    print(f"List: {options.list}. Edges: core_clk/csr_clk_out edges that each reset alone was held, and the "
          "requests outstanding when it was asserted.\n")
    print(common.table(["design", "reset", "sample", "edges", "samples", "bits compared", "mismatches"], rows))
    print()
    common.verdict("reset values", list(dict.fromkeys(misses)))


# RUN SETTINGS
def write_arguments(options):
    limits = common.load_limits()["reset"]
    with open(options.out, "w") as handle:
        for name in ("core_reset_cycles", "csr_reset_csr_cycles", "rx_reset_cycles"):
            handle.write(f"+{name}={limits[name]}\n")


# CSR TEST VERDICT
def judge_csr(options):
    limits = common.load_limits()["reset"]
    misses = []
    rows = []
    for entry in options.log:
        design, _, path = entry.partition("=")
        if not os.path.exists(path):
            raise common.CheckError(f"{design}: {path} is missing")
        with open(path) as handle:
            text = handle.read()
        summary = re.search(r"^csr reset test: (\d+) reads, (\d+) mismatches$", text, re.M)
        held = re.findall(r"^csr reset alone: (\d+) csr_clk_out edges$", text, re.M)
        bench = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
        exit_status = re.search(r"^simulator exit (\d+)$", text, re.M)
        for line in re.findall(r"^register .*$", text, re.M):
            if "as expected" not in line:
                print(f"{design}: {line}")
        if not summary:
            misses.append(f"{design}: the test did not reach its end ({path})")
        elif int(summary.group(2)) > 0:
            misses.append(f"{design}: {summary.group(2)} of {summary.group(1)} register reads wrong")
        if len(held) != 1 or int(held[0]) != limits["csr_reset_csr_cycles"]:
            misses.append(f"{design}: the csr reset did not span {limits['csr_reset_csr_cycles']} csr_clk_out edges "
                          f"({', '.join(held) or 'no reset'})")
        if not exit_status or exit_status.group(1) != "0":
            misses.append(f"{design}: simulator exit {exit_status.group(1) if exit_status else 'unknown'}")
        rows.append([design, summary.group(1) if summary else "-", summary.group(2) if summary else "-",
                     held[0] if held else "-", bench[-1] if bench else "-"])
    for path in options.build:
        print(common.build_of(path))
    print("The bench's own checks are not judged here, and its verdict is shown for reference.\n")
    print(common.table(["design", "reads", "wrong", "csr_clk_out edges in reset", "bench"], rows))
    print()
    common.verdict("csr reset", misses)


def main():
    parser = argparse.ArgumentParser(description="Watcher of the reset values, and the verdict on its runs.")
    parser.add_argument("action", choices=("arguments", "watcher", "judge", "judge-csr"))
    parser.add_argument("--list", help="registers with reset values")
    parser.add_argument("--design", choices=("rtl", "netlist"), default="rtl")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--out", help="watcher to write")
    parser.add_argument("--log", action="append", default=[], help="DESIGN=LOG, read by 'judge'")
    parser.add_argument("--build", action="append", default=[], help="a netlist that the runs read")
    options = parser.parse_args()
    if options.action == "arguments":
        write_arguments(options)
    elif options.action == "watcher":
        write_watcher(options)
    elif not options.log:
        raise common.CheckError("no run to judge")
    elif options.action == "judge":
        judge(options)
    else:
        judge_csr(options)


if __name__ == "__main__":
    common.run("reset values", main)
