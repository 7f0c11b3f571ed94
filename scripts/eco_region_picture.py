import sys

import klayout.db as db

from picture_view import save_picture

KINDS = [
    ("filler", 0xf4f4f4, 0xd8d8d8, "filler, tap, decap"),
    ("cell", 0xc9d6e8, 0x7f95b5, "cell"),
    ("register", 0x8fa9cf, 0x4a6590, "flip-flop"),
    ("refill", 0xf7cc8a, 0xc08020, "filler placed again"),
    ("new", 0xd03030, 0x800000, "ECO cell"),
]
WIRE_COLOURS = {"M1": 0x606060, "M2": 0x2a9d3a, "M3": 0x9b30c0, "M4": 0xe07800, "M5": 0x0060c0, "M6": 0xa0a000,
                "M7": 0x00a0a0}
TEXT_SIZE = 0.35


def main(boxes_path, png_path, width):
    records = {}
    for line in open(boxes_path):
        fields = line.split()
        records.setdefault(fields[0], []).append(fields[1:])
    *corners, dbu = (int(value) for value in records["window"][0])
    window = db.DBox(*(value / dbu for value in corners))

    def box(fields):
        return db.DBox(*(int(value) / dbu for value in fields))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("region")
    styles = []

    def layer(fill, frame, line=1, dither=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, dither, line))
        return top.shapes(index)

    label_layer = layout.layer(100, 0)
    labels = top.shapes(label_layer)

    # the view draws glyphs in outline, so each is drawn again slightly offset to fill it
    def label(string, x, y):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = TEXT_SIZE
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        for dx, dy in ((0, 0), (0.02, 0), (0, 0.02), (0.02, 0.02)):
            labels.insert(text.moved(dx, dy))

    # cells, then wires on top
    shapes = {}
    for kind, fill, frame, text in KINDS:
        shapes[kind] = layer(fill, frame)
        for corners in records.get(kind, []):
            shapes[kind].insert(box(corners) & window)
    wires = {}
    for name, colour in WIRE_COLOURS.items():
        wires[name] = layer(colour, colour, 2)
    for name, *corners in records.get("wire", []):
        wires[name].insert(box(corners) & window)
    layer(0x000000, 0x000000, 2, dither=1).insert(window)

    # legend below the window, two entries a line, and the scale bar
    entries = [(shapes[kind], 0.25, text) for kind, fill, frame, text in KINDS]
    used = sorted({name for name, *corners in records.get("wire", [])})
    entries += [(wires[name], 0.08, f"{name} wire") for name in used]
    step = window.width() / 2
    for number, (target, half, text) in enumerate(entries):
        x = window.left + (number % 2) * step
        y = window.bottom - 0.8 - (number // 2) * 0.8
        target.insert(db.DBox(x, y - half, x + 0.8, y + half))
        label(text, x + 1.2, y)
    rows = (len(entries) + 1) // 2 + 1
    y = window.bottom - 0.8 * rows
    layer(0x000000, 0x000000).insert(db.DBox(window.left, y - 0.08, window.left + 5, y + 0.08))
    label("5 um", window.left + 5.4, y)

    styles.append((label_layer, 0xffffff, 0xffffff, 0, 1))
    frame = db.DBox(window.left - 0.5, window.bottom - 0.8 * rows - 0.6, window.right + 0.5, window.top + 0.5)
    save_picture(layout, styles, frame, png_path, width)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900)
