import sys

import klayout.db as db
import klayout.lay as lay

# picture of the routed block from its GDS: M2 to M7 of the asap7 layer map, with the macros' outlines
# usage: gds_picture.py BLOCK.gds OUT.png WIDTH

METALS = [
    (20, 0x4f81bd, "M2"),
    (30, 0x9bbb59, "M3"),
    (40, 0xc0504d, "M4"),
    (50, 0xf79646, "M5"),
    (60, 0x8064a2, "M6"),
    (70, 0x4bacc6, "M7"),
]


def main(gds_path, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, False)
    view.clear_layers()
    for number, colour, name in METALS:
        node = lay.LayerProperties()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    top = view.cellview(index).layout().top_cell()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds_picture.py BLOCK.gds OUT.png WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
