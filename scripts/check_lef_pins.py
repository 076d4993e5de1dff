#!/usr/bin/env python3
import fnmatch
import os
import re
import sys
import tkinter

import klayout.db as db

check_name = "lef_pins"
tolerance = 0.0015
edge_names = {"left": "west", "top": "north", "right": "east", "bottom": "south"}


# A failing item listed in signoff/pending as lef_pins/ITEM is open, and a listed item
# that passes fails until its row is removed.
class Results:
    def __init__(self):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        pending_file = os.environ.get("PENDING_FILE", os.path.join(root, "signoff", "pending"))
        self.pending = {}
        if os.path.exists(pending_file):
            with open(pending_file) as channel:
                for line in channel:
                    fields = line.strip().split(None, 1)
                    if fields and ":" not in fields[0]:
                        self.pending[fields[0]] = fields[1] if len(fields) > 1 else ""
        self.passed = self.failed = self.open = 0

    def report(self, item, passed, text):
        reason = self.pending.get(f"{check_name}/{item}")
        if passed and reason is not None:
            print(f"FAIL {item}: {text}; it passes, so its row in signoff/pending must go")
            self.failed += 1
        elif passed:
            print(f"PASS {item}: {text}")
            self.passed += 1
        elif reason is not None:
            print(f"OPEN {item}: {text} (listed: {reason})")
            self.open += 1
        else:
            print(f"FAIL {item}: {text}")
            self.failed += 1

    def finish(self):
        opened = f", {self.open} open" if self.open else ""
        print(f"{check_name}: {self.passed} passed, {self.failed} failed{opened}")
        sys.exit(1 if self.failed else 0)


class Unparsed(Exception):
    pass


def examples(items, count=4):
    items = list(items)
    return ", ".join(str(item) for item in items[:count]) + (" ..." if len(items) > count else "")


# the flow's settings, one top-level command at a time in a safe interpreter
def read_settings(file):
    tcl = tkinter.Tcl()
    tcl.eval("""
        proc read_settings {file} {
          set channel [open $file]
          set text [read $channel]
          close $channel
          set sandbox [interp create -safe]
          set command ""
          foreach line [split $text \\n] {
            append command $line \\n
            if {[info complete $command]} {
              catch {$sandbox eval $command}
              set command ""
            }
          }
          set settings {}
          foreach name [$sandbox eval {info globals}] {
            if {![$sandbox eval [list array exists ::$name]]} {
              dict set settings $name [$sandbox eval [list set ::$name]]
            }
          }
          interp delete $sandbox
          return $settings
        }
    """)
    tcl.eval(f"set settings [read_settings {{{file}}}]")

    def setting(name):
        if not int(tcl.eval(f"dict exists $settings {name}")):
            return None
        return tcl.eval(f"dict get $settings {name}")

    sides = setting("pin_sides")
    if sides is None:
        raise Unparsed(f"{file} sets no pin_sides")
    pin_sides = []
    words = tcl.splitlist(sides)
    for side, patterns in zip(words[0::2], words[1::2]):
        if side not in edge_names:
            raise Unparsed(f"pin_sides names the side {side}")
        pin_sides.append((edge_names[side], tcl.splitlist(patterns)))
    layers = {"west": setting("pin_hor_layer"), "east": setting("pin_hor_layer"),
              "north": setting("pin_ver_layer"), "south": setting("pin_ver_layer")}
    return pin_sides, layers


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(words, at):
    while words[at] != ";":
        at += 1
    return at + 1


# LAYER and RECT statements up to the END of a PORT or OBS block
def lef_geometry(words, at, where):
    shapes = []
    layer = None
    while words[at] != "END":
        keyword = words[at]
        if keyword == "LAYER":
            layer = words[at + 1]
            at = skip_statement(words, at)
        elif keyword == "RECT":
            end = words.index(";", at)
            numbers = [float(word) for word in words[at + 1:end] if word != "MASK"][-4:]
            if layer is None or len(numbers) != 4:
                raise Unparsed(f"{where}: RECT without a layer or four numbers")
            x1, y1, x2, y2 = numbers
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            at = end + 1
        elif keyword in ("WIDTH", "CLASS", "SPACING", "DESIGNRULEWIDTH"):
            at = skip_statement(words, at)
        else:
            raise Unparsed(f"{where}: {keyword} is not read by this check")
    return shapes, at + 1


