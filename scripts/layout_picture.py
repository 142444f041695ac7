"""Draws a placed or routed DEF to a small PNG with KLayout.

usage: python3 layout_picture.py OUT.png WIDTH_PX LAYER_PROPERTIES DEF LEF [LEF ...]

LAYER_PROPERTIES is the kit's .lyp, with its .lyt beside it. Signal routing is drawn in the kit's
colours, the power grid is left out, and each instance is drawn as its outline: standard cells as
a flat fill, memories as framed blocks, hardened partitions as bold frames with their names, and
placement regions as thin frames.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# overlay layers, drawn above the routing
CELLS = db.LayerInfo(1000, 0, "cells")
MEMORIES = db.LayerInfo(1001, 0, "memories")
PARTITIONS = db.LayerInfo(1002, 0, "partitions")
DIE = db.LayerInfo(1003, 0, "die")
REGIONS = db.LayerInfo(1004, 0, "regions")
NAMES = db.LayerInfo(1005, 0, "names")


def reader_options(properties, lefs):
    technology = db.Technology()
    technology.load(os.path.splitext(properties)[0] + ".lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    # the reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_regions = True
    config.region_layer = "REGIONS"
    config.produce_routing = True
    config.produce_via_geometry = True
    config.produce_special_routing = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = 1
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    return options


def kind(cell, area_um2):
    name = cell.name
    if name.startswith(("fakeram", "fakeregfile")):
        return "memory"
    if area_um2 > 1000.0:
        return "partition"
    if name.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")):
        return None
    return "cell"


def overlay(layout, top):
    dbu = layout.dbu
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    shapes = {name: db.Region() for name in ("cell", "memory", "partition")}
    names = []
    for instance in top.each_inst():
        child = instance.cell
        box = child.bbox_per_layer(outline) if outline is not None else child.bbox()
        if box.empty():
            box = child.bbox()
        placed = box.transformed(instance.cplx_trans)
        what = kind(child, placed.area() * dbu * dbu)
        if what is None:
            continue
        shapes[what].insert(placed)
        if what == "partition":
            names.append((instance.property(1) or child.name, placed))

    def layer(info):
        return top.shapes(layout.layer(info))

    layer(CELLS).insert(shapes["cell"].merged())
    layer(MEMORIES).insert(shapes["memory"])
    layer(PARTITIONS).insert(shapes["partition"])
    layer(DIE).insert(top.bbox())
    regions = layout.find_layer(db.LayerInfo("REGIONS"))
    if regions is not None:
        layer(REGIONS).insert(db.Region(top.begin_shapes_rec(regions)).merged())
    for text, box in names:
        label = db.Text(str(text), db.Trans(box.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        layer(NAMES).insert(label)


def style(view, layout):
    looks = {
        CELLS.layer: (0x4f7fab, 0x4f7fab, 0, 0),
        REGIONS.layer: (0x2e7d32, 0x2e7d32, 1, 1),
        MEMORIES.layer: (0x37474f, 0xcfd8dc, 0, 1),
        PARTITIONS.layer: (0xc62828, 0xc62828, 1, 2),
        DIE.layer: (0x000000, 0x000000, 1, 1),
        NAMES.layer: (0xc62828, 0xc62828, 1, 1),
    }
    hidden = {index for index in layout.layer_indexes()
              if layout.get_info(index).name in ("OUTLINE", "REGIONS", "DIEAREA", "BOUNDARY")}
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        if properties.source_layer in looks:
            frame, fill, pattern, width = looks[properties.source_layer]
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = pattern
            properties.width = width
            properties.visible = True
        elif node.current().layer_index() in hidden:
            properties.visible = False
        view.set_layer_properties(node, properties)
        node.next()


def main():
    png, width, properties, def_file = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    lefs = sys.argv[5:]

    layout = db.Layout()
    layout.read(def_file, reader_options(properties, lefs))
    top = layout.top_cell()
    overlay(layout, top)
    view = lay.LayoutView()
    view.show_layout(layout, True)

    # the kit's colours for the routing, then the outlines; the cells' own insides stay hidden
    view.load_layer_props(properties)
    style(view, layout)
    view.max_hier_levels = 1
    view.set_config("inst-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "0")
    view.set_config("grid-visible", "false")

    box = top.dbbox()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    height = max(1, int(width * box.height() / max(box.width(), 1e-9)) + width // 50)
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height} pixels")


if __name__ == "__main__":
    main()
