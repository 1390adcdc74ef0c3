#!/usr/bin/env python3
"""Picture of the area that an ECO changed: released cells in grey, macros in blue, and the
cells that the ECO added in red (new flip-flops in yellow), from the final DEF and the LEF sizes."""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, flags=re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return components


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--registers", required=True, help="the change list, for the new flip-flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    components = read_components(arguments.def_file)
    added = {line.strip().replace("\\", "") for line in open(arguments.added) if line.strip()}
    registers = set(re.findall(r'"name": "([^"]+\$_[A-Z0-9_]+)"', open(arguments.registers).read()))
    placed = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    missing = sorted(added - set(placed))
    if missing:
        sys.exit(f"eco picture: {len(missing)} added cells are not in {arguments.def_file}, such as {missing[0]}")

    # the box around the added cells, with a margin
    xs = sorted(placed[name][1] for name in added)
    ys = sorted(placed[name][2] for name in added)
    margin = 6.0
    x0 = max(0.0, xs[0] - margin)
    x1 = xs[-1] + margin
    y0 = max(0.0, ys[0] - margin)
    y1 = ys[-1] + margin
    width = int((x1 - x0) * arguments.scale)
    height = int((y1 - y0) * arguments.scale)
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(left, bottom, right, top, colour, outline=None, least=1):
        c0 = max(0, int((left - x0) * arguments.scale))
        c1 = min(width, max(c0 + least, int((right - x0) * arguments.scale)))
        r0 = max(0, int((y1 - top) * arguments.scale))
        r1 = min(height, max(r0 + least, int((y1 - bottom) * arguments.scale)))
        for row in range(r0, r1):
            for column in range(c0, c1):
                edge = outline and (row in (r0, r1 - 1) or column in (c0, c1 - 1))
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(outline if edge else colour)

    order = sorted(placed.items(), key=lambda item: item[0] in added)
    for name, (master, x, y, orient) in order:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x > x1 or y > y1 or x + w < x0 or y + h < y0:
            continue
        if name in registers:
            fill(x, y, x + w, y + h, (250, 220, 40), None, 4)
        elif name in added:
            fill(x, y, x + w, y + h, (240, 50, 50), None, 3)
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif w > 10 or h > 10:
            fill(x, y, x + w, y + h, (40, 70, 140))
        else:
            fill(x, y, x + w, y + h, (100, 100, 110))
    write_png(arguments.out, pixels, width, height)
    print(f"eco picture: area {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {len(added)} added cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
