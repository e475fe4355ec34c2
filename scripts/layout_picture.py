#!/usr/bin/env python3
"""Render instance boxes as a PNG, cells coloured by top-level unit."""

import struct
import sys
import zlib

COLOURS = {
    "u_hop_ingest": (230, 120, 40),
    "u_hop_store": (240, 200, 60),
    "u_aligner": (60, 160, 230),
    "u_stitcher": (120, 200, 240),
    "u_aperture_store": (250, 230, 120),
    "u_cov_engine": (90, 190, 90),
    "u_pencil_solver": (200, 80, 180),
    "u_result_tx": (240, 140, 160),
    "u_mbist": (150, 150, 150),
    "u_reg_block": (140, 110, 70),
    "u_reg_core_port": (170, 140, 100),
    "u_bypass_pipe": (220, 60, 60),
}
OTHER = (120, 120, 120)
MACRO = (70, 70, 90)
BACKGROUND = (250, 250, 250)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, width=900):
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle]
    _, x0, y0, x1, y1, _ = lines[0]
    x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for y in range(top, bottom + 1):
            start = (y * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    # macros last, so their outline stays visible
    for kind, unit, *box in sorted(lines[1:], key=lambda row: row[0] == "macro"):
        box = [int(v) for v in box]
        fill(box, MACRO if kind == "macro" else COLOURS.get(unit, OTHER))
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {width} x {height} pixels, {len(lines) - 1} instances")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
