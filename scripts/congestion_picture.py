#!/usr/bin/env python3
"""Draw a global route congestion report over the macro outlines of a DEF as a PNG."""
import argparse
import re
import struct
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, x, y, orient in re.findall(r"- (\S+) sky130_sram_\S+ .*?\+ \w+ \( (\d+) (\d+) \) (\w+)", text):
        macros.append((int(x) / units, int(y) / units))
    return die, macros


def read_report(path):
    text = open(path).read() if path else ""
    pattern = r"violation type: (\w+) congestion\n.*?congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [(kind, int(count), *map(float, box)) for kind, count, *box in re.findall(pattern, text, re.S)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report", nargs="?", default="", help="congestion report; none for a clean route")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--macro-size", type=float, nargs=2, default=(479.78, 397.5))
    arguments = parser.parse_args()

    die, macros = read_def(arguments.def_file)
    scale = arguments.width / die[2]
    width = arguments.width
    height = int(die[3] * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for x, y in macros:
        fill(x, y, x + arguments.macro_size[0], y + arguments.macro_size[1], (200, 200, 200))
    for kind, count, x0, y0, x1, y1 in read_report(arguments.report):
        level = min(255, 80 + 40 * count)
        fill(x0, y0, x1, y1, (level, 0, 0) if kind == "Vertical" else (0, 0, level))
    fill(0, 0, die[2], 1.5 / scale, (0, 0, 0))
    fill(0, die[3] - 1.5 / scale, die[2], die[3], (0, 0, 0))
    fill(0, 0, 1.5 / scale, die[3], (0, 0, 0))
    fill(die[2] - 1.5 / scale, 0, die[2], die[3], (0, 0, 0))
    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
