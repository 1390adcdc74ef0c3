#!/usr/bin/env python3
# The routed layout with the new wiring of the changed nets: each changed net's entry in the NETS
# section of the base DEF is replaced by its entry in the routed DEF, and nothing else changes.

import argparse
import re
import sys


def fail(message):
    sys.exit("net splice: FAIL: " + message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))


def net_entries(lines):
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS \d+ ;", stripped):
            inside = True
            continue
        if stripped == "END NETS":
            return entries
        if not inside:
            continue
        if stripped.startswith("- "):
            name = unescape(stripped.split()[1])
            start = index
        if name is not None and stripped.endswith(";"):
            entries[name] = (start, index + 1)
            name = None
    fail("no END NETS")


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        if name not in base_entries:
            fail("net %s is not in %s" % (name, args.base))
        if name not in routed_entries:
            fail("net %s is not a routed net of %s" % (name, args.routed))
        start, end = base_entries[name]
        old_pins = pins(" ".join(base[start:end]))
        routed_start, routed_end = routed_entries[name]
        new_lines = routed[routed_start:routed_end]
        if pins(" ".join(new_lines)) != old_pins:
            fail("net %s joins other pins in the two files" % name)
        replacements[start] = (end, new_lines)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, new_lines = replacements[index]
            out.extend(new_lines)
            index = end
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as text:
        text.write("\n".join(out))
    print("net splice: %d nets replaced, %d lines before and %d after" % (len(replacements), len(base), len(out)))


if __name__ == "__main__":
    main()
