#!/usr/bin/env python3
"""Draws the planned clk_core tree over the floorplan, from the tree stage's DEF."""
import argparse
import re

LEVEL_COLOURS = {
    "root": "#c00000",
    "repeater": "#e07000",
    "level": "#0050c0",
    "tap": "#008000",
}


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def statements(text, section):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    body = text[text.index("\n", start + 1):end]
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
        if place:
            components[words[1]] = (words[2], float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    return die, components, nets


def kind(component):
    if component.startswith("core_trunk_root"):
        return "root"
    if component.startswith("core_trunk_repeater"):
        return "repeater"
    if re.match(r"core_tree_0_", component):
        return "tap"
    if component.startswith("core_tree_"):
        return "level"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("svg_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    die, components, nets = read_def(args.def_file)
    scale = 800.0 / die[2]
    height = die[3] * scale

    def point(x, y):
        return x * scale, height - y * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="800" height="{height:.0f}" viewBox="0 0 800 {height:.0f}">',
           f'<rect x="0" y="0" width="800" height="{height:.0f}" fill="white" stroke="black"/>']
    for name, (master, x, y, orient) in components.items():
        if master in sizes:
            width, tall = sizes[master]
            left, top = point(x, y + tall)
            out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{tall * scale:.1f}" '
                       'fill="#d8d8d8" stroke="#909090"/>')
    # each trunk net as a star from its driver to its loads
    for name, pins in nets.items():
        drivers = [component for component, pin in pins if pin in ("X", "Y") and kind(component)]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        colour = LEVEL_COLOURS[kind(driver)]
        x0, y0 = point(*components[driver][1:3])
        for component, pin in pins:
            if component == driver or component not in components or pin not in ("A",):
                continue
            if kind(component) is None and kind(driver) == "tap":
                continue
            x1, y1 = point(*components[component][1:3])
            out.append(f'<line x1="{x0:.1f}" y1="{y0:.1f}" x2="{x1:.1f}" y2="{y1:.1f}" stroke="{colour}" stroke-width="1.2"/>')
    for name, (master, x, y, orient) in components.items():
        level = kind(name)
        if level:
            cx, cy = point(x, y)
            radius = {"root": 4, "level": 3, "tap": 1.8, "repeater": 1.5}[level]
            out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{radius}" fill="{LEVEL_COLOURS[level]}"/>')
    out.append("</svg>")
    open(args.svg_file, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
