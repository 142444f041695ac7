"""Draws global-routing overflow over placed layouts, one panel per layout, stacked, to a PNG.

usage: python3 congestion_picture.py OUT.png WIDTH_PX LAYER_PROPERTIES LEFS PANEL [PANEL ...]

LEFS is a comma-separated list of LEF files. Each PANEL is DEF:REPORT, where REPORT is the router's
congestion report after its last update (the DRC-viewer form: violation type, srcs, comment with
capacity, usage and congestion, bbox), or '-' for a layout that routed with no overflow.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

import layout_picture

TILE_UM = 2.28
LEVELS = [1, 4, 10, 20]
COLOURS = [0xffcc80, 0xff8a00, 0xe53935, 0x7b0000]
GAP_UM = 12.0


def overflow_tiles(report):
    """Tracks over the adjusted capacity, summed in square tiles of TILE_UM."""
    tiles = {}
    edges = 0
    over = None
    with open(report) as lines:
        for line in lines:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                over = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                if over is None:
                    raise SystemExit(f"{report}: bbox without a congestion figure")
                x0, y0, x1, y1 = map(float, found.groups())
                key = (int((x0 + x1) / 2 / TILE_UM), int((y0 + y1) / 2 / TILE_UM))
                tiles[key] = tiles.get(key, 0) + over
                edges += 1
                over = None
    return tiles, edges


def main():
    png, width, properties, lefs = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4].split(",")
    panels = [panel.rsplit(":", 1) for panel in sys.argv[5:]]

    layout = db.Layout()
    top = layout.create_cell("panels")
    levels = [layout.layer(db.LayerInfo(1100 + index, 0, f"over{level}")) for index, level in enumerate(LEVELS)]
    offset = 0.0
    for def_file, report in reversed(panels):
        part = db.Layout()
        part.read(def_file, layout_picture.reader_options(properties, lefs))
        part_top = part.top_cell()
        layout_picture.overlay(part, part_top)
        layout.dbu = part.dbu
        height = part_top.dbbox().height()
        cell = layout.create_cell(part_top.name + f"_{len(panels)}")
        cell.copy_tree(part_top)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0, offset)))

        tracks = 0
        if report != "-":
            tiles, edges = overflow_tiles(report)
            tracks = sum(tiles.values())
            for (column, row), value in tiles.items():
                level = max(index for index, bound in enumerate(LEVELS) if value >= bound)
                box = db.DBox(column * TILE_UM, row * TILE_UM + offset,
                              (column + 1) * TILE_UM, (row + 1) * TILE_UM + offset)
                top.shapes(levels[level]).insert(box)
            print(f"{def_file}: {edges} gcell edges, {tracks} tracks over the adjusted capacity")
        else:
            print(f"{def_file}: no overflow drawn")
        offset += height + GAP_UM

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.load_layer_props(properties)
    layout_picture.style(view, layout)
    node = view.begin_layers()
    while not node.at_end():
        current = node.current().dup()
        source = current.source_layer
        if 1100 <= source < 1100 + len(LEVELS):
            colour = COLOURS[source - 1100]
            current.frame_color = colour
            current.fill_color = colour
            current.dither_pattern = 0
            current.visible = True
        elif source == layout_picture.CELLS.layer:
            current.frame_color = 0xb0c4de
            current.fill_color = 0xb0c4de
        elif source not in (layout_picture.MEMORIES.layer, layout_picture.DIE.layer):
            current.visible = False
        view.set_layer_properties(node, current)
        node.next()
    view.max_hier_levels = 2
    view.set_config("inst-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    box = top.dbbox()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
    height = max(1, int(width * box.height() / max(box.width(), 1e-9)) + width // 50)
    view.save_image(png, width, height)
    print(f"{png}: {width} x {height} pixels")


if __name__ == "__main__":
    main()
