#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

WIRE_COLOURS = {
    "M1": 0x9090A0,
    "M2": 0x3F7FFF,
    "M3": 0x30C060,
    "M4": 0xFF8C1A,
    "M5": 0xD050FF,
    "M6": 0x20D0D0,
    "M7": 0xA0FF60,
}
CELL_COLOUR = 0x50505C
MACRO_COLOUR = 0x283C78
FREE_SPARE_COLOUR = 0x60D080
USED_SPARE_COLOUR = 0xFF3030
SPARE_FLOP_COLOUR = 0xFFD000
VIA_COLOUR = 0xFFFFFF
TEXT_COLOUR = 0xE0E0E0
BACKGROUND_COLOUR = 0x141418


def read_lef(paths):
    sizes = {}
    widths = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER (M\d)\s*$(.*?)^END \1", text, flags=re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), flags=re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return sizes, widths


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"metal area picture: no {name} section in the DEF")
    return match.group(1)


def read_components(text, units):
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, flags=re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return components


# Wires, patches and vias of the routed nets that are named, in microns. A point with * repeats
# the coordinate of the point before it; a via or a patch sits at the last point.
def read_wiring(text, units, names):
    shapes = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        name = match.group(1).replace("\\", "")
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*?)(?=\s\+\s|\Z)", entry, flags=re.S)
        found = []
        for statement in re.split(r"\bNEW\b", routed.group(1)) if routed else []:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            layer = tokens[0]
            last = None
            i = 1
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    end = tokens.index(")", i)
                    values = tokens[i + 1:end]
                    x = last[0] if values[0] == "*" else int(values[0]) / units
                    y = last[1] if values[1] == "*" else int(values[1]) / units
                    if last is not None:
                        found.append(("wire", layer, last, (x, y)))
                    last = (x, y)
                    i = end + 1
                elif token == "RECT":
                    end = tokens.index(")", i)
                    left, bottom, right, top = (int(value) / units for value in tokens[i + 2:end])
                    found.append(("rect", layer, (last[0] + left, last[1] + bottom), (last[0] + right, last[1] + top)))
                    i = end + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    i += 2
                elif token in ("TAPER", "VIRTUAL"):
                    i += 1
                else:
                    found.append(("via", token, last, last))
                    i += 1
        shapes[name] = found
    missing = sorted(set(names) - set(shapes))
    if missing:
        sys.exit(f"metal area picture: {len(missing)} changed nets are not in the DEF, such as {missing[0]}")
    return shapes


def show_layers(view, styles):
    view.clear_layers()
    for number, (name, colour, filled) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.name = name
        node.fill_color = colour
        node.frame_color = BACKGROUND_COLOUR if name in ("used spares", "spare flip-flop") else colour
        node.dither_pattern = 0 if filled else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)


