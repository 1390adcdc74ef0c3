#!/usr/bin/env python3
# Spacing of the changed nets' wires to the wires of nets with a non-default rule (the clock
# tree's double spacing), from the final DEF. Vias are left out.

import argparse
import json
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def segments(route, widths):
    rects = []
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b", route):
        match = re.match(r"\s*(\w+)\s+(.*)", statement)
        if not match or match.group(1) not in widths:
            continue
        layer, rest = match.groups()
        width = widths[layer]
        points = []
        x = y = None
        for token in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest):
            if token.group(4) is not None:
                dx1, dy1, dx2, dy2 = (int(token.group(i)) for i in range(4, 8))
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                continue
            x = x if token.group(1) == "*" else int(token.group(1))
            y = y if token.group(2) == "*" else int(token.group(2))
            extension = int(token.group(3)) if token.group(3) else width // 2
            points.append((x, y, extension))
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                rects.append((layer, low, y1 - half, high, y1 + half))
            else:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                rects.append((layer, x1 - half, low, x1 + half, high))
    return rects


def gap(a, b):
    dx = max(a[1] - b[3], b[1] - a[3], 0)
    dy = max(a[2] - b[4], b[2] - a[4], 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description="spacing of changed nets to non-default-rule nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--changes", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    rules = {}
    block = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if not block:
        sys.exit("ndr spacing: FAIL: the DEF has no non-default rules")
    for name, body in re.findall(r"-\s+(\S+)(.*?);", block.group(1), re.S):
        rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                       re.findall(r"\+ LAYER (\w+) WIDTH (\d+) SPACING (\d+)", body)}
    nets = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("ndr spacing: FAIL: the DEF has no NETS section")
    widths = layer_widths(args.tech_lef)
    changed = set(json.load(open(args.changes))["nets_changed"])

    ruled = []
    moved = []
    for entry in re.split(r"\n(?=\s*- )", nets.group(1)):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = unescape(entry.split()[1])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        if rule:
            rule_widths = {layer: width for layer, (width, _) in rules[rule.group(1)].items()}
            ruled.extend((name, rule.group(1), rect) for rect in segments(route, dict(widths, **rule_widths)))
        if name in changed:
            moved.extend((name, rect) for rect in segments(route, widths))
    if not moved:
        sys.exit("ndr spacing: FAIL: no wire of a changed net found")

    grid = {}
    cell = 2000
    for entry in ruled:
        rect = entry[2]
        for gx in range(rect[1] // cell - 1, rect[3] // cell + 2):
            for gy in range(rect[2] // cell - 1, rect[4] // cell + 2):
                grid.setdefault((rect[0], gx, gy), []).append(entry)
    close = {}
    for name, rect in moved:
        for gx in range(rect[1] // cell, rect[3] // cell + 1):
            for gy in range(rect[2] // cell, rect[4] // cell + 1):
                for other, rule, other_rect in grid.get((rect[0], gx, gy), []):
                    if other == name:
                        continue
                    spacing = rules[rule][rect[0]][1]
                    distance = gap(rect, other_rect)
                    if distance < spacing:
                        key = (name, other, rect[0])
                        close[key] = min(close.get(key, spacing), distance)
    for (name, other, layer), distance in sorted(close.items()):
        print("FAIL: %s runs %.0f nm from %s on %s, closer than its rule's %d nm" % (
            name, distance, other, layer, rules[[r for n, r, _ in ruled if n == other][0]][layer][1]))
    print("ndr spacing: %d wires of %d changed nets against %d wires of nets with a non-default rule, vias left out" % (
        len(moved), len({name for name, _ in moved}), len(ruled)))
    print("ndr spacing check: %d failures" % len(close))
    sys.exit(1 if close else 0)


if __name__ == "__main__":
    main()
