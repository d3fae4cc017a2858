#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re

import common

# Resets of one domain alone, and where each is sampled. The csr domain takes a core reset only
# once csr_clk runs again after it, so its registers are sampled once more while it is still held.
RESETS = {
    "core": ("core_rst_n", ("end", "after")),
    "csr": ("csr_rst_n", ("end",)),
    "rx0": ("rx_rst_n0", ("end",)),
    "rx1": ("rx_rst_n1", ("end",)),
    "rx2": ("rx_rst_n2", ("end",)),
    "rx3": ("rx_rst_n3", ("end",)),
}
VARIANTS = 4
RANDOM_SEEDS = (11, 12, 13, 14, 15, 16, 17, 18)
SOURCE_FOLDERS = ("common", "channel", "top")
AFTER_RELEASE = 14
AFTER_CLOCK = "csr_clk"


# RTL REGISTERS
# A register is a module-level four-state variable that an always_ff block assigns. Two-state
# variables (bit, int) serve the assertions alone and are left out. The SRAM and clock gate
# models are not part of the list, because the netlists hold them as cells.
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def remove_blocks(text, opener, closer):
    pattern = re.compile(rf"\b{opener}\b.*?\b{closer}\b", re.S)
    return pattern.sub(" ", text)


def skip_parentheses(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise common.CheckError("unbalanced parentheses in the RTL")


# Procedural blocks as (keyword, start, end, event control, body)
def procedural_blocks(text):
    blocks = []
    for match in re.finditer(r"\b(always_ff|always_comb|always_latch|always|initial|final)\b", text):
        position = match.end()
        event_start = position
        event = re.match(r"\s*@\s*", text[position:])
        if event:
            position += event.end()
            if text.startswith("(", position):
                position = skip_parentheses(text, position)
            else:
                position += re.match(r"\*|\w+", text[position:]).end()
        depth = 0
        tokens = re.compile(r"\b(begin|end|case|endcase)\b|;")
        for token in tokens.finditer(text, position):
            word = token.group(1)
            if word in ("begin", "case"):
                depth += 1
            elif word in ("end", "endcase"):
                depth -= 1
            if depth == 0 and (word in ("end", "endcase") or token.group(0) == ";"):
                blocks.append((match.group(1), match.start(), token.end(), text[event_start:position],
                               text[position:token.end()]))
                break
    return blocks


CONDITION = re.compile(r"\b(if|for|while|case|unique|priority)\s*\(")
ASSIGNED = re.compile(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*|\.\s*\w+\s*)*(<=|(?<![<>!=])=(?!=))")


def assigned_names(body):
    # Conditions go first, so that a comparison is never read as an assignment.
    text = body
    while True:
        match = CONDITION.search(text)
        if not match:
            break
        end = skip_parentheses(text, match.end() - 1)
        text = text[:match.start()] + " " + text[end:]
    while True:
        inner = re.sub(r"\[[^\[\]]*\]", "", text)
        if inner == text:
            break
        text = inner
    names = set()
    for statement in text.split(";"):
        match = ASSIGNED.search(statement)
        if match:
            names.add(match.group(1))
    return names


DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:var\s+)?(logic|reg|bit|int|integer|byte|shortint|"
                         r"longint|\w+_t)\b\s*((?:\[[^\]]*\]\s*)*)([^;\n]*)", re.M)


def declared_variables(text):
    four_state = set()
    two_state = set()
    for match in DECLARATION.finditer(text):
        kind = match.group(1)
        for item in match.group(3).split(","):
            name = re.match(r"\s*([A-Za-z_]\w*)", item)
            if not name:
                continue
            if kind in ("logic", "reg") or kind.endswith("_t"):
                four_state.add(name.group(1))
            else:
                two_state.add(name.group(1))
    return four_state - two_state


def read_modules(rtl):
    files = []
    for folder in SOURCE_FOLDERS:
        files += sorted(glob.glob(os.path.join(rtl, folder, "*.sv")))
    if not files:
        raise common.CheckError(f"no RTL under {rtl}")
    module_text = {}
    for path in files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module_text[match.group(1)] = match.group(2)
    modules = {}
    for name, text in module_text.items():
        outer = remove_blocks(text, "function", "endfunction")
        outer = remove_blocks(outer, "task", "endtask")
        blocks = procedural_blocks(outer)
        registers = {}
        for keyword, _, _, event, body in blocks:
            if keyword == "always_ff":
                clock = re.search(r"posedge\s+(\w+)", event)
                for register in assigned_names(body):
                    registers[register] = clock.group(1) if clock else ""
        module_level = outer
        for _, start, end, _, _ in reversed(blocks):
            module_level = module_level[:start] + " " + module_level[end:]
        declared = declared_variables(module_level)
        registers = {register: clock for register, clock in registers.items() if register in declared}
        instances = {}
        for other in module_text:
            for match in re.finditer(rf"\b{other}\b\s*", outer):
                position = match.end()
                if outer.startswith("#", position):
                    position = skip_parentheses(outer, outer.index("(", position))
                instance = re.match(r"\s*([A-Za-z_]\w*)\s*\(", outer[position:])
                if instance:
                    instances[instance.group(1)] = other
        modules[name] = {"registers": registers, "instances": instances}
    return files, modules