# the picture names its generator in a text chunk ahead of the end chunk
def note_generator(path):
    data = open(path, "rb").read()
    text = b"Comment\x00made by scripts/metal_area_picture.py (make metal-picture) from the changed top's DEF"
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
    end = data.rindex(b"IEND") - 4
    open(path, "wb").write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description="picture of the area that the metal fix changed")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--changes", required=True, help="the change list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    arguments = parser.parse_args()

    changes = json.load(open(arguments.changes))
    used = {spare["instance"]: spare for spare in changes["spares"]}
    nets = set(changes["nets_changed"])
    if not used or not nets:
        sys.exit("metal area picture: the change list uses no spare or changes no net")

    sizes, widths = read_lef(arguments.lef)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = read_components(text, units)
    wiring = read_wiring(text, units, nets)
    missing = sorted(set(used) - set(components))
    if missing:
        sys.exit(f"metal area picture: {len(missing)} used spares are not in the DEF, such as {missing[0]}")

    # the area: every used spare and every changed net's wiring, with a margin
    xs = [components[name][1] for name in used]
    ys = [components[name][2] for name in used]
    for shapes in wiring.values():
        for kind, layer, start, end in shapes:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
    margin = 4.0
    area = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    scale = arguments.width / area.width()

    layout = db.Layout()
    layout.dbu = 1.0 / units
    styles = {
        1: ("cells", CELL_COLOUR, True),
        2: ("macros", MACRO_COLOUR, True),
        3: ("free spares", FREE_SPARE_COLOUR, False),
        **{10 + int(layer[1:]): (layer, colour, True) for layer, colour in WIRE_COLOURS.items()},
        20: ("vias", VIA_COLOUR, True),
        21: ("used spares", USED_SPARE_COLOUR, True),
        22: ("spare flip-flop", SPARE_FLOP_COLOUR, True),
        30: ("labels", TEXT_COLOUR, True),
    }
    index = {name: layout.layer(number, 0) for number, (name, colour, filled) in styles.items()}

    # Cells and changed nets inside a box, the used spares apart. Wires and vias are drawn at least
    # as wide as the given width, so that the picture shows them.
    def draw(name, box, least):
        cell = layout.create_cell(name)
        for inst, (master, x, y, orient) in components.items():
            if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            shape = db.DBox(x, y, x + width, y + height)
            if not shape.overlaps(box):
                continue
            if inst in used:
                layer = "spare flip-flop" if used[inst]["function"] == "flop" else "used spares"
            elif inst.startswith("spare_c"):
                layer = "free spares"
            elif width > 10 or height > 10:
                layer = "macros"
            else:
                layer = "cells"
            cell.shapes(index[layer]).insert(shape & box)
        for shapes in wiring.values():
            for kind, layer, start, end in shapes:
                if kind == "via":
                    shape = db.DBox(start[0] - least, start[1] - least, start[0] + least, start[1] + least)
                    if shape.overlaps(box):
                        cell.shapes(index["vias"]).insert(shape & box)
                elif layer not in WIRE_COLOURS:
                    sys.exit(f"metal area picture: a changed net is routed on {layer}, which the picture has no colour for")
                elif kind == "rect":
                    shape = db.DBox(start[0], start[1], end[0], end[1])
                    if shape.overlaps(box):
                        cell.shapes(index[layer]).insert(shape & box)
                else:
                    width = max(widths.get(layer, 0.0), least)
                    path = db.DPath([db.DPoint(*start), db.DPoint(*end)], width, width / 2, width / 2)
                    if path.bbox().overlaps(box):
                        region = db.Region(path.to_itype(layout.dbu)) & db.Region(box.to_itype(layout.dbu))
                        cell.shapes(index[layer]).insert(region)
        return cell

    # the whole area on top, and below it each cluster that gives spares, magnified to share the width
    top = layout.create_cell("psc_top_metal_area")
    top.insert(db.DCellInstArray(draw("changed_area", area, 1.2 / scale).cell_index(), db.DTrans()))
    size = 13.0 / scale
    gap = 3.0 * size
    clusters = sorted({spare["cluster"] for spare in used.values()})
    panel_width = (area.width() - (len(clusters) - 1) * gap) / len(clusters)
    panel_height = panel_width / 2.0
    panel_top = area.bottom - gap
    for number, cluster in enumerate(clusters):
        spares = [name for name in used if used[name]["cluster"] == cluster]
        left = min(components[name][1] for name in spares)
        right = max(components[name][1] + sizes[components[name][0]][0] for name in spares)
        bottom = min(components[name][2] for name in spares)
        top_edge = max(components[name][2] + sizes[components[name][0]][1] for name in spares)
        zoom_width = max(right - left + 6.0, 2.0 * (top_edge - bottom + 3.0))
        centre = db.DPoint((left + right) / 2, (bottom + top_edge) / 2)
        zoom = db.DBox(centre.x - zoom_width / 2, centre.y - zoom_width / 4, centre.x + zoom_width / 2, centre.y + zoom_width / 4)
        magnification = panel_width / zoom.width()
        detail = draw(f"cluster_{cluster}", zoom, 1.2 / scale / magnification)
        place = db.DVector(area.left + number * (panel_width + gap) - zoom.left * magnification, panel_top - zoom.top * magnification)
        top.insert(db.DCellInstArray(detail.cell_index(), db.DCplxTrans(magnification, 0, False, place)))

        groups = ", ".join(sorted({used[name]["group"] for name in spares}))
        clocks = ", ".join(sorted({used[name]["clock"] for name in spares}))
        label = f"cluster {cluster}: {len(spares)} spares used ({groups}, {clocks}), magnified {magnification:.1f} times"
        position = db.DVector(area.left + number * (panel_width + gap), panel_top + 0.6 * size)
        top.shapes(index["labels"]).insert(db.DText(label, db.DTrans(position), size, -1))

    # title and layer colours
    title = "changed nets of the metal fix by layer, with the used spares in red and the spare flip-flop in yellow"
    top.shapes(index["labels"]).insert(db.DText(title, db.DTrans(db.DVector(area.left, area.top + 0.6 * size)), size, -1))
    x = area.left
    y = panel_top - panel_height - 2.0 * size
    for layer in WIRE_COLOURS:
        top.shapes(index[layer]).insert(db.DBox(x, y, x + 2 * size, y + size))
        top.shapes(index["labels"]).insert(db.DText(layer, db.DTrans(db.DVector(x + 2.4 * size, y)), size, -1))
        x += 5.0 * size
    picture = db.DBox(area.left, y - size, area.right, area.top + 2.4 * size)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    show_layers(view, styles)
    view.set_config("background-color", f"#{BACKGROUND_COLOUR:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("default-text-size", str(size))
    height = int(picture.height() * scale)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, picture, False)
    note_generator(arguments.out)
    print(f"metal area picture: area {area.left:.1f} {area.bottom:.1f} {area.right:.1f} {area.top:.1f} um, "
          f"{len(used)} used spares in {len(clusters)} clusters, {len(nets)} changed nets, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
