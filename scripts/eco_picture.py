#!/usr/bin/env python3
"""Draws the region of an ECO: the cells it added over the placed cells, as SVG."""

import argparse
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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
    parser.add_argument("changes")
    parser.add_argument("svg")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", default=[], help="prefix of changed registers")
    parser.add_argument("--margin", type=float, default=40.0)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = {}
    units = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    added = set()
    with open(args.changes) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "added" and "__fill_" not in fields[2]:
                added.add(fields[1].replace("\\", ""))
    changed = {name for name in cells if any(name.startswith(prefix) for prefix in args.register)}

    marked = added | changed
    x0 = min(cells[name][1] for name in marked) - args.margin
    y0 = min(cells[name][2] for name in marked) - args.margin
    x1 = max(cells[name][1] + sizes[cells[name][0]][0] for name in marked) + args.margin
    y1 = max(cells[name][2] + sizes[cells[name][0]][1] for name in marked) + args.margin

    scale = 1600.0 / (x1 - x0)
    width = 1600
    height = int((y1 - y0) * scale) + 1
    shapes = []
    layers = {"plain": [], "macro": [], "buffer": [], "cone": [], "register": []}
    for name, (master, x, y, orient) in cells.items():
        if "__fill_" in master or "__tap" in master or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        if name in changed:
            kind = "register"
        elif name in added and name.startswith("eco_cut_"):
            kind = "cone"
        elif name in added:
            kind = "buffer"
        elif master.startswith("sky130_sram"):
            kind = "macro"
        else:
            kind = "plain"
        left = (x - x0) * scale
        top = (y1 - y - cell_height) * scale
        layers[kind].append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{max(cell_width * scale, 1.5):.1f}" '
                            f'height="{max(cell_height * scale, 1.5):.1f}"/>')
    colours = {"plain": "#d0d0d0", "macro": "#808080", "buffer": "#f08000", "cone": "#d00000", "register": "#0040e0"}
    for kind in ("plain", "macro", "buffer", "cone", "register"):
        shapes.append(f'<g fill="{colours[kind]}">' + "".join(layers[kind]) + "</g>")

    legend = [("cell of Release 1.2", "plain"), ("gate of the new cones", "cone"),
              ("buffer of the ECO's repair", "buffer"), ("changed register", "register")]
    for index, (text, kind) in enumerate(legend):
        shapes.append(f'<rect x="10" y="{10 + 44 * index}" width="30" height="30" fill="{colours[kind]}" stroke="black"/>'
                      f'<text x="50" y="{36 + 44 * index}" font-family="DejaVu Sans" font-size="36">{text}</text>')
    shapes.append(f'<text x="10" y="{height - 12}" font-family="DejaVu Sans" font-size="36">'
                  f'x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um</text>')

    with open(args.svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">'
                  f'<rect width="100%" height="100%" fill="white"/>' + "".join(shapes) + "</svg>\n")


if __name__ == "__main__":
    main()
