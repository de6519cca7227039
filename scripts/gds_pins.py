# ============================================================================
# gds_pins.py  Pin shapes of the merged GDS copied to datatype 20
# ============================================================================

import sys

import klayout.db as db

# The merge writes pin shapes on datatype 16 alone. The DRC deck and the
# top level look for them on datatype 20, so every layer that has pins on
# 16 gets the same shapes on 20 as well.
PIN_DATATYPE = 16
DRAWN_PIN_DATATYPE = 20

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    destination = layout.layer(info.layer, DRAWN_PIN_DATATYPE)
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        cell.shapes(destination).insert(shapes)
        copied += shapes.size()

if copied == 0:
    sys.exit(f"gds_pins: {source} has no shape on datatype {PIN_DATATYPE}")
layout.write(target)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWN_PIN_DATATYPE}")
