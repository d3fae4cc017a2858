#!/usr/bin/env python3
"""Fan-in cones of the changed endpoints of a resynthesized netlist, as an edit list for the ECO."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Cells whose outputs bound a cone: registers, latches, clock gates, macros and partitions.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake|etc_channel)")
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}


def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# A register's name is its signal's, followed by the kind of flop that synthesis inferred.
FLOP_KIND = re.compile(r"\$_[A-Z0-9_]+_$")


def register_base(name):
    return FLOP_KIND.sub("", name)


def read_layout_registers(path):
    """Registers of a DEF by their signal names, with the DEF's escapes taken out."""
    registers = {}
    in_components = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[0] == "-" and len(words) > 2 and SEQUENTIAL.match(words[2]):
            name = words[1].replace("\\", "")
            registers[register_base(name)] = name
    return registers


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        sys.exit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, declaration in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
        for name in declaration.replace("[", " [").split(","):
            name = name.split()[-1] if "]" in name else name.strip()
            ports[unescape(name)] = direction
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        assigns[unescape(left)] = unescape(right)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", connections + ")"):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return ports, assigns, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--port", action="append", default=[], help="output port whose cone changes")
    parser.add_argument("--cell", action="append", default=[], help="new sequential cell, copied with its cone")
    parser.add_argument("--splice", action="append", default=[], metavar="CELL/PIN=PORT",
                        help="an input of a new cell that takes what drives PORT in the layout now")
    parser.add_argument("--layout", help="DEF of the routed layout, whose registers --register names")
    parser.add_argument("--register", action="append", default=[], metavar="PATTERN",
                        help="registers whose input cones change, by signal name; those that the layout "
                             "lacks are added")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="a register of the layout that the change keeps under a new signal name")
    parser.add_argument("--gate", action="append", default=[], metavar="EDIT",
                        help="a gate put into a net of the layout, as a gate edit without its keyword")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    ports, assigns, instances = read_netlist(arguments.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    # CONE WALK
    # Each net is either made by a copied gate or taken from the routed layout: a register's or
    # macro's output pin, an input port, or a constant.
    copied = []
    copied_names = set()
    boundary = {}
    internal = set()

    def visit(net):
        net = resolve(net)
        if net in internal or net in boundary:
            return
        if re.fullmatch(r"1'b[01]", net):
            boundary[net] = ("constant", net[-1])
            return
        if net not in drivers:
            if ports.get(net) == "input":
                boundary[net] = ("buffered_port" if arguments.layout else "port", net)
                return
            sys.exit(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if master in TIE:
            boundary[net] = ("constant", TIE[master])
            return
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", name, pin)
            return
        internal.add(net)
        # A gate with two outputs, such as a full adder, is copied once.
        if name in copied_names:
            return
        copied_names.add(name)
        copied.append(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                visit(input_net)

    roots = {}
    for port in arguments.port:
        if ports.get(port) != "output":
            sys.exit(f"{port} is not an output port")
        root = resolve(port)
        if root == port and port not in drivers:
            sys.exit(f"{port} has no driver")
        visit(root)
        roots[port] = root

    spliced = {}
    for splice in arguments.splice:
        pin_path, port = splice.split("=")
        cell, pin = pin_path.rsplit("/", 1)
        if ports.get(port) != "output":
            sys.exit(f"{port} is not an output port")
        spliced[(cell, pin)] = port

    for cell in arguments.cell:
        if cell not in instances:
            sys.exit(f"no cell {cell} in {arguments.netlist}")
        master, pins = instances[cell]
        for pin, net in pins.items():
            if directions[master].get(pin) == "input" and (cell, pin) not in spliced:
                visit(net)

    # REGISTERS
    # Every register of the resynthesis is matched to the layout's by its signal name. Those whose
    # cones change take their new cones, those that the layout lacks are added with theirs, and
    # those that the layout holds under another name or flop kind are renamed.
    renames = []
    changed = []
    added = []
    clocks = []
    if arguments.layout:
        layout = read_layout_registers(arguments.layout)
        for rename in arguments.rename:
            old, new = rename.split("=")
            if old not in layout:
                sys.exit(f"no register {old} in {arguments.layout}")
            layout[new] = layout.pop(old)
        matched = set()
        for name, (master, pins) in instances.items():
            if not SEQUENTIAL.match(master) or master.startswith("etc_channel"):
                continue
            base = register_base(name)
            selected = any(fnmatch.fnmatchcase(base, pattern) for pattern in arguments.register)
            if base in layout:
                matched.add(base)
                if layout[base] != name:
                    renames.append((layout[base], name))
                if selected:
                    changed.append(name)
            elif selected:
                added.append(name)
            else:
                sys.exit(f"register {name} is not in the layout and not named as changed")
        missing = sorted(set(layout) - matched)
        if missing:
            sys.exit(f"registers of the layout that the resynthesis lacks: {' '.join(missing[:10])}")
        for name in changed + added:
            master, pins = instances[name]
            for pin, net in pins.items():
                if directions[master].get(pin) != "input":
                    continue
                if ports.get(resolve(net)) == "input" and pin.startswith("CLK"):
                    if name in added:
                        clocks.append((name, pin, resolve(net)))
                    continue
                visit(net)

    # EDIT LIST
    # Copied gates take the prefix eco_ and their nets eco_net_, since gate and net names of the
    # resynthesis match nothing in the layout. New sequential cells keep their names.
    def net_reference(net):
        net = resolve(net)
        if net in internal:
            return f"{{net {eco_net(net)}}}"
        kind = boundary[net]
        return "{" + " ".join(kind) + "}"

    eco_nets = {}

    def eco_net(net):
        if net not in eco_nets:
            eco_nets[net] = f"eco_net_{len(eco_nets)}"
        return eco_nets[net]

    def new_name(name):
        return name if name in arguments.cell or name in added else f"eco_{name}"

    lines = []
    # Register edits name every cell first, since a cone may read a new register's output.
    for old, new in renames:
        lines.append(f"rename {{{old}}} {{{new}}}")
    # A gate goes into its net before any copied cone joins the nets around it.
    for gate in arguments.gate:
        lines.append(f"gate {gate}")
    if arguments.layout:
        for name in added + copied:
            lines.append(f"cell {{{new_name(name)}}} {instances[name][0]}")
    for name in added:
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "input" and all(clock[:2] != (name, pin) for clock in clocks):
                lines.append(f"input {{{name}}} {pin} {net_reference(net)}")
    for name, pin, port in clocks:
        lines.append(f"clock {{{name}}} {pin} {port}")
    for name in changed:
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "input" and not (ports.get(resolve(net)) == "input" and pin.startswith("CLK")):
                lines.append(f"register {{{name}}} {pin} {net_reference(net)}")
    for name in copied + arguments.cell:
        master, pins = instances[name]
        if not arguments.layout:
            lines.append(f"cell {{{new_name(name)}}} {master}")
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "output":
                if name in arguments.cell:
                    continue
                lines.append(f"output {{{new_name(name)}}} {pin} {eco_net(net)}")
            elif (name, pin) in spliced:
                lines.append(f"input {{{new_name(name)}}} {pin} {{driver {spliced[(name, pin)]}}}")
            else:
                lines.append(f"input {{{new_name(name)}}} {pin} {net_reference(net)}")
    for port, root in roots.items():
        lines.append(f"port {port} {net_reference(root)}")
    for cell in arguments.cell:
        master, pins = instances[cell]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "output":
                lines.append(f"cell_output {{{cell}}} {pin} {resolve(net)}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(copied)} gates copied, {len(arguments.cell) + len(added)} cells added, "
          f"{len(boundary)} nets taken from the layout, {len(roots)} ports")
    if arguments.layout:
        print(f"{len(changed)} registers with new cones, {len(added)} added, {len(renames)} renamed")
        for name in changed:
            print("  new cone:", name)
        for name in added:
            print("  added:", name)
        for old, new in renames:
            print("  renamed:", old, "->", new)
    for net, kind in sorted(boundary.items()):
        print("  from the layout:", " ".join(kind))


if __name__ == "__main__":
    main()