def sources_sum(files):
    digest = hashlib.md5()
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:8]


# VALUE CHANGE DUMPS
# Each sample of a run is one $dumpvars or $dumpall block, in the order of the run's sample lines.
def read_dump(path, top_module, modules):
    variables = {}
    scopes = []
    types = []
    snapshots = []
    seen = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "$scope":
            name = words[2]
            if not scopes:
                kind = None
            elif len(scopes) == 1:
                kind = top_module if name == "dut" else None
            else:
                parent = types[-1]
                base = name.split("[")[0]
                kind = modules.get(parent, {}).get("instances", {}).get(base, parent) if parent else None
            scopes.append(name)
            types.append(kind)
        elif words[0] == "$upscope":
            scopes.pop()
            types.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            low = 0
            ranged = len(words) > 6 and words[5].startswith("[")
            if ranged:
                bounds = words[5].strip("[]").split(":")
                low = min(int(bounds[0]), int(bounds[-1]))
            kind = types[-1] if types else None
            if kind in modules:
                seen.setdefault(kind, set()).add(name.split("[")[0])
            if kind in modules and name.split("[")[0] in modules[kind]["registers"]:
                path_name = ".".join(scopes[2:] + [name])
                clock = modules[kind]["registers"][name.split("[")[0]]
                variables.setdefault(code, []).append((path_name, width, low, ranged, clock))
        elif words[0] in ("$dumpvars", "$dumpall"):
            values = {}
            while index < len(lines) and lines[index].strip() != "$end":
                line = lines[index].strip()
                index += 1
                if not line:
                    continue
                if line[0] in "bB":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:]
                if code in variables:
                    values[code] = value.lower()
            snapshots.append(values)
    for kind, names in seen.items():
        absent = set(modules[kind]["registers"]) - names
        if absent:
            raise common.CheckError(f"{path}: {kind} registers {' '.join(sorted(absent))} are not in the dump")
    return variables, snapshots


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


# Bits of every register in one sample: {(path, bit): '0', '1' or 'x'}
SHAPES = {}


def sample_bits(variables, snapshot):
    bits = {}
    for code, entries in variables.items():
        if code not in snapshot:
            raise common.CheckError(f"dump gives no value for {entries[0][0]}")
        for path_name, width, low, ranged, clock in entries:
            SHAPES[path_name] = (width, low, ranged, clock)
            value = widen(snapshot[code], width)
            for offset in range(width):
                character = value[width - 1 - offset]
                bit = low + offset if ranged else None
                bits[(path_name, bit)] = character if character in "01" else "x"
    return bits


# RUNS
def run_list():
    runs = []
    for reset in RESETS:
        for hold in (1, 0):
            for variant in range(VARIANTS):
                runs.append((f"{reset}_h{hold}_v{variant}_x", reset, hold, variant, None))
            for number, seed in enumerate(RANDOM_SEEDS):
                runs.append((f"{reset}_h{hold}_r{seed}", reset, hold, number % VARIANTS, seed))
    return runs


def write_runs(options):
    limits = common.load_limits()["reset"]
    os.makedirs(options.dir, exist_ok=True)
    with open(os.path.join(options.dir, "runs.txt"), "w") as handle:
        for name, reset, hold, variant, seed in run_list():
            arguments = [f"+reset={reset}", f"+hold={hold}", f"+variant={variant}",
                         f"+core_reset_cycles={limits['core_reset_cycles']}",
                         f"+csr_reset_csr_cycles={limits['csr_reset_csr_cycles']}",
                         f"+rx_reset_cycles={limits['rx_reset_cycles']}", f"+after_release={AFTER_RELEASE}",
                         f"+dump={os.path.join(options.dir, name + '.vcd')}"]
            if seed is not None:
                arguments += ["+random_inputs", f"+seed={seed}"]
            handle.write(f"{name} {'random:' + str(seed) if seed is not None else 'unknown'} {' '.join(arguments)}\n")
    print(f"reset values: {len(run_list())} runs listed in {options.dir}/runs.txt")


def read_run(directory, name, reset, modules, limits):
    log = os.path.join(directory, name + ".log")
    dump = os.path.join(directory, name + ".vcd")
    if not os.path.exists(log) or not os.path.exists(dump):
        raise common.CheckError(f"run {name} left no log or dump in {directory}")
    with open(log) as handle:
        text = handle.read()
    edges = re.search(r"^reset \S+ hold \d variant \d: (\d+) core_clk edges, (\d+) csr_clk edges$", text, re.M)
    points = re.findall(r"^sample \d+ (\w+) at \d+ ps$", text, re.M)
    if not edges or list(points) != list(RESETS[reset][1]):
        raise common.CheckError(f"{log}: the run did not reach its samples")
    if reset == "csr":
        if int(edges.group(2)) != limits["csr_reset_csr_cycles"]:
            raise common.CheckError(f"{log}: the csr reset spanned {edges.group(2)} csr_clk edges")
    elif int(edges.group(1)) != limits[f"{'core' if reset == 'core' else 'rx'}_reset_cycles"]:
        raise common.CheckError(f"{log}: the reset spanned {edges.group(1)} core_clk edges")
    variables, snapshots = read_dump(dump, "kinross_etc", modules)
    if not variables or len(snapshots) != len(points):
        raise common.CheckError(f"{dump}: {len(snapshots)} samples and {len(variables)} registers")
    return {point: sample_bits(variables, snapshot) for point, snapshot in zip(points, snapshots)}