def read_lef(file, design):
    with open(file) as channel:
        words = tokens(channel.read())
    macros = {}
    at = 0
    while at < len(words):
        if words[at] != "MACRO":
            at += 1
            continue
        name = words[at + 1]
        macro = {"size": None, "pins": {}, "obstructions": []}
        at += 2
        while not (words[at] == "END" and words[at + 1] == name):
            keyword = words[at]
            if keyword == "SIZE":
                macro["size"] = (float(words[at + 1]), float(words[at + 3]))
                at = skip_statement(words, at)
            elif keyword == "PIN":
                pin_name = words[at + 1]
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                at += 2
                while not (words[at] == "END" and words[at + 1] == pin_name):
                    if words[at] == "PORT":
                        shapes, at = lef_geometry(words, at + 1, f"{file} pin {pin_name}")
                        pin["shapes"] += shapes
                    elif words[at] == "DIRECTION":
                        pin["direction"] = words[at + 1]
                        at = skip_statement(words, at)
                    elif words[at] == "USE":
                        pin["use"] = words[at + 1]
                        at = skip_statement(words, at)
                    else:
                        at = skip_statement(words, at)
                macro["pins"][pin_name] = pin
                at += 2
            elif keyword == "OBS":
                shapes, at = lef_geometry(words, at + 1, f"{file} obstructions of {name}")
                macro["obstructions"] += shapes
            else:
                at = skip_statement(words, at)
        macros[name] = macro
        at += 2
    if design is not None and design not in macros:
        raise Unparsed(f"{file} holds no macro {design}")
    return macros


# orientations of DEF, applied to a shape relative to its placement point
def oriented(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (a, b), (c, d) = [turn(x, y) for x, y in corners]
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def def_pin(statement, scale):
    words = statement.split()
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    placements = [None]
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Unparsed(f"DEF pin {name}: {words[at]} where + was expected")
        keyword = words[at + 1]
        if keyword == "PORT":
            if ports[-1] or placements[-1]:
                ports.append([])
                placements.append(None)
            at += 2
        elif keyword == "LAYER":
            layer = words[at + 2]
            at += 3
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            if words[at] != "(" or words[at + 4] != "(":
                raise Unparsed(f"DEF pin {name}: LAYER {layer} without two points")
            x1, y1, x2, y2 = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
            ports[-1].append((layer, (x1, y1, x2, y2)))
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            placements[-1] = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
            at += 7
        elif keyword in ("NET", "DIRECTION", "USE"):
            if keyword == "DIRECTION":
                pin["direction"] = words[at + 2]
            if keyword == "USE":
                pin["use"] = words[at + 2]
            at += 3
        elif keyword == "SPECIAL":
            at += 2
        else:
            raise Unparsed(f"DEF pin {name}: + {keyword} is not read by this check")
    for shapes, placement in zip(ports, placements):
        if shapes and placement is None:
            raise Unparsed(f"DEF pin {name}: a port without placement")
        for layer, box in shapes:
            x, y, orient = placement
            x1, y1, x2, y2 = oriented(box, orient)
            pin["shapes"].append((layer, ((x1 + x) / scale, (y1 + y) / scale, (x2 + x) / scale, (y2 + y) / scale)))
    return name, pin


def read_def(file, macro_masters):
    design = None
    scale = None
    die = None
    pins = {}
    components = []
    section = None
    statement = ""
    with open(file) as channel:
        for line in channel:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                if section == "pins":
                    break
                section = None
                continue
            statement += " " + stripped.replace("(", " ( ").replace(")", " ) ")
            if not stripped.endswith(";"):
                continue
            statement = statement.strip()[:-1]
            if section == "pins":
                name, pin = def_pin(statement, scale)
                pins[name] = pin
            else:
                words = statement.split()
                if len(words) > 2 and words[2] in macro_masters:
                    if "PLACED" in words or "FIXED" in words:
                        at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                        components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            statement = ""
    if scale is None or die is None or not pins:
        raise Unparsed(f"{file}: no units, die area or pins section")
    die = tuple(value / scale for value in die)
    return design, die, pins, [(name, master, x / scale, y / scale, orient) for name, master, x, y, orient in components]


def edge_of(box, outline):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    touched = []
    if abs(x1 - left) <= tolerance:
        touched.append("west")
    if abs(x2 - right) <= tolerance:
        touched.append("east")
    if abs(y1 - bottom) <= tolerance:
        touched.append("south")
    if abs(y2 - top) <= tolerance:
        touched.append("north")
    return touched[0] if len(touched) == 1 else ("inside" if not touched else "+".join(touched))


def same_box(one, other):
    return all(abs(a - b) <= tolerance for a, b in zip(one, other))


def planned_edge(name, pin_sides):
    for edge, patterns in pin_sides:
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern):
                return edge
    return None


