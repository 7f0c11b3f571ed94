import os
import re
import sys

import numpy as np
import klayout.db as db

from picture_view import save_picture

TILE = 1.0
DENSITY_STEPS = [0.05, 0.3, 0.5, 0.7]
DENSITY_COLOURS = [0xe3ecf7, 0xbcd2ee, 0x8fb2e0, 0x5f8ccc]
CLOCK_COLOURS = {
    ("core_clk", "trunk"): 0xc00000,
    ("core_clk", "leaf"): 0xf5b4b4,
    ("sched_clk", "trunk"): 0xe07800,
    ("sched_clk", "leaf"): 0xf7cc8a,
}
TEXT_SIZE = 2.6


def read_boxes(boxes_path):
    records = {}
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            records.setdefault(fields[0], []).append(fields[1:])
    return records


def main(boxes_path, png_path, width):
    records = read_boxes(boxes_path)
    *die_corners, dbu = (int(value) for value in records["die"][0])
    die = db.DBox(*(value / dbu for value in die_corners))

    def box(fields):
        return db.DBox(*(int(value) / dbu for value in fields))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pyxis_bt")
    styles = []

    def layer(fill, frame=None, dither=0, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, dither, line))
        return top.shapes(index)

    label_layer = layout.layer(100, 0)
    labels = top.shapes(label_layer)

    # the view draws glyphs in outline, so each is drawn again slightly offset to fill it
    def label(string, x, y, size=TEXT_SIZE, vertical=False, align=db.HAlign.HAlignCenter):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        text.size = size
        text.halign = align
        text.valign = db.VAlign.VAlignCenter
        for dx, dy in ((0, 0), (0.1, 0), (0, 0.1), (0.1, 0.1)):
            labels.insert(text.moved(dx, dy))

    # cell density by tile
    cells = np.array([[int(value) / dbu for value in fields] for fields in records["cell"]])
    area = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
    column = (((cells[:, 0] + cells[:, 2]) / 2 - die.left) // TILE).astype(int)
    row = (((cells[:, 1] + cells[:, 3]) / 2 - die.bottom) // TILE).astype(int)
    density = np.zeros((row.max() + 1, column.max() + 1))
    np.add.at(density, (row, column), area)

    # mean over 5 um square
    padded = np.pad(density, 2)
    density = sum(padded[r:r + density.shape[0], c:c + density.shape[1]] for r in range(5) for c in range(5)) / 25
    shade = np.digitize(density / TILE ** 2, DENSITY_STEPS)
    density_layers = []
    for step, colour in enumerate(DENSITY_COLOURS, start=1):
        region = db.Region()
        for r, c in zip(*np.nonzero(shade == step)):
            tile = db.DBox(die.left + c * TILE, die.bottom + r * TILE, die.left + (c + 1) * TILE, die.bottom + (r + 1) * TILE)
            region.insert(tile.to_itype(layout.dbu))
        density_layers.append(layer(colour))
        density_layers[-1].insert(region.merged())

    # macros with their names
    macros = layer(0xf4f4f4, 0x303030, dither=5, line=3)
    for name, master, *corners in records["macro"]:
        bounds = box(corners)
        macros.insert(bounds)
        group, index = re.search(r"g_(\w+)\\?\[(\d+)\\?\]", name).groups()
        size = master.replace("fakeram_", "")
        label(f"{group} {index}\n{size}", bounds.center().x, bounds.center().y, vertical=True)

    # clock wires and buffers
    clocks = {key: layer(colour, line=2 if key[1] == "trunk" else 1) for key, colour in CLOCK_COLOURS.items()}
    for clock, level, *corners in records.get("clock_wire", []):
        clocks[clock, level].insert(box(corners))
    for clock, level, *ends in records.get("clock_line", []):
        x0, y0, x1, y1 = (int(value) / dbu for value in ends)
        clocks[clock, level].insert(db.DEdge(x0, y0, x1, y1))
    for clock, *corners in records.get("clock_cell", []):
        clocks[clock, "trunk"].insert(box(corners))

    layer(0x000000, dither=1, line=3).insert(die)

    # pins as ticks across the edge
    pins = layer(0x1a7f37)
    edges = {}
    for name, *corners in records["pin"]:
        centre = box(corners).center()
        if centre.x - die.left < 1 or die.right - centre.x < 1:
            pins.insert(db.DBox(centre.x - 2.5, centre.y - 0.3, centre.x + 2.5, centre.y + 0.3))
            edge, position = ("left" if centre.x - die.left < 1 else "right"), centre.y
        else:
            pins.insert(db.DBox(centre.x - 0.3, centre.y - 2.5, centre.x + 0.3, centre.y + 2.5))
            edge, position = ("bottom" if centre.y - die.bottom < 1 else "top"), centre.x
        edges.setdefault(edge, []).append((position, name))

    # pin labels, close pins grouped
    for edge, placed in edges.items():
        placed.sort()
        clusters = [[placed[0]]]
        for position, name in placed[1:]:
            if position - clusters[-1][-1][0] < 3:
                clusters[-1].append((position, name))
            else:
                clusters.append([(position, name)])
        for cluster in clusters:
            names = [name for position, name in cluster]
            text = names[0]
            if len(names) > 1:
                text = os.path.commonprefix(names).rsplit("_", 1)[0] + "_*"
            middle = (cluster[0][0] + cluster[-1][0]) / 2
            if edge == "left":
                label(text, die.left - 6.5, middle, vertical=True)
            elif edge == "right":
                label(text, die.right + 6.5, middle, vertical=True)
            elif edge == "bottom":
                label(text, middle, die.bottom - 4, size=2.2, vertical=True, align=db.HAlign.HAlignRight)
            else:
                label(text, middle, die.top + 4, size=2.2, vertical=True, align=db.HAlign.HAlignLeft)

    # legend and scale bar
    def advance(text):
        return len(text) * 0.85 * TEXT_SIZE + 6

    x = die.left
    y = die.bottom - 29
    label("cell density", x, y, align=db.HAlign.HAlignLeft)
    x += advance("cell density")
    percents = [f"{round(step * 100)}" for step in DENSITY_STEPS] + ["100"]
    for shapes, low, high in zip(density_layers, percents, percents[1:]):
        shapes.insert(db.DBox(x, y - 1.5, x + 4, y + 1.5))
        label(f"{low}-{high}%", x + 6, y, align=db.HAlign.HAlignLeft)
        x += 6 + advance(f"{low}-{high}%")
    x += 10
    layer(0x000000).insert(db.DBox(x, y - 0.4, x + 50, y + 0.4))
    label("50 um", x + 53, y, align=db.HAlign.HAlignLeft)

    x = die.left
    y -= 6
    for (clock, level), colour in CLOCK_COLOURS.items():
        text = f"{clock} {'tree' if level == 'trunk' else 'leaf nets'}"
        clocks[clock, level].insert(db.DBox(x, y - 0.4, x + 6, y + 0.4))
        label(text, x + 8, y, align=db.HAlign.HAlignLeft)
        x += 8 + advance(text)
    macros.insert(db.DBox(x, y - 1.5, x + 4, y + 1.5))
    label("macro", x + 6, y, align=db.HAlign.HAlignLeft)
    x += 6 + advance("macro")
    pins.insert(db.DBox(x + 1.7, y - 1.5, x + 2.3, y + 1.5))
    label("pin", x + 6, y, align=db.HAlign.HAlignLeft)

    # labels last so that they are drawn on top
    # text takes the global text colour, and a white frame hides the origin dot
    styles.append((label_layer, 0xffffff, 0xffffff, 0, 1))

    frame = db.DBox(die.left - 12, die.bottom - 39, die.right + 12, die.top + 4)
    save_picture(layout, styles, frame, png_path, width)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1100)
