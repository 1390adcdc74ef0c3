#!/usr/bin/env python3
"""Bad inputs of the ECO's frozen list check, from the good ones.

one_left_out.toml: the ECO's configuration with the first name of its except list dropped.
cell_missing.v: the changed final netlist without one released logic cell outside the changed
cones, the first that drives a register which the change list does not name.
"""

import json
import re
import sys

config, netlist, changes_file, out = sys.argv[1:5]

text = open(config).read()
match = re.search(r"^except = \[\n(\s*\"[^\n]*\n)", text, flags=re.M)
if not match:
    sys.exit("no except list with a name on its own line in " + config)
open(f"{out}/one_left_out.toml", "w").write(text[:match.start(1)] + text[match.end(1):])

changes = json.load(open(changes_file))
changed = {point["inst"] for point in changes["endpoints"] if "inst" in point}
source = open(netlist).read()
blocks = list(re.finditer(r"\n( +[A-Za-z0-9_]+_ASAP7_75t_S?L +(\\\S+|_\d+_) +\((.*?)\);)", source, flags=re.S))
drivers = {}
for block in blocks:
    output = re.search(r"\.Y\(([^()]*)\)", block.group(3))
    if output:
        drivers[output.group(1).strip()] = block
for block in re.finditer(r"\n +SDFH\w+ +\\(\S+) +\((.*?)\);", source, flags=re.S):
    if block.group(1) in changed:
        continue
    data = re.search(r"\.D\(([^()]*)\)", block.group(2))
    if data and data.group(1).strip() in drivers:
        cut = drivers[data.group(1).strip()]
        if re.match(r"^\s*(BUF|INV|HB)", cut.group(1)):
            continue
        open(f"{out}/cell_missing.v", "w").write(source[:cut.start()] + source[cut.end():])
        print(f"cell_missing.v: {cut.group(2)} left out, which drives {block.group(1)}")
        break
else:
    sys.exit("no released logic cell found to leave out")
