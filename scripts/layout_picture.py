#!/usr/bin/env python3
import struct
import sys
import zlib

COLOURS = {
    "cell": (120, 170, 240),
    "tap": (215, 215, 215),
    "blockage": (250, 225, 120),
    "macro": (90, 90, 90),
    "pin": (200, 30, 30),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    dump, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    shapes = [line.split() for line in open(dump)]
    die = [int(value) for value in shapes[0][1:5]]
    scale = (width - 1) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, colour, frame=False):
        x0, y0, x1, y1 = (int((int(value) - origin) * scale) for value, origin in zip(box, die[:2] * 2))
        y0, y1 = height - 1 - y1, height - 1 - y0
        for y in range(max(y0, 0), min(y1, height - 1) + 1):
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                if frame and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Lower layers first, so macros and pins stay on top
    for kind in ("tap", "cell", "blockage", "macro", "pin"):
        for shape in shapes:
            if shape[0] == kind:
                fill(shape[1:5], COLOURS[kind])
    for shape in shapes:
        if shape[0] == "core":
            fill(shape[1:5], (0, 0, 0), frame=True)
    write_png(png, width, height, pixels)


if __name__ == "__main__":
    main()
