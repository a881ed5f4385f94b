#!/usr/bin/env python3
# ==============================================================================
# density_map.py
# Placement density picture of a DEF
# ==============================================================================

import argparse
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_floorplan as floorplan  # noqa: E402


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    parser.add_argument("layout")
    parser.add_argument("image")
    args = parser.parse_args()

    design = floorplan.Design(args.layout)
    sizes, classes = floorplan.read_lef_sizes(floorplan.platform_lefs(args.level, args.layout))
    x0, y0, x1, y1 = design.die
    width, height = int((x1 - x0) / args.bin) + 1, int((y1 - y0) / args.bin) + 1
    area = [0.0] * (width * height)
    macros = []
    for name, entry in design.components.items():
        if entry[0] not in sizes or entry[1] == "UNPLACED":
            continue
        box = floorplan.box_of(entry, sizes)
        if classes.get(entry[0], "").startswith("BLOCK"):
            macros.append(box)
            continue
        column, row = int((box[0] + box[2]) / 2 / args.bin), int((box[1] + box[3]) / 2 / args.bin)
        area[row * width + column] += (box[2] - box[0]) * (box[3] - box[1])

    # Grey by bin density (white empty, black full), macros blue, die frame black
    pixels = bytearray(width * height * 3)
    for row in range(height):
        for column in range(width):
            density = min(1.0, area[row * width + column] / (args.bin * args.bin))
            shade = int(255 * (1 - density))
            at = ((height - 1 - row) * width + column) * 3
            pixels[at:at + 3] = bytes((shade, shade, shade))
    for box in macros:
        for row in range(int(box[1] / args.bin), min(height, int(box[3] / args.bin) + 1)):
            for column in range(int(box[0] / args.bin), min(width, int(box[2] / args.bin) + 1)):
                at = ((height - 1 - row) * width + column) * 3
                pixels[at:at + 3] = bytes((120, 150, 220))
    scaled = bytearray()
    for row in range(height):
        line = bytearray()
        for column in range(width):
            line += pixels[(row * width + column) * 3:(row * width + column + 1) * 3] * args.scale
        scaled += bytes(line) * args.scale
    write_png(args.image, scaled, width * args.scale, height * args.scale)


if __name__ == "__main__":
    main()
