#!/usr/bin/env python3
"""Largest change of each timing arc between two Liberty views of one block."""

import argparse
import re
import sys


def arcs(path):
    """Values of every table, keyed by pin, related pin, timing type and table name."""
    tables = {}
    area = None
    pin = related = kind = table = None
    values = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*area\s*:\s*([-\d.eE]+)", line)
            if match and area is None and pin is None:
                area = float(match.group(1))
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                related = kind = None
                continue
            match = re.match(r"\s*timing\s*\(", line)
            if match:
                related = kind = None
                continue
            match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?", line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*\"?([^\";]+)\"?", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", line)
            if match:
                table = match.group(1)
                continue
            match = re.match(r"\s*values\s*\((.*)", line)
            if match and table:
                values = match.group(1)
                if ");" not in line:
                    continue
            if values is not None:
                if not line.lstrip().startswith("values"):
                    values += line
                if ");" in values:
                    numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values)]
                    tables[(pin, related or "-", kind or "combinational", table)] = numbers
                    values = None
                    table = None
    if not tables:
        sys.exit(f"compare_liberty: no timing table in {path}")
    return area, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    area_before, before = arcs(args.before)
    area_after, after = arcs(args.after)
    if set(before) != set(after):
        print(f"arcs only before: {len(set(before) - set(after))}, only after: {len(set(after) - set(before))}")
    changes = []
    for key in set(before) & set(after):
        if len(before[key]) != len(after[key]):
            sys.exit(f"compare_liberty: table sizes differ at {key}")
        delta = max(abs(a - b) for a, b in zip(before[key], after[key]))
        changes.append((delta, key))
    changes.sort(key=lambda change: (change[0], str(change[1])), reverse=True)
    moved = [change for change in changes if change[0] > 0]
    print(f"area {area_before} to {area_after}")
    print(f"{len(changes)} tables, {len(moved)} moved, largest change {changes[0][0] * 1000:.1f} ps")
    for delta, (pin, related, kind, table) in changes[:args.top]:
        print(f"  {delta * 1000:7.1f} ps  {pin} from {related} ({kind}, {table})")


if __name__ == "__main__":
    main()
