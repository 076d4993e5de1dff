#!/usr/bin/env python3
import os
import re
import sys

TRANSISTOR = re.compile(r"^sky130_fd_pr__(special_)?[np]fet_")
DECIMAL = re.compile(r"^(\d+\.?\d*|\.\d+)$")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)(\s+TRISTATE)?\s*;\s*$")
DEVICE_PARAMETERS = {"w", "l", "m", "mult", "nf", "ad", "as", "pd", "ps", "nrd", "nrs"}


def fail(message):
    sys.exit(f"macro_antenna: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_cards(path):
    cards = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith("*"):
            continue
        if "$" in text or ";" in text:
            fail(f"{path}:{number}: inline comments are not read")
        if text.startswith("+"):
            if not cards:
                fail(f"{path}:{number}: continuation without a card")
            cards[-1][1].extend(text[1:].lower().split())
            continue
        cards.append((number, text.lower().split()))
    return cards


def split_parameters(path, number, tokens):
    nodes = []
    parameters = {}
    for token in tokens:
        if "=" in token:
            key, _, value = token.partition("=")
            if not key or not value:
                fail(f"{path}:{number}: cannot read parameter '{token}'")
            parameters[key] = value
        elif parameters:
            fail(f"{path}:{number}: node '{token}' after parameters")
        else:
            nodes.append(token)
    return nodes, parameters


def read_netlist(path):
    subckts = {}
    current = None
    for number, tokens in read_cards(path):
        keyword = tokens[0]
        if keyword == ".subckt":
            if current is not None:
                fail(f"{path}:{number}: nested .subckt")
            name = tokens[1]
            ports, parameters = split_parameters(path, number, tokens[2:])
            if parameters or len(set(ports)) != len(ports):
                fail(f"{path}:{number}: cannot read the port list of {name}")
            if name in subckts:
                fail(f"{path}:{number}: {name} is defined twice")
            current = {"ports": ports, "elements": []}
            subckts[name] = current
        elif keyword == ".ends":
            if current is None:
                fail(f"{path}:{number}: .ends without .subckt")
            current = None
        elif keyword == ".end":
            break
        elif keyword.startswith("."):
            fail(f"{path}:{number}: card {keyword} is not read")
        elif current is None:
            fail(f"{path}:{number}: element outside a subcircuit")
        else:
            nodes, parameters = split_parameters(path, number, tokens[1:])
            current["elements"].append((number, keyword[0], nodes, parameters))
    if current is not None:
        fail(f"{path}: last subcircuit has no .ends")
    return subckts


def decimal(path, number, parameters, key, default=None):
    value = parameters.get(key, default)
    if value is None:
        fail(f"{path}:{number}: transistor without {key}")

    # bare numbers are microns in this kit. Suffixes and exponents are refused, since their meaning
    # depends on the scale option of the deck that includes the netlist.
    if not DECIMAL.match(str(value)):
        fail(f"{path}:{number}: cannot read {key}={value}")
    return float(value)


def gate_area(path, number, parameters):
    unknown = set(parameters) - DEVICE_PARAMETERS
    if unknown:
        fail(f"{path}:{number}: transistor parameter {sorted(unknown)[0]} is not read")

    # the finger convention differs between models, so fingered devices are refused rather than guessed
    if decimal(path, number, parameters, "nf", "1") != 1:
        fail(f"{path}:{number}: fingered transistor (nf) is not read")
    width = decimal(path, number, parameters, "w")
    length = decimal(path, number, parameters, "l")
    count = decimal(path, number, parameters, "m", "1") * decimal(path, number, parameters, "mult", "1")
    return width * length * count


class Tracer:
    def __init__(self, path, subckts):
        self.path = path
        self.subckts = subckts
        self.areas = {}
        self.open = set()

    def net_area(self, name, net):
        key = (name, net)
        if key in self.areas:
            return self.areas[key]
        if key in self.open:
            fail(f"{self.path}: {name} instantiates itself")
        self.open.add(key)
        total = 0.0
        for number, kind, nodes, parameters in self.subckts[name]["elements"]:
            if net in nodes:
                total += self.element_area(number, kind, nodes, parameters, net)
        self.open.discard(key)
        self.areas[key] = total
        return total

    def element_area(self, number, kind, nodes, parameters, net):
        # gates count, and a net that meets only a channel stops there
        if kind == "m":
            if len(nodes) != 5 or not TRANSISTOR.match(nodes[4]):
                fail(f"{self.path}:{number}: cannot read transistor nodes")
            return gate_area(self.path, number, parameters) if nodes[1] == net else 0.0
        if kind != "x":
            fail(f"{self.path}:{number}: element {kind} on traced net {net} is not read")

        master = nodes[-1]
        terminals = nodes[:-1]
        if TRANSISTOR.match(master):
            if len(terminals) != 4:
                fail(f"{self.path}:{number}: cannot read transistor nodes")
            return gate_area(self.path, number, parameters) if terminals[1] == net else 0.0
        if master not in self.subckts:
            fail(f"{self.path}:{number}: traced net {net} meets undefined {master}")

        ports = self.subckts[master]["ports"]
        if len(ports) != len(terminals):
            fail(f"{self.path}:{number}: {master} takes {len(ports)} nodes, given {len(terminals)}")
        if set(parameters) - {"m"}:
            fail(f"{self.path}:{number}: instance parameters of {master} are not read")
        count = decimal(self.path, number, parameters, "m", "1")
        area = sum(self.net_area(master, port) for port, terminal in zip(ports, terminals) if terminal == net)
        return area * count


def input_pins(path, lines, macro):
    pins = []
    macros = []
    pin = None
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "MACRO" and len(tokens) == 2:
            macros.append(tokens[1])
        elif tokens[0] == "PIN" and len(tokens) == 2:
            pin = tokens[1]
        elif tokens[0] == "END" and pin is not None and tokens[1:] == [pin]:
            pin = None
        elif tokens[0].startswith("ANTENNAGATEAREA"):
            fail(f"{path}:{number}: the LEF already carries a gate area")
        elif tokens[0] == "DIRECTION":
            match = DIRECTION.match(line)
            if not match or pin is None:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if match.group(1) == "INPUT":
                pins.append((number, pin))
    if macros != [macro]:
        fail(f"{path}: expected exactly macro {macro}, found {' '.join(macros) or 'none'}")
    if not pins:
        fail(f"{path}: no input pin")
    return pins


def format_area(area):
    return f"{area:.6f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 5:
        fail("usage: macro_antenna.py LEF SPICE SUBCKT OUT_LEF")
    lef_path, spice_path, macro, out_path = sys.argv[1:]

    lines = read_lines(lef_path)
    pins = input_pins(lef_path, lines, macro)
    subckts = read_netlist(spice_path)
    top = macro.lower()
    if top not in subckts:
        fail(f"{spice_path}: no subcircuit {macro}")

    # trace every input pin
    tracer = Tracer(spice_path, subckts)
    ports = set(subckts[top]["ports"])
    areas = {}
    untraced = []
    for number, pin in pins:
        net = pin.lower()
        if net not in ports:
            untraced.append(f"{pin} (not a port of {macro})")
            continue
        area = tracer.net_area(top, net)
        if area <= 0.0:
            untraced.append(f"{pin} (reaches no transistor gate)")
            continue
        areas[number] = area
    if untraced:
        fail(f"{len(untraced)} input pins not traced: " + ", ".join(untraced))

    # gate area after each input direction
    output = []
    for number, line in enumerate(lines, 1):
        output.append(line)
        if number in areas:
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA {format_area(areas[number])} ;")

    temporary = out_path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(temporary, out_path)


if __name__ == "__main__":
    main()
