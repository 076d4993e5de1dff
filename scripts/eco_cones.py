#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, for a functional ECO.

A cone ends at registers, clock gates, memories and ports, whose names the routed
database keeps.
"""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")


def liberty_pins(paths):
    """Direction of every pin and the sequential cells of each library."""
    pins = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pins[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    pins[cell][pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    return pins, sequential


def read_netlist(path):
    """Cells with their pin connections, and the ports of the module."""
    cells = {}
    ports = set()
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            ports.add(name.strip())
    statement = []
    for line in text.splitlines():
        if not statement:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                statement = [match.group(1), match.group(2), ""]
            continue
        statement[2] += line
        if line.strip() == ");":
            master, name, body = statement
            cells[name.lstrip("\\").strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
            statement = []
    return cells, ports


def bit_port(net, ports):
    base = re.sub(r"\s*\[\d+\]$", "", net)
    return net in ports or base in ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="instance pattern, * as wildcard")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions, sequential = liberty_pins(args.lib)
    cells, ports = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cones: no view of {master} for {name}")
        for pin, net in pins.items():
            direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                sys.exit(f"eco_cones: {master} has no pin {pin}")
            if direction == "output" and net:
                drivers[net] = (name, pin)

    registers = sorted(name for name in cells
                       if cells[name][0] in sequential and any(fnmatch.fnmatchcase(name, p) for p in args.register))
    if not registers:
        sys.exit("eco_cones: no register matches " + " ".join(args.register))

    # walk back from each register's data pin to the cone's boundary
    cone = set()
    boundary = {}
    inputs = []
    pending = []
    for name in registers:
        master, pins = cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) != "input" or pin not in ("D", "DE", "SCD", "SCE", "RESET_B", "SET_B"):
                continue
            inputs.append((name, pin, net))
            pending.append(net)
    while pending:
        net = pending.pop()
        if net in boundary or net in ("1'b0", "1'b1"):
            continue
        if net not in drivers:
            if bit_port(net, ports):
                boundary[net] = ("port", net)
                continue
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if master in sequential or master not in directions or master.startswith("sky130_sram"):
            boundary[net] = ("pin", f"{driver}/{pin}")
            continue
        if driver in cone:
            continue
        cone.add(driver)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                pending.append(input_net)

    def new_net(net):
        if net in boundary or net in ("1'b0", "1'b1"):
            return net
        return args.prefix + re.sub(r"[^\w]", "_", net.lstrip("\\")).strip("_")

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist}\n")
        for net, (kind, reference) in sorted(boundary.items()):
            out.write(f"boundary\t{new_net(net)}\t{kind}\t{reference}\n")
        for name in sorted(cone):
            master, pins = cells[name]
            connections = " ".join(f"{pin}={new_net(net)}" for pin, net in sorted(pins.items()) if net)
            new_name = args.prefix + re.sub(r"[^\w]", "_", name).strip("_")
            out.write(f"cell\t{new_name}\t{master}\t{connections}\n")
        for name, pin, net in inputs:
            out.write(f"register\t{name}\t{pin}\t{new_net(net)}\n")
    print(f"eco_cones: {len(registers)} registers, {len(cone)} cone cells, {len(boundary)} boundary signals")


if __name__ == "__main__":
    main()
