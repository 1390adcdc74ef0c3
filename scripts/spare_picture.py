#!/usr/bin/env python3
"""Picture of a level with its spare clusters: logic cells in grey, macros and partitions in blue,
each spare cluster as a red square in a white frame, and the revision ties in yellow, from the
final DEF and the LEF sizes."""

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
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--revision", default="u_apb_regs.u_revision.", help="name prefix of the revision ties")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    components = read_components(arguments.def_file)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    x0, y0, x1, y1 = die
    width = int((x1 - x0) * arguments.scale)
    height = int((y1 - y0) * arguments.scale)
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(left, bottom, right, top, colour, least=1):
        c0 = max(0, int((left - x0) * arguments.scale))
        c1 = min(width, max(c0 + least, int((right - x0) * arguments.scale)))
        r0 = max(0, int((y1 - top) * arguments.scale))
        r1 = min(height, max(r0 + least, int((y1 - bottom) * arguments.scale)))
        for row in range(r0, r1):
            pixels[(row * width + c0) * 3:(row * width + c1) * 3] = bytes(colour) * (c1 - c0)

    def frame(left, bottom, right, top, colour):
        fill(left, bottom, right, bottom, colour)
        fill(left, top, right, top, colour)
        fill(left, bottom, left, top, colour)
        fill(right, bottom, right, top, colour)

    clusters = {}
    spares = []
    revision = []
    for name, master, x, y, orient in components:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        match = re.match(r"spare_c(\d\d)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y, x + w, y + h))
            spares.append((x, y, x + w, y + h))
        elif name.startswith(arguments.revision):
            revision.append((x, y, x + w, y + h))
        elif w > 10 or h > 10:
            fill(x, y, x + w, y + h, (40, 70, 140))
        else:
            fill(x, y, x + w, y + h, (100, 100, 110))
    if not clusters:
        sys.exit(f"spare picture: no spare cells in {arguments.def_file}")

    # each cluster as a marker of 6 um, so that it shows at the picture's scale
    for boxes in clusters.values():
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        cx, cy = (left + right) / 2, (bottom + top) / 2
        fill(cx - 3, cy - 3, cx + 3, cy + 3, (240, 50, 50))
        frame(cx - 4, cy - 4, cx + 4, cy + 4, (255, 255, 255))
    for left, bottom, right, top in revision:
        cx, cy = (left + right) / 2, (bottom + top) / 2
        fill(cx - 2, cy - 2, cx + 2, cy + 2, (250, 220, 40))
    write_png(arguments.out, pixels, width, height)
    print(f"spare picture: {len(clusters)} clusters, {len(spares)} spare and tie cells, {len(revision)} revision ties, "
          f"{width} x {height} pixels")


if __name__ == "__main__":
    main()
