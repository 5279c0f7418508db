# Congestion map of a global route (python3 flow/congestion_image.py congestion.csv image.png)

import csv
import struct
import sys
import zlib

PIXELS_PER_MICRON = 6


# Usage over capacity, white to yellow to red, and black over capacity
def colour(ratio):
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.5:
        level = ratio / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (ratio - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main(table, path):
    layers = {}
    with open(table) as source:
        for entry in csv.DictReader(source):
            box = tuple(float(entry[key]) for key in ("x0", "y0", "x1", "y1"))
            capacity = float(entry["capacity"])
            usage = float(entry["usage"])
            ratio = usage / capacity if capacity else (2.0 if usage else 0.0)
            layers.setdefault(entry["layer"], {})[box] = ratio

    # One panel a layer, the lowest at the top, with a grey band between
    names = sorted(layers)
    first = layers[names[0]]
    width = int(max(box[2] for box in first) * PIXELS_PER_MICRON)
    panel = int(max(box[3] for box in first) * PIXELS_PER_MICRON)
    gap = 2 * PIXELS_PER_MICRON
    height = len(names) * panel + (len(names) - 1) * gap
    rows = [[160] * (3 * width) for _ in range(height)]
    for index, name in enumerate(names):
        top = index * (panel + gap)
        for (x0, y0, x1, y1), ratio in layers[name].items():
            red, green, blue = colour(ratio)
            for y in range(int(y0 * PIXELS_PER_MICRON), min(panel, int(y1 * PIXELS_PER_MICRON))):
                row = rows[top + panel - 1 - y]
                for x in range(int(x0 * PIXELS_PER_MICRON), min(width, int(x1 * PIXELS_PER_MICRON))):
                    row[3 * x:3 * x + 3] = [red, green, blue]
        ratios = sorted(layers[name].values())
        print("%s: median %.2f, 99th percentile %.2f, highest %.2f, full %d, over capacity %d of %d gcells" % (
            name, ratios[len(ratios) // 2], ratios[int(0.99 * (len(ratios) - 1))], ratios[-1],
            sum(1 for ratio in ratios if ratio >= 1.0), sum(1 for ratio in ratios if ratio > 1.0), len(ratios)))
    write_png(path, width, height, rows)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
