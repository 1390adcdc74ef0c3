# writes a copy of a partition timing view whose scan_en pin has lost its timing arcs, the view
# of release 1.0, on which the top's scan enable check must fail
# usage: make_view_without_scan_en.py VIEW OUT
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'\bpin\s*\(\s*"?scan_en"?\s*\)\s*\{', text)
if not pin:
    raise SystemExit("the view has no scan_en pin")

depth = 1
end = pin.end()
while depth:
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
body = text[pin.end():end]

# drop each timing group, braces balanced
kept = []
position = 0
removed = 0
for group in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
    if group.start() < position:
        continue
    depth = 1
    close = group.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(body[close], 0)
        close += 1
    kept.append(body[position:group.start()])
    position = close
    removed += 1
kept.append(body[position:])
if not removed:
    raise SystemExit("the scan_en pin of the view has no timing arc to remove")

with open(sys.argv[2], "w") as out:
    out.write(text[:pin.end()] + "".join(kept) + text[end:])
print(f"removed {removed} timing arcs of scan_en")
