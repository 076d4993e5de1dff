#!/usr/bin/env python3

import argparse
import re
import sys


def interpolate(points, values, x):
    """Linear interpolation in one index, held at the ends."""
    if len(points) == 1 or x <= points[0]:
        return values[0]
    for k in range(1, len(points)):
        if x <= points[k]:
            share = (x - points[k - 1]) / (points[k] - points[k - 1])
            return values[k - 1] + share * (values[k] - values[k - 1])
    return values[-1]


def evaluate(table, point):
    """A table of one or two indexes at a point given by variable name."""
    variables, indexes, values = table
    if not variables:
        return values[0]
    if len(variables) == 1:
        return interpolate(indexes[0], values, point[variables[0]])
    width = len(indexes[1])
    rows = [interpolate(indexes[1], values[k * width:(k + 1) * width], point[variables[1]])
            for k in range(len(indexes[0]))]
    return interpolate(indexes[0], rows, point[variables[0]])


def inside(table, point):
    variables, indexes, _ = table
    return all(indexes[k][0] - 1e-9 <= point[name] <= indexes[k][-1] + 1e-9 for k, name in enumerate(variables))


def grid(table):
    variables, indexes, _ = table
    if not variables:
        return [{}]
    if len(variables) == 1:
        return [{variables[0]: x} for x in indexes[0]]
    return [{variables[0]: x, variables[1]: y} for x in indexes[0] for y in indexes[1]]


def arcs(path):
    """Every table as its variables, indexes and values, keyed by pin, related pin,
    timing type and table name."""
    tables = {}
    templates = {}
    template = None
    area = None
    pin = related = kind = table = table_template = None
    values = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*lu_table_template\s*\(\s*(\S+?)\s*\)", line)
            if match:
                template = match.group(1)
                templates[template] = [[], []]
                continue
            if template is not None:
                match = re.match(r"\s*variable_\d\s*:\s*(\S+?)\s*;", line)
                if match:
                    templates[template][0].append(match.group(1))
                match = re.match(r"\s*index_\d\s*\(\s*\"([^\"]*)\"", line)
                if match:
                    templates[template][1].append([float(x) for x in match.group(1).split(",")])
                if "}" in line:
                    template = None
                continue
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
            match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(\s*([^)\s]*)", line)
            if match:
                table = match.group(1)
                table_template = match.group(2)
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
                    if table_template == "scalar":
                        tables[(pin, related or "-", kind or "combinational", table)] = ([], [], numbers)
                        values = None
                        table = None
                        continue
                    if table_template not in templates:
                        sys.exit(f"compare_liberty: table of {pin} on unknown template {table_template} in {path}")
                    variables, indexes = templates[table_template]
                    if len(numbers) != len(grid((variables, indexes, None))):
                        sys.exit(f"compare_liberty: {len(numbers)} values for template {table_template} in {path}")
                    tables[(pin, related or "-", kind or "combinational", table)] = (variables, indexes, numbers)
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
    reshaped = 0
    for key in set(before) & set(after):
        if before[key][:2] == after[key][:2]:
            delta = max(abs(a - b) for a, b in zip(before[key][2], after[key][2]))
        elif sorted(before[key][0]) == sorted(after[key][0]):
            # A table written on other index points is read at the points of the earlier view
            # that lie inside the range of both, since neither is extrapolated.
            reshaped += 1
            points = [point for point in grid(before[key]) if inside(after[key], point)]
            if not points:
                sys.exit(f"compare_liberty: {key} has no index point inside both views")
            delta = max(abs(evaluate(before[key], point) - evaluate(after[key], point)) for point in points)
        else:
            sys.exit(f"compare_liberty: {key} has the variables {before[key][0]} and {after[key][0]}")
        changes.append((delta, key))
    changes.sort(key=lambda change: (change[0], str(change[1])), reverse=True)
    moved = [change for change in changes if change[0] > 0]
    print(f"area {area_before} to {area_after}")
    print(f"{len(changes)} tables, {len(moved)} moved, {reshaped} on other index points, "
          f"largest change {changes[0][0] * 1000:.1f} ps")
    for delta, (pin, related, kind, table) in changes[:args.top]:
        print(f"  {delta * 1000:7.1f} ps  {pin} from {related} ({kind}, {table})")


if __name__ == "__main__":
    main()
