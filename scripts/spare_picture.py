#!/usr/bin/env python3
import argparse
import math
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("svg")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = []
    units = 1000.0
    die = None
    rows = []
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
            match = ROW.match(line)
            if match:
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x / units, y / units, (x + count * step) / units))
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None or not rows or not cells:
        raise SystemExit(f"{args.def_file}: no die area, rows or components")

    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    row_height = sizes.get("sky130_fd_sc_hd__inv_1", (0, 2.72))[1]
    core_y1 = max(row[1] for row in rows) + row_height
    columns = math.ceil((core_x1 - core_x0) / args.pitch - 1e-6)
    grid_rows = math.ceil((core_y1 - core_y0) / args.pitch - 1e-6)
    pitch_x = (core_x1 - core_x0) / columns
    pitch_y = (core_y1 - core_y0) / grid_rows

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    layers = {"plain": [], "macro": [], "spare": []}
    groups = {}
    for name, master, x, y, orient in cells:
        if "__fill" in master or "__tap" in master or "__decap" in master or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if name.startswith("spare_"):
            group = "_".join(name.split("_")[1:3])
            box = groups.setdefault(group, [x, y, x + cell_width, y + cell_height])
            groups[group] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
            continue
        kind = "macro" if master.startswith("sky130_sram") else "plain"
        left = (x - die[0]) * scale
        top = (die[3] - y - cell_height) * scale
        layers[kind].append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{max(cell_width * scale, 0.6):.1f}" '
                            f'height="{max(cell_height * scale, 0.6):.1f}"/>')
    for x1, y1, x2, y2 in groups.values():
        # a group is drawn at least 9 um wide so that it shows at this scale
        grow = max(0.0, 9.0 - (x2 - x1)) / 2
        left = (x1 - grow - die[0]) * scale
        top = (die[3] - y2 - grow) * scale
        layers["spare"].append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{(x2 - x1 + 2 * grow) * scale:.1f}" '
                               f'height="{(y2 - y1 + 2 * grow) * scale:.1f}"/>')

    shapes = ['<g fill="#d8d8d8">' + "".join(layers["plain"]) + "</g>",
              '<g fill="#8c8c8c">' + "".join(layers["macro"]) + "</g>"]
    lines = []
    for index in range(columns + 1):
        x = (core_x0 + index * pitch_x - die[0]) * scale
        lines.append(f'<line x1="{x:.1f}" y1="0" x2="{x:.1f}" y2="{height}"/>')
    for index in range(grid_rows + 1):
        y = (die[3] - core_y0 - index * pitch_y) * scale
        lines.append(f'<line x1="0" y1="{y:.1f}" x2="{args.width}" y2="{y:.1f}"/>')
    shapes.append('<g stroke="#3060d0" stroke-width="1">' + "".join(lines) + "</g>")
    shapes.append('<g fill="#d00000">' + "".join(layers["spare"]) + "</g>")
    with open(args.svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">'
                  f'<rect width="100%" height="100%" fill="white"/>' + "".join(shapes) + "</svg>\n")
    print(f"{len(groups)} groups on a grid of {columns} x {grid_rows} tiles of {pitch_x:.1f} x {pitch_y:.1f} um")


if __name__ == "__main__":
    main()
