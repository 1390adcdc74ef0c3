#!/usr/bin/env python3
# Bad case of the metal nets check: the changed top's DEF with one net outside the change list
# given a different first wire point, which the check must report.

import json
import re
import sys

source, changes_path, out = sys.argv[1:4]
listed = set(json.load(open(changes_path))["nets_changed"])
lines = open(source).read().split("\n")
inside = False
for index, line in enumerate(lines):
    stripped = line.strip()
    if re.match(r"^NETS \d+ ;", stripped):
        inside = True
    elif inside and stripped.startswith("- ") and "+ ROUTED" not in stripped:
        name = re.sub(r"\\(.)", r"\1", stripped.split()[1])
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if name not in listed and "+ ROUTED" in following:
            lines[index + 1] = re.sub(r"\( (-?\d+) ", lambda m: "( %d " % (int(m.group(1)) + 36), following, count=1)
            print("bad case: net %s moved by 36 units" % name)
            break
else:
    sys.exit("no routed net outside the change list found")
open(out, "w").write("\n".join(lines))
