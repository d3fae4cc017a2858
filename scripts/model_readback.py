#!/usr/bin/env python3
"""Time a block's Liberty model in a wrapper and compare its port slacks with the flat run."""

import argparse
import fnmatch
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
OBJECT = re.compile(r"\[(get_ports|get_pins|get_cells|get_nets|get_lib_cells|get_clocks) \{([^}]*)\}\]")


# WRAPPER NETLIST
# The block's ports are read from the head of its netlist, so that a model that lacks a port
# fails to link.
def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"^module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"^\s*(wire|assign|endmodule)\b|^\s*[A-Za-z_0-9\\]+\s+\\?\S+\s*\(", line):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        raise SystemExit(f"no ports of {module} in {netlist}")
    return ports


def write_wrapper(ports, module, path):
    lines = [f"module {module}_wrapper ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {module} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CONSTRAINTS
# The flat run's constraints as the timer wrote them. A port delay that counts from a register's
# clock pin inside the block takes that pin's arrival in the flat run instead, as the flat run
# applied it: late where the pin launches (input maximum, output minimum) and early where it
# captures. Both runs of the comparison take the delays in that form, so that the flat run's
# credit for the clock path that the reference register shares with the port's own register,
# which no run through the model can see, stays out of the comparison.
def read_commands(path):
    commands = []
    current = ""
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not current and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                current += line[:-1] + " "
                continue
            commands.append(" ".join((current + line).split()))
            current = ""
    if current:
        raise SystemExit(f"{path} ends inside a command")
    return commands


def read_references(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise SystemExit(f"{path}: cannot read '{line.strip()}'")
            arrivals[words[0]] = {"max": float(words[1]), "min": float(words[2])}
    return arrivals


def option(command, name):
    match = re.search(rf"(?:^| ){re.escape(name)} (\S+)", command)
    return match.group(1) if match else None


def resolve_reference(command, arrivals):
    reference = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", command)
    if not reference:
        return command
    verb = command.split()[0]
    pin = reference.group(1)
    if pin not in arrivals:
        raise SystemExit(f"no arrival for the reference pin {pin}")
    maximum = " -max" in command
    launches = maximum if verb == "set_input_delay" else not maximum
    shift = arrivals[pin]["max" if launches else "min"]
    value = float(command.split()[1])
    value = value + shift if verb == "set_input_delay" else value - shift
    rest = command.replace(reference.group(0), "").split()[2:]
    return f"{verb} {value:.3f} " + " ".join(rest)


def split_constraints(commands, arrivals):
    flat = []
    kept = []
    dropped = []
    clocks = set()
    generated = {}
    divided = []
    port_clocks = {}
    for command in commands:
        command = resolve_reference(command, arrivals)
        flat.append(command)
        verb = command.split()[0]
        objects = OBJECT.findall(command)
        kinds = {kind for kind, _ in objects}
        if verb == "current_design":
            continue
        if verb == "create_generated_clock":
            name = option(command, "-name")
            source = re.search(r"-source \[(get_ports|get_pins) \{([^}]*)\}\]", command)
            target = objects[-1:]
            if re.search(r" -(multiply_by|edges|edge_shift|invert|combinational|duty_cycle)\b", command):
                raise SystemExit(f"generated clock form not handled: {command}")
            if not source or not target:
                raise SystemExit(f"cannot read generated clock: {command}")
            divide = int(option(command, "-divide_by") or 1)
            generated[target[0][1]] = (name, source.group(1), source.group(2), divide)
            if target[0][0] != "get_ports":
                dropped.append(command)
                continue
            kind, pin, factor = source.group(1), source.group(2), divide
            while kind == "get_pins":
                if pin not in generated:
                    raise SystemExit(f"the source of {name} is no clock pin: {command}")
                _, kind, pin, more = generated[pin]
                factor *= more
            kept.append(f"create_generated_clock -name {name} -source [get_ports {{{pin}}}] -divide_by {factor} "
                        f"[get_ports {{{target[0][1]}}}]")
            clocks.add(name)
            if factor > 1:
                divided.append((name, pin, factor))
            continue
        if verb == "create_clock":
            if kinds <= {"get_ports"}:
                kept.append(command)
                clocks.add(option(command, "-name"))
                port_clocks[objects[-1][1]] = option(command, "-name")
            else:
                dropped.append(command)
            continue
        if verb in ("set_clock_uncertainty", "set_propagated_clock", "set_clock_latency"):
            named = [name for kind, name in objects if kind == "get_clocks"] or [command.split()[-1]]
            (kept if all(name in clocks for name in named) else dropped).append(command)
            continue
        (kept if kinds <= {"get_ports", "get_clocks"} else dropped).append(command)

    # A clock that is divided inside the block and leaves on a port reaches its registers, in the
    # model, as the master clock's pin. Paths between that port's clock and the master's pin
    # therefore take the divided period, as they do in the flat run.
    for name, source_port, factor in divided:
        if source_port not in port_clocks:
            raise SystemExit(f"no clock on {source_port}, the source of {name}")
        master = port_clocks[source_port]
        for check, count in (("setup", factor), ("hold", factor - 1)):
            kept.append(f"set_multicycle_path {count} -{check} -end -from [get_clocks {{{name}}}] "
                        f"-to [get_clocks {{{master}}}]")
            kept.append(f"set_multicycle_path {count} -{check} -start -from [get_clocks {{{master}}}] "
                        f"-to [get_clocks {{{name}}}]")
    return flat, kept, dropped


def constraints(options):
    ports = read_ports(options.netlist, options.design)
    write_wrapper(ports, options.design, options.wrapper)
    flat, kept, dropped = split_constraints(read_commands(options.constraints), read_references(options.references))
    bounded = sorted({name for command in flat if command.startswith("set_max_delay") and "-ignore_clock_latency" in command
                      for name in re.findall(r"\[get_ports \{([^}]*)\}\]", command.split(" -to ")[0])})
    bounded = sorted({re.sub(r"\[\d+\]$", "", name) for name in bounded})
    for path, lines in ((options.flat_sdc, flat), (options.model_sdc, kept), (options.dropped, dropped),
                        (options.bounded, bounded)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"{options.wrapper}: {len(ports)} ports; {options.model_sdc}: {len(kept)} constraints, "
          f"{len(dropped)} that name the block's inside left out ({options.dropped})")
    return 0


# COMPARISON
def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) == 4 and words[3] == "none":
                slacks[(words[0], words[2])] = None
            elif len(words) == 8:
                slacks[(words[0], words[2])] = (float(words[3]), words[4], words[5], words[6] == "sram",
                                                float(words[7]))
            else:
                raise SystemExit(f"{path}: cannot read '{line.strip()}'")
    if not slacks:
        raise SystemExit(f"{path} holds no port slack")
    return slacks


def compare(options):
    bounded = set()
    with open(options.bounded) as handle:
        bounded = {line.strip() for line in handle if line.strip()}
    rows = []
    misses = []
    estimates = 0
    runs = (("setup", options.as_is_setup, options.flat_setup, options.model_setup),
            ("hold", options.as_is_hold, options.flat_hold, options.model_hold))
    for check, as_is_path, flat_path, model_path in runs:
        as_is = read_slacks(as_is_path)
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        for key in sorted(set(flat) | set(model)):
            port, kind = key
            if kind != check:
                continue
            if key not in flat or key not in model or key not in as_is:
                misses.append(f"{port} {check}: reported by some runs only")
                continue
            flat_value = flat[key]
            model_value = model[key]
            if flat_value is None and model_value is None:
                continue
            credit = "-"
            if port in bounded:
                verdict = "bounded"
            elif flat_value is None or model_value is None:
                verdict = "NO"
                misses.append(f"{port} {check}: timed in one run only")
            elif any(fnmatch.fnmatchcase(port, pattern) for pattern in options.strict):
                # A view may not read better than flat timing here. It reads worse by the clock
                # reconvergence credit of the flat path, which it cannot carry, and the rest of the
                # difference is held to the common tolerance.
                difference = model_value[0] - flat_value[0]
                credit = f"{flat_value[4]:.1f}"
                optimistic = difference > options.strict_tolerance
                pessimistic = -difference - flat_value[4] > options.tolerance
                verdict = "NO" if optimistic or pessimistic else "yes"
                if optimistic:
                    misses.append(f"{port} {check}: model {model_value[0]:.1f} ps better than flat "
                                  f"{flat_value[0]:.1f} ps")
                if pessimistic:
                    misses.append(f"{port} {check}: model {model_value[0]:.1f} ps below flat {flat_value[0]:.1f} ps "
                                  f"by more than its credit of {flat_value[4]:.1f} ps and {options.tolerance:g} ps")
            else:
                difference = model_value[0] - flat_value[0]
                verdict = "yes" if abs(difference) <= options.tolerance else "NO"
                if verdict == "NO":
                    misses.append(f"{port} {check}: model {model_value[0]:.1f} ps, flat {flat_value[0]:.1f} ps")
            sram = flat_value is not None and flat_value[3]
            estimates += sram
            rows.append([port, check,
                         "-" if as_is[key] is None else f"{as_is[key][0]:.1f}",
                         "-" if flat_value is None else f"{flat_value[0]:.1f}",
                         "-" if model_value is None else f"{model_value[0]:.1f}",
                         "-" if flat_value is None or model_value is None else f"{model_value[0] - flat_value[0]:+.1f}",
                         credit, verdict, "estimate" if sram else "",
                         "-" if flat_value is None else f"{flat_value[1]} > {flat_value[2]}"])
    header = ["port", "check", "as is ps", "flat ps", "model ps", "model-flat", "credit", "within", "SRAM",
              "flat path"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    strict = ", ".join(options.strict) or "none"
    lines = [f"setup at {options.setup_corner}, hold at {options.hold_corner}; tolerance {options.tolerance:g} ps",
             f"strict ports ({strict}): the model may read at most {options.strict_tolerance:g} ps better than flat, "
             f"and worse by the flat path's clock reconvergence credit (credit) and at most {options.tolerance:g} ps "
             "more",
             "as is: flat run on the constraints as written, port delays against their reference registers",
             "flat, model: both runs on the same port delays, the reference registers' arrivals taken as numbers",
             "bounded: asynchronous input under a set_max_delay -ignore_clock_latency, which the model's check "
             "arcs cannot hold; listed, not judged",
             "estimate: the flat path passes an SRAM, whose view is typical only", ""]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    lines.append("")
    lines += [f"miss: {text}" for text in misses]
    judged = sum(1 for row in rows if row[7] in ("yes", "NO"))
    lines.append(f"model read-back of {options.design}: {'PASS' if not misses else 'FAIL'}, {judged} port checks "
                 f"judged, {len(misses)} misses, {estimates} estimates")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not misses else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("constraints", help="write the wrapper and the constraints of both runs")
    making.add_argument("--design", required=True)
    making.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    making.add_argument("--constraints", required=True, help="the flat run's constraints as written")
    making.add_argument("--references", required=True, help="the flat run's reference pin arrivals")
    making.add_argument("--wrapper", required=True)
    making.add_argument("--flat-sdc", required=True)
    making.add_argument("--model-sdc", required=True)
    making.add_argument("--dropped", required=True)
    making.add_argument("--bounded", required=True, help="ports under a set_max_delay -ignore_clock_latency")
    judging = commands.add_parser("compare", help="compare the port slacks of the runs")
    judging.add_argument("--design", required=True)
    judging.add_argument("--setup-corner", required=True)
    judging.add_argument("--hold-corner", required=True)
    for check in ("setup", "hold"):
        judging.add_argument(f"--as-is-{check}", required=True, help=f"flat {check} on the constraints as written")
        judging.add_argument(f"--flat-{check}", required=True)
        judging.add_argument(f"--model-{check}", required=True)
    judging.add_argument("--bounded", required=True, help="ports under a bound, one a line")
    judging.add_argument("--tolerance", type=float, required=True, help="ps")
    judging.add_argument("--strict", action="append", default=[], help="port pattern held to --strict-tolerance")
    judging.add_argument("--strict-tolerance", type=float, default=1.0, help="ps")
    judging.add_argument("--report", required=True)
    options = parser.parse_args()
    return constraints(options) if options.command == "constraints" else compare(options)


if __name__ == "__main__":
    sys.exit(main())
