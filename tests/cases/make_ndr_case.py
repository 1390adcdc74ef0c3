#!/usr/bin/env python3
# Bad case of the non-default spacing check: a changed net of the final DEF given one more M4
# wire beside a clock wire, at the layer's default spacing instead of the clock's double one.

import json
import re
import sys

source, changes_path, out = sys.argv[1:4]
changed = set(json.load(open(changes_path))["nets_changed"])
text = open(source).read()
clock = re.search(r"\n\s*- (\S+)[^;]*?\+ NONDEFAULTRULE \S+[^;]*?(?:ROUTED|NEW) M4 \( (\d+) (\d+) \) \( (\d+) \* \)", text)
if not clock:
    sys.exit("no horizontal M4 wire of a net with a non-default rule")
name, x1, y, x2 = clock.group(1), int(clock.group(2)), int(clock.group(3)), int(clock.group(4))
for match in re.finditer(r"\n\s*- (\S+) [^;]*?\+ ROUTED ", text):
    if re.sub(r"\\(.)", r"\1", match.group(1)) in changed:
        at = match.end()
        break
else:
    sys.exit("no routed changed net")
wire = "M4 ( %d %d ) ( %d * )\n      NEW " % (x1, y + 48, x2)
open(out, "w").write(text[:at] + wire + text[at:])
print("bad case: %s gets an M4 wire 24 nm from %s" % (match.group(1), name))
