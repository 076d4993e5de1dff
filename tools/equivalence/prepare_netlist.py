#!/usr/bin/env python3
import argparse
import re
import sys


def physical_masters(lef_files):
    masters = set()
    for path in lef_files:
        name = None
        drives = False
        direction = None
        use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    drives = False
                elif words[0] == "PIN":
                    direction = None
                    use = None
                elif words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "USE" and name is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and name is not None:
                    if words[1] == name:
                        if not drives:
                            masters.add(name)
                        name = None
                    elif direction in ("OUTPUT", "INOUT") and use not in ("POWER", "GROUND"):
                        drives = True
    return masters


def statements(text):
    statement = []
    for line in text.splitlines(keepends=True):
        bare = line.strip()
        if not statement and (bare.startswith("//") or (bare.startswith("/*") and bare.endswith("*/"))):
            yield line
            continue
        statement.append(line)
        if line.rstrip().endswith(";") or line.strip().startswith("endmodule"):
            yield "".join(statement)
            statement = []
    if statement:
        yield "".join(statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    masters = physical_masters(args.lef)
    if not masters:
        sys.exit("prepare_netlist: no physical-only cells found in the LEF files")
    removed_ports = set(args.remove_port)
    seen_ports = set()
    dropped = {}

    with open(args.netlist) as source:
        text = source.read()

    # Ports to remove leave the header and become plain wires, so the cells
    # that drove them stay connected and nothing is compared there.
    out = []
    for statement in statements(text):
        words = statement.split()
        if not words:
            out.append(statement)
            continue
        if words[0] == "module":
            head, _, tail = statement.partition("(")
            ports, _, rest = tail.rpartition(")")
            kept = [port for port in (p.strip() for p in ports.split(",")) if port not in removed_ports]
            out.append(head + "(" + ",\n    ".join(kept) + ")" + rest)
            continue
        if words[0] in ("input", "output", "inout"):
            name = words[-1].rstrip(";")
            if name in removed_ports:
                seen_ports.add(name)
                out.append(re.sub(r"\b(input|output|inout)\b", "wire", statement, count=1))
                continue
        if words[0] in masters:
            dropped[words[0]] = dropped.get(words[0], 0) + 1
            continue
        out.append(statement)

    missing = removed_ports - seen_ports
    if missing:
        sys.exit("prepare_netlist: ports not found: " + " ".join(sorted(missing)))

    with open(args.output, "w") as result:
        result.write("".join(out))
    for master, count in sorted(dropped.items()):
        print(f"dropped {count} {master}")
    print(f"removed ports: {' '.join(sorted(seen_ports)) or 'none'}")


if __name__ == "__main__":
    main()
