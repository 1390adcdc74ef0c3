import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
centre = top.bbox().center()


# A rectangle on a layer that must stay, moved along x until part of it lies outside the layer's
# own geometry, so that it changes the mask.
def add_rectangle(name, layer, datatype, size):
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit("%s has no %s (%d/%d)" % (arguments.gds, name, layer, datatype))
    side = int(round(size / layout.dbu))
    step = int(round(3.1 / layout.dbu))
    for attempt in range(100):
        box = db.Box(centre.x + attempt * step, centre.y, centre.x + attempt * step + side, centre.y + side)
        shapes = db.RecursiveShapeIterator(layout, top, index, box, True)
        if not (db.Region(box) - db.Region(shapes)).is_empty():
            top.shapes(index).insert(box)
            print("bad case: a rectangle on %s at %s um" % (name, box.to_dtype(layout.dbu)))
            return
    raise SystemExit("no free spot on %s near the centre" % name)


add_rectangle("M1", 19, 0, 0.2)
add_rectangle("M8", 80, 0, 1.0)

# one filler instance less, a changed child of the top cell
filler = next((instance for instance in top.each_inst() if instance.cell.name.startswith("FILLER")), None)
if filler is None:
    raise SystemExit("%s places no filler" % arguments.gds)
print("bad case: %s at %s removed" % (filler.cell.name, filler.dcplx_trans))
filler.delete()

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
layout.write(arguments.out)
