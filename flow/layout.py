# KLayout script: GDS from the final DEF, then a picture of it (klayout -zz -rd ... -r)
import os
import sys

import pya


def stream(design, def_file, lef_files, gds_files, layer_map, gds_file):
    # A LEF that KLayout can't find costs only a warning, and a mirrored macro then lands
    # a macro height away from its place
    for name in [def_file, layer_map] + lef_files + gds_files:
        if not os.path.isfile(name):
            print(f"[ERROR] {name} not found")
            sys.exit(1)

    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = layer_map
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.via_cellname_prefix = "VIA_"

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)

    # LEF abstracts give way to the kit's layouts; vias made from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in gds_files:
        layout.read(name)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"[ERROR] cell {cell.name} is not placed in {design}")
            errors += 1
    merged.write(gds_file)
    print(f"[INFO] wrote {gds_file}")
    return errors


def picture(gds_file, layer_properties, picture_file, width=1200):
    view = pya.LayoutView()
    view.load_layout(gds_file, False)
    view.load_layer_props(layer_properties)
    view.max_hier()

    # Routing metal and the outline only: the cells' own layers would hide the floorplan
    shown = {(69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        view.set_layer_properties(layers, properties)
        layers.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture_file, width, height)
    print(f"[INFO] wrote {picture_file}")


# Arguments come as globals from klayout's -rd options
arguments = globals()
errors = stream(
    arguments["design"],
    arguments["def_file"],
    arguments["lef_files"].split(","),
    arguments["gds_files"].split(","),
    arguments["layer_map"],
    arguments["gds_file"],
)
picture(arguments["gds_file"], arguments["layer_properties"], arguments["picture_file"])
sys.exit(1 if errors else 0)
