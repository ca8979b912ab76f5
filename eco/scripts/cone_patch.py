#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from the patched synthesis.

Writes a Tcl data file for eco_patch.tcl: the registers, the combinational
cells of their cones with their connections, and where each cone input comes
from in the released database. With --release, also counts the cells of the
released synthesis that the change leaves without loads.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CELL_RE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\($")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_liberty(paths):
    """Pin directions and the sequential cells of the libraries."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\"?([\w$]+)\"?\)", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(|\s*clock_gating_integrated_cell", line):
                    sequential.add(cell)
    return directions, sequential


def read_top(path, top):
    """Instances of the top module: name -> (cell, {pin: net})."""
    instances = {}
    ports = set()
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+\\?(\S+?)\s*\(", line).group(1) == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            stripped = line.strip()
            if stripped.startswith("input ") or stripped.startswith("output "):
                name = stripped.rstrip(";").split()[-1]
                ports.add(clean(name))
                continue
            if stripped.startswith("assign "):
                raise SystemExit(f"unexpected assign in the netlist: {stripped}")
            if current is None:
                match = CELL_RE.match(line)
                if match and not stripped.startswith(("wire", "input", "output", "(*", "module")):
                    current = (clean(match.group(1)), clean(match.group(2)), {})
                continue
            if stripped == ");":
                instances[current[1]] = (current[0], current[2])
                current = None
                continue
            match = PIN_RE.match(line)
            if not match:
                raise SystemExit(f"unparsed netlist line: {line.rstrip()}")
            net = match.group(2).strip()
            current[2][match.group(1)] = clean(net) if net else None
    if current is not None:
        raise SystemExit("netlist ends inside an instance")
    return instances, ports


def register_name(instance):
    return instance.split("$")[0]


def drivers_of(instances, directions):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        cell_dirs = directions.get(cell)
        for pin, net in pins.items():
            if net is None:
                continue
            direction = cell_dirs.get(pin) if cell_dirs is not None else None
            if cell_dirs is None:
                direction = "block"
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def is_boundary(cell, directions, sequential):
    return cell not in directions or cell in sequential


def cone(instances, drivers, ports, directions, sequential, starts, known=frozenset()):
    """Combinational cells behind the start nets, and the nets where it stops.

    A named net that the released database still holds carries the same
    RTL signal there, so the cone stops at it rather than copying its logic.
    """
    cells = set()
    inputs = {}
    stack = list(starts)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][01]", net):
            inputs[net] = ("const", net[-1])
            continue
        driver = drivers.get(net)
        if driver is None:
            if net in ports:
                inputs[net] = ("port", net)
                continue
            raise SystemExit(f"net {net} has no driver")
        name, pin = driver
        cell, pins = instances[name]
        if not net.startswith("_") and net in known and "clip" not in net \
                and not is_boundary(cell, directions, sequential):
            inputs[net] = ("net", net)
            continue
        if is_boundary(cell, directions, sequential):
            inputs[net] = ("pin", name, pin)
            continue
        cells.add(name)
        for in_pin, in_net in pins.items():
            if directions[cell].get(in_pin) != "output" and in_net is not None:
                stack.append(in_net)
    return cells, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesis of the patched RTL")
    parser.add_argument("registers", help="file of changed register names, * as wildcard")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="baldachin_sfb")
    parser.add_argument("--release", help="synthesis of the released RTL, for the predicted removals")
    parser.add_argument("--known-nets", help="net names of the released database, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    instances, ports = read_top(args.netlist, args.top)
    drivers, _ = drivers_of(instances, directions)

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    registers = {}
    for name, (cell, pins) in instances.items():
        if cell in sequential and any(fnmatch.fnmatchcase(register_name(name), p.replace("[", "[[]"))
                                      for p in patterns):
            registers[name] = (cell, pins)
    unmatched = [p for p in patterns if not any(fnmatch.fnmatchcase(register_name(r), p.replace("[", "[[]"))
                                                for r in registers)]
    if unmatched:
        raise SystemExit(f"changed registers not found in {args.netlist}: {unmatched}")

    # Every data pin of a changed register is copied with its cone. Clocks
    # and resets are joined to the released trees by eco_patch.tcl.
    starts = []
    for name, (cell, pins) in registers.items():
        for pin, net in pins.items():
            if directions[cell].get(pin) == "input" and pin not in ("CLK", "RESET_B") and net:
                starts.append(net)
    known = set()
    if args.known_nets:
        known = {line.strip().replace("\\[", "[").replace("\\]", "]") for line in open(args.known_nets)}
    cells, inputs = cone(instances, drivers, ports, directions, sequential, starts, known)

    with open(args.out, "w") as out:
        out.write("# Generated by eco/scripts/cone_patch.py from the patched synthesis\n")
        out.write("set eco_registers {\n")
        for name in sorted(registers):
            cell, pins = registers[name]
            connections = " ".join(f"{pin} {tcl_word(net or '')}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {cell} {{{connections}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cells):
            cell, pins = instances[name]
            connections = " ".join(f"{pin} {tcl_word(net or '')}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {cell} {{{connections}}}}}\n")
        out.write("}\nset eco_inputs {\n")
        for net in sorted(inputs):
            source = " ".join(tcl_word(part) for part in inputs[net])
            out.write(f"  {{{tcl_word(net)} {source}}}\n")
        out.write("}\n")
        clocks = {}
        for name, (cell, pins) in registers.items():
            for pin in ("CLK", "RESET_B"):
                net = pins.get(pin)
                if net and net not in inputs and net not in clocks:
                    driver = drivers.get(net)
                    if driver is None and net not in ports:
                        raise SystemExit(f"{pin} net {net} of {name} has no driver")
                    clocks[net] = ("port", net) if driver is None else ("pin", *driver)
        out.write("set eco_controls {\n")
        for net in sorted(clocks):
            source = " ".join(tcl_word(part) for part in clocks[net])
            driver_cell = instances[clocks[net][1]][0] if clocks[net][0] == "pin" else "port"
            out.write(f"  {{{tcl_word(net)} {source} {driver_cell}}}\n")
        out.write("}\n")

        # Start registers on each reset net of a new register, whose reset
        # branches in the released database the new register may join
        peers = defaultdict(list)
        reset_nets = {pins.get("RESET_B") for pins in (p for _, p in registers.values())}
        for name, (cell, pins) in instances.items():
            net = pins.get("RESET_B")
            if cell in sequential and net in reset_nets and name not in registers:
                peers[net].append(name)
        out.write("set eco_reset_peers {}\n")
        for net in sorted(n for n in reset_nets if n):
            if not peers[net]:
                raise SystemExit(f"no start register shares the reset net {net}")
            names = " ".join(tcl_word(n) for n in sorted(peers[net]))
            out.write(f"dict set eco_reset_peers {tcl_word(net)} {{{names}}}\n")

    new_regs = len(registers)
    print(f"cone_patch: {new_regs} registers, {len(cells)} cone cells, {len(inputs)} cone inputs, "
          f"{len(clocks)} clock and reset nets")

    if args.release:
        # Cells of the released synthesis that only the changed registers'
        # old data pins reach, and that the change therefore leaves unloaded.
        old_instances, old_ports = read_top(args.release, args.top)
        old_drivers, old_loads = drivers_of(old_instances, directions)
        old_regs = {n for n in registers if n in old_instances}
        removed = set()
        cut = {(n, pin) for n in old_regs for pin, net in old_instances[n][1].items()
               if directions[old_instances[n][0]].get(pin) == "input" and pin not in ("CLK", "RESET_B")}
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in old_instances.items():
                if name in removed or is_boundary(cell, directions, sequential):
                    continue
                outputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "output" and net]
                alive = False
                touched = False
                for net in outputs:
                    if net in old_ports:
                        alive = True
                    for load in old_loads.get(net, []):
                        if load[0] not in removed and load not in cut:
                            alive = True
                        else:
                            touched = True
                if touched and not alive:
                    removed.add(name)
                    changed = True
        print(f"cone_patch: the released synthesis has {len(old_regs)} of these registers; "
              f"{len(removed)} of its cells are left without loads")
        print(f"PREDICTED added {len(cells) + new_regs - len(old_regs)} removed {len(removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
