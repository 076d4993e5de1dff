import os

import pya

# technology_file, lef_files, gds_files, def_file and gds_file come from -rd
technology = pya.Technology.create_technology("alrakis_tha")
technology.load(technology_file)
layout_options = technology.load_layout_options
lefdef = layout_options.lefdef_config

# the technology leaves metal fill out of its map, which would put it on made-up layers
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
layer_map = lefdef.layer_map.to_string().splitlines()
layer_map += [f"{name}.FILL : {number}/28" for name, number in fill_layers.items()]
lefdef.layer_map = pya.LayerMap.from_string("\n".join(layer_map))

# The reader takes relative LEF paths from the DEF's folder, and a LEF that it misses
# costs the vias or macros with only a warning, so every path is made absolute.
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]
lefdef.macro_resolution_mode = 2

# placement blockages and regions are no mask layers
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, layout_options)
top = layout.top_cell()

# every cell of the design must come from a layout file, not from its abstract
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise RuntimeError("gds: no layout for " + ", ".join(sorted(empty)[:20]))
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    raise RuntimeError("gds: the DEF's vias were not made")

# Block pins are drawn on the pin purpose only. A copy on the drawing purpose lets the
# top's wires end on them.
pin_purpose = 16
drawing_purpose = 20
pin_copies = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != pin_purpose or not 67 <= info.layer <= 72:
        continue
    drawing = layout.layer(info.layer, drawing_purpose)
    for shape in top.shapes(layer_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            pin_copies += 1

layout.write(gds_file)
print(f"gds: {top.name} with {layout.cells()} cells, {len(vias)} via cells, {pin_copies} pin shapes on the drawing purpose")
