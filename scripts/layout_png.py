#!/usr/bin/env python3
"""Layout picture"""

# Draws a placed level as a small indexed PNG: cell density in greys, macros and partitions in green, pins in
# red. OpenROAD's own picture shows every cell and came to over 500 kB a partition.

import struct
import sys
import zlib

PALETTE = [
    (0, 0, 0),        # outside the die
    (28, 28, 36),     # die
    *[(60 + 24 * i, 60 + 24 * i, 70 + 23 * i) for i in range(8)],  # cell density, low to high
    (70, 140, 70),    # macro
    (200, 220, 120),  # macro edge
    (230, 40, 40),    # pin
]
DIE, DENSITY, MACRO, EDGE, PIN = 1, 2, 10, 11, 12


def read_boxes(path):
    boxes = {"D": [], "M": [], "C": [], "P": []}
    with open(path) as text:
        for line in text:
            kind, *fields = line.split()
            boxes[kind].append(tuple(float(value) for value in fields[:4]))
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(color) for color in PALETTE)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    boxes = read_boxes(source)
    x0, y0, x1, y1 = boxes["D"][0]
    scale = width / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))
    pixels = [DIE] * (width * height)

    def span(a, b, limit):
        return max(0, int(a)), min(limit, max(int(a) + 1, int(b + 0.999)))

    def fill(box, colour):
        left, right = span((box[0] - x0) * scale, (box[2] - x0) * scale, width)
        bottom, top = span((box[1] - y0) * scale, (box[3] - y0) * scale, height)
        for row in range(bottom, top):
            offset = (height - 1 - row) * width
            pixels[offset + left:offset + right] = [colour] * (right - left)
        return left, right, bottom, top

    print(f"layout_png: {len(boxes['C'])} cells, {len(boxes['M'])} macros, {len(boxes['P'])} pins, {width} x {height} px")

    # Cell area in bins of about 1.5 um, as a share of the bin, so that the greys show density
    size = max(1, round(1.5 * scale))
    columns, rows = -(-width // size), -(-height // size)
    area = [0.0] * (columns * rows)
    for box in boxes["C"]:
        column = min(columns - 1, int(((box[0] + box[2]) / 2 - x0) * scale) // size)
        row = min(rows - 1, int(((box[1] + box[3]) / 2 - y0) * scale) // size)
        area[row * columns + column] += (box[2] - box[0]) * (box[3] - box[1]) * (scale / size) ** 2
    for index, share in enumerate(area):
        if share > 0:
            row, column = divmod(index, columns)
            left, right = column * size, min(width, (column + 1) * size)
            for pixel_row in range(row * size, min(height, (row + 1) * size)):
                offset = (height - 1 - pixel_row) * width
                pixels[offset + left:offset + right] = [DENSITY + min(7, int(share * 8))] * (right - left)

    for box in boxes["M"]:
        left, right, bottom, top = fill(box, MACRO)
        for row in range(bottom, top):
            offset = (height - 1 - row) * width
            pixels[offset + left] = pixels[offset + right - 1] = EDGE
        for row in (bottom, top - 1):
            offset = (height - 1 - row) * width
            pixels[offset + left:offset + right] = [EDGE] * (right - left)

    # Pins at least four pixels wide, so that they show
    for box in boxes["P"]:
        grow = 2.0 / scale
        fill((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow), PIN)

    write_png(target, pixels, width, height)


if __name__ == "__main__":
    main()
