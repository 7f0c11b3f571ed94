import csv
import struct
import sys
import zlib

# drop map of one or more rails from signoff's ir/NET.voltage.csv, as a PNG heat map
# usage: ir_map.py OUT.png SUPPLY_V VDD.voltage.csv VSS.voltage.csv
# each rail is a panel, west to east and south to north as in the layout, blue for no drop and red for the
# largest drop of all panels, which the last line of the output gives

BIN_UM = 2.0
SCALE = 3
GAP = 12


def read_drops(path, supply):
    ground = "VSS" in path.rsplit("/", 1)[-1]
    bins = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(x // BIN_UM), int(y // BIN_UM))
            bins[key] = max(bins.get(key, 0.0), drop)
    if not bins:
        sys.exit(f"error: no pin voltages in {path}")
    return bins


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.5, (40, 200, 90)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(row, ())) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main(out_path, supply, paths):
    rails = [read_drops(path, supply) for path in paths]
    columns = max(key[0] for bins in rails for key in bins) + 1
    rows = max(key[1] for bins in rails for key in bins) + 1
    worst = max(max(bins.values()) for bins in rails)
    width = len(rails) * columns * SCALE + (len(rails) - 1) * GAP
    height = rows * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, bins in enumerate(rails):
        left = index * (columns * SCALE + GAP)
        for (column, row), drop in bins.items():
            rgb = colour(drop / worst)
            for dy in range(SCALE):
                line = pixels[height - 1 - (row * SCALE + dy)]
                for dx in range(SCALE):
                    line[left + column * SCALE + dx] = rgb
    write_png(out_path, width, height, pixels)
    for path, bins in zip(paths, rails):
        print(f"{path}: worst drop {max(bins.values()) * 1000:.1f} mV")
    print(f"scale: blue 0 mV to red {worst * 1000:.1f} mV")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: ir_map.py OUT.png SUPPLY_V NET.voltage.csv ...")
    main(sys.argv[1], float(sys.argv[2]), sys.argv[3:])