# A bit is listed for a reset when every four-state run with the reset held gives it one known
# value and every random-start run with it held agrees. A bit that the four-state runs without
# the reset also give that value owes it to no reset, or to a branch taken on an unknown
# condition, and is left out.
def agreed(samples):
    value = None
    for bits in samples:
        if value is None:
            value = dict(bits)
            continue
        for key, character in bits.items():
            if value.get(key) != character:
                value[key] = "x"
    return {key: character for key, character in value.items() if character != "x"}


def derive(options):
    limits = common.load_limits()["reset"]
    files, modules = read_modules(options.rtl)
    registers = sum(len(module["registers"]) for module in modules.values())
    runs = run_list()
    entries = []
    rows = []
    all_bits = None
    for reset, (port, points) in RESETS.items():
        loaded = {}
        for name, run_reset, hold, variant, seed in runs:
            if run_reset == reset:
                loaded[(hold, seed is None, name)] = read_run(options.dir, name, reset, modules, limits)
        for point in points:
            def group(hold, unknown):
                return [bits[point] for (h, u, _), bits in loaded.items() if h == hold and u == unknown]
            four_state = agreed(group(1, True))
            random_start = group(1, False)
            baseline = agreed(group(0, True))
            if all_bits is None:
                all_bits = len(group(1, True)[0])
            listed = {}
            refuted = 0
            excluded = 0
            other_clock = 0
            for key, value in four_state.items():
                if any(bits[key] != value for bits in random_start):
                    refuted += 1
                elif baseline.get(key) == value:
                    excluded += 1
                elif point == "after" and SHAPES[key[0]][3] != AFTER_CLOCK:
                    other_clock += 1
                else:
                    listed[key] = value
            rows.append([port, point, len(four_state), refuted, excluded, other_clock, len(listed)])
            entries.append((reset, point, listed))
    write_list(options, files, entries)
    print(f"RTL: {len(files)} files, {registers} register names, {all_bits} register bits per sample")
    print("Known: one value in every four-state run with the reset held. Refuted: a random-start run "
          "disagreed. Without reset: every four-state run without the reset gave the same value. After the "
          f"core reset, {AFTER_RELEASE} core_clk cycles on, only registers on {AFTER_CLOCK} are listed.\n")
    print(common.table(["reset", "sample", "known", "refuted", "without reset", "not csr_clk", "listed"], rows))


# LIST FILE
# One line a register: reset, sample, hierarchical name below the top, its declared bit range
# and the listed value, in binary from the high bit with '-' for a bit that is not listed. A
# one-bit register without a range has '-' for its range.
def write_list(options, files, entries):
    lines = []
    for reset, point, listed in entries:
        grouped = {}
        for (path_name, bit), value in listed.items():
            grouped.setdefault(path_name, {})[bit] = value
        for path_name in sorted(grouped):
            bits = grouped[path_name]
            width, low, ranged, _ = SHAPES[path_name]
            if not ranged:
                lines.append(f"{reset} {point} {path_name} - {bits[None]}")
                continue
            high = low + width - 1
            value = "".join(bits.get(bit, "-") for bit in range(high, low - 1, -1))
            lines.append(f"{reset} {point} {path_name} [{high}:{low}] {value}")
    with open(options.out, "w") as handle:
        handle.write(f"# Written by checks/reset_values.py from the four-state and random-start runs of "
                     f"checks/reset_values_tb.sv on {len(files)} files of rtl/{{{','.join(SOURCE_FOLDERS)}}} "
                     f"(sum {sources_sum(files)}), {options.label}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{options.out}: {len(lines)} lines")


def main():
    parser = argparse.ArgumentParser(description="Registers with reset values, derived from the RTL.")
    parser.add_argument("action", choices=("runs", "derive", "registers"))
    parser.add_argument("--dir", help="folder of the runs")
    parser.add_argument("--rtl", default="rtl", help="RTL folder of the reference")
    parser.add_argument("--out", help="list to write")
    parser.add_argument("--label", default="", help="what the reference RTL is, for the list's first line")
    options = parser.parse_args()
    if options.action == "runs":
        write_runs(options)
    elif options.action == "registers":
        _, modules = read_modules(options.rtl)
        for name in sorted(modules):
            print(name, " ".join(f"{register}@{clock}" for register, clock in sorted(modules[name]["registers"].items())))
            print("  instances", " ".join(f"{key}:{value}" for key, value in sorted(modules[name]["instances"].items())))
    else:
        derive(options)


if __name__ == "__main__":
    common.run("reset values", main)