def check_edges(results, item, pins, outline, pin_sides):
    wrong = []
    for name, pin in sorted(pins.items()):
        wanted = planned_edge(name, pin_sides)
        for layer, box in pin["shapes"]:
            edge = edge_of(box, outline)
            if edge != wanted:
                wrong.append(f"{name} {edge} (planned {wanted})")
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
    results.report(item, not wrong, f"{len(pins) - len(wrong)} of {len(pins)} pins on their planned edge"
                   + (f"; off it: {examples(wrong)}" if wrong else ""))


def layer_map(technology_file):
    technology = db.Technology.create_technology("lef_pins")
    technology.load(technology_file)
    options = technology.load_layout_options
    purposes = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.match(r"\s*([\w.]+)\.(\w+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            purposes[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
    return purposes


def routing_layers(tech_lef):
    with open(tech_lef) as channel:
        words = tokens(channel.read())
    layers = []
    for at in range(len(words) - 3):
        if words[at] == "LAYER" and words[at + 2] == "TYPE" and words[at + 3] == "ROUTING":
            layers.append(words[at + 1])
    return layers


def region_of(boxes, dbu):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    region.merge()
    return region


def main():
    results = Results()
    lef_file = os.environ["LEF"]
    def_file = os.environ["DEF"]
    gds_file = os.environ["GDS"]
    settings_file = os.environ["SETTINGS"]
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    technology_file = os.environ.get("TECHNOLOGY", os.path.join(platform_dir, "sky130hd.lyt"))
    tech_lef = os.environ.get("TECH_LEF", os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"))
    macro_lefs = os.environ.get("MACRO_LEFS", "").split()
    for file in [lef_file, def_file, gds_file, settings_file, technology_file, tech_lef] + macro_lefs:
        if not os.path.isfile(file):
            raise Unparsed(f"missing input {file}")

    pin_sides, planned_layers = read_settings(settings_file)
    macro_masters = {}
    for file in macro_lefs:
        macro_masters.update(read_lef(file, None))
    design, die, def_pins, components = read_def(def_file, macro_masters)
    lef = read_lef(lef_file, design)[design]

    signal = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # outline
    width, height = lef["size"] if lef["size"] else (0.0, 0.0)
    lef_outline = (die[0], die[1], die[0] + width, die[1] + height)
    results.report("outline", same_box(lef_outline, die),
                   f"LEF size {width:g} x {height:g} um, DEF die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # planned sides
    unplanned = [name for name in sorted(signal) if planned_edge(name, pin_sides) is None]
    results.report("settings/pin_sides", not unplanned,
                   f"{len(signal) - len(unplanned)} of {len(signal)} signal pins match a pattern of pin_sides"
                   + (f"; none for {examples(unplanned)}" if unplanned else ""))

    # LEF against the routed DEF
    missing = sorted(set(signal) - set(lef_signal))
    extra = sorted(set(lef_signal) - set(signal))
    results.report("lef/names", not missing and not extra,
                   f"{len(lef_signal)} signal pins in the LEF, {len(signal)} in the DEF"
                   + (f"; not in the LEF: {examples(missing)}" if missing else "")
                   + (f"; not in the DEF: {examples(extra)}" if extra else ""))
    common = sorted(set(signal) & set(lef_signal))
    directions = [f"{name} {lef_signal[name]['direction']} against {signal[name]['direction']}" for name in common
                  if lef_signal[name]["direction"] != signal[name]["direction"]]
    results.report("lef/directions", not directions, f"{len(common) - len(directions)} of {len(common)} pins agree"
                   + (f"; differ: {examples(directions)}" if directions else ""))
    differing = []
    for name in common:
        lef_shapes = sorted((layer, tuple(round(value + offset, 3) for value, offset in zip(box, die[:2] * 2)))
                            for layer, box in lef_signal[name]["shapes"])
        def_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in signal[name]["shapes"])
        if len(lef_shapes) != len(def_shapes) or any(
                one[0] != other[0] or not same_box(one[1], other[1]) for one, other in zip(lef_shapes, def_shapes)):
            differing.append(f"{name} LEF {lef_shapes[:1]} DEF {def_shapes[:1]}")
    results.report("lef/shapes", not differing,
                   f"{len(common) - len(differing)} of {len(common)} pins have the DEF's layer and shapes"
                   + (f"; differ: {examples(differing, 2)}" if differing else ""))
    shifted = {name: {"shapes": [(layer, tuple(value + offset for value, offset in zip(box, die[:2] * 2)))
                                 for layer, box in pin["shapes"]]} for name, pin in lef_signal.items()}
    check_edges(results, "lef/edges", shifted, die, pin_sides)
    check_edges(results, "def/edges", signal, die, pin_sides)
    off_layer = []
    for name, pin in sorted(signal.items()):
        wanted = planned_layers.get(planned_edge(name, pin_sides))
        off_layer += [f"{name} on {layer} (planned {wanted})" for layer, box in pin["shapes"] if layer != wanted]
    results.report("def/layers", not off_layer, f"{len(signal)} pins against pin_hor_layer and pin_ver_layer"
                   + (f"; off: {examples(off_layer)}" if off_layer else ""))

    # obstructions over the memories and the routing
    obstruction_boxes = {}
    for layer, box in lef["obstructions"]:
        obstruction_boxes.setdefault(layer, []).append(tuple(value + offset for value, offset in zip(box, die[:2] * 2)))
    layout = db.Layout()
    layout.read(gds_file)
    dbu = layout.dbu
    obstructions = {layer: region_of(boxes, dbu) for layer, boxes in obstruction_boxes.items()}
    uncovered = []
    for name, master, x, y, orient in components:
        macro = macro_masters[master]
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        footprint = region_of([(x, y, x + width, y + height)], dbu)
        for layer in sorted({layer for layer, box in macro["obstructions"]}):
            if not (footprint - obstructions.get(layer, db.Region())).is_empty():
                uncovered.append(f"{name} on {layer}")
    results.report("lef/obstructions/macros", components and not uncovered,
                   f"{len(components)} memories against the obstructions on the layers that they block"
                   + (f"; uncovered: {examples(uncovered)}" if uncovered else ""))

    purposes = layer_map(technology_file)
    top = layout.top_cell()
    open_routing = []
    layers_seen = 0
    for layer_name in routing_layers(tech_lef):
        if (layer_name, "drawing") not in purposes:
            raise Unparsed(f"the technology maps no drawing purpose for {layer_name}")
        drawing = layout.find_layer(*purposes[(layer_name, "drawing")])
        if drawing is None:
            continue
        layers_seen += 1
        covered = obstructions.get(layer_name, db.Region())
        pin_boxes = [box for pin in signal.values() for layer, box in pin["shapes"] if layer == layer_name]
        covered = covered + region_of(pin_boxes, dbu)
        covered.merge()
        outside = db.Region(top.dbbox_per_layer(drawing).to_itype(dbu)) - covered
        # each shape overlapping a part of the die that no obstruction covers is tried,
        # and the first one that reaches outside is named
        found = None
        for window in outside.each_merged():
            shapes = db.RecursiveShapeIterator(layout, top, drawing, window.bbox(), True)
            while not shapes.at_end() and found is None:
                polygon = shapes.shape().polygon
                if polygon is not None:
                    piece = db.Region(polygon.transformed(shapes.trans())) - covered
                    if not piece.is_empty():
                        found = piece.bbox().to_dtype(dbu)
                shapes.next()
            if found is not None:
                break
        if found is not None:
            open_routing.append(f"{layer_name} at ({found.left:.2f}, {found.bottom:.2f})")
    results.report("lef/obstructions/routing", layers_seen and not open_routing,
                   f"GDS shapes of {layers_seen} routing layers against the obstructions and pins"
                   + (f"; uncovered: {examples(open_routing)}" if open_routing else ""))

    # pins of the GDS: the pin purpose, a label on the label purpose, and a copy on the drawing purpose
    boundary = None
    if ("prBoundary", "boundary") in purposes:
        boundary_layer = layout.find_layer(*purposes[("prBoundary", "boundary")])
        if boundary_layer is not None:
            boundary = top.dbbox_per_layer(boundary_layer)
    gds_outline = (boundary.left, boundary.bottom, boundary.right, boundary.top) if boundary else None
    results.report("gds/outline", gds_outline is not None and same_box(gds_outline, die),
                   f"boundary {gds_outline} against the die {die}")
    gds_pins = {}
    labels_by_name = {}
    unlabeled = []
    missing_copies = []
    for layer_name in sorted({layer for pin in signal.values() for layer, box in pin["shapes"]} | set(planned_layers.values())):
        if not layer_name:
            continue
        for purpose in ("pin", "label", "drawing"):
            if (layer_name, purpose) not in purposes:
                raise Unparsed(f"the technology maps no {purpose} purpose for {layer_name}")
        pin_layer = layout.find_layer(*purposes[(layer_name, "pin")])
        label_layer = layout.find_layer(*purposes[(layer_name, "label")])
        drawing_layer = layout.find_layer(*purposes[(layer_name, "drawing")])
        if pin_layer is None:
            continue
        power = region_of([box for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND")
                           for layer, box in pin["shapes"] if layer == layer_name], dbu)
        labels = []
        if label_layer is not None:
            for shape in top.shapes(label_layer).each(db.Shapes.STexts):
                text = shape.dtext
                labels.append((text.string, text.trans.disp.to_p()))
        for shape in top.shapes(pin_layer).each():
            box = shape.dbbox()
            names = {name for name, point in labels if box.contains(point)}
            signal_names = names & set(signal)
            if not names and not power.interacting(db.Region(shape.bbox())).is_empty():
                continue
            if not names:
                unlabeled.append(f"{layer_name} ({box.left:.2f}, {box.bottom:.2f})")
            for name in signal_names:
                gds_pins.setdefault(name, {"shapes": []})["shapes"].append((layer_name, (box.left, box.bottom, box.right, box.top)))
                copies = [] if drawing_layer is None else [
                    other for other in top.shapes(drawing_layer).each_overlapping(shape.bbox()) if other.bbox() == shape.bbox()]
                if not copies:
                    missing_copies.append(name)
        for name, point in labels:
            if name in signal:
                labels_by_name[name] = labels_by_name.get(name, 0) + 1
    missing = sorted(set(signal) - set(gds_pins))
    extra_labels = sorted(name for name, count in labels_by_name.items() if count != 1)
    results.report("gds/names", not missing and not extra_labels and len(gds_pins) == len(signal),
                   f"{len(gds_pins)} labelled pin shapes for {len(signal)} signal pins"
                   + (f"; no labelled shape: {examples(missing)}" if missing else "")
                   + (f"; labelled more than once: {examples(extra_labels)}" if extra_labels else ""))
    results.report("gds/labels", not unlabeled,
                   f"pin shapes without a label on the signal pin layers: {len(unlabeled)}"
                   + (f", such as {examples(unlabeled)}" if unlabeled else ""))
    differing = []
    for name in sorted(set(gds_pins) & set(signal)):
        gds_shapes = sorted(gds_pins[name]["shapes"])
        def_shapes = sorted(signal[name]["shapes"])
        if len(gds_shapes) != len(def_shapes) or any(
                one[0] != other[0] or not same_box(one[1], other[1]) for one, other in zip(gds_shapes, def_shapes)):
            differing.append(f"{name} GDS {gds_shapes[:1]} DEF {def_shapes[:1]}")
    results.report("gds/shapes", not differing and not missing,
                   f"{len(gds_pins) - len(differing)} of {len(signal)} pins have the DEF's layer and shapes"
                   + (f"; differ: {examples(differing, 2)}" if differing else ""))
    check_edges(results, "gds/edges", gds_pins, die, pin_sides)
    results.report("gds/drawing_copies", not missing_copies and gds_pins,
                   f"{len(gds_pins) - len(set(missing_copies))} of {len(gds_pins)} pins copied to the drawing purpose"
                   + (f"; not copied: {examples(missing_copies)}" if missing_copies else ""))
    results.finish()


if __name__ == "__main__":
    try:
        main()
    except (Unparsed, KeyError, ValueError, IndexError, OSError, RuntimeError) as error:
        print(f"FAIL input: {type(error).__name__} {error}")
        print(f"{check_name}: 0 passed, 1 failed")
        sys.exit(1)
