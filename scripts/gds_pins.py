# ============================================================================
# gds_pins.py  Pin shapes of the merged GDS drawn on their metal
# ============================================================================

import re
import sys

import klayout.db as db

# The merge writes each pin on the pin datatype of its layer (M4.PIN, 40/251
# in the platform's layer map) and leaves the metal under it to the wires.
# The DRC deck and the level above read drawn metal only, so every pin shape
# is copied onto the drawn datatype of its layer, where the wire does not
# already cover it.
source, target, layer_file = sys.argv[1:4]

with open(layer_file) as tech:
    entries = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", tech.read()))
pairs = []
for name, pin_spec in entries.items():
    if not name.endswith(".PIN") or name[:-4] not in entries:
        continue
    pin_layer, pin_type = map(int, pin_spec.split("/"))
    metal_layer, metal_type = map(int, entries[name[:-4]].split("/"))
    pairs.append((name[:-4], pin_layer, pin_type, metal_layer, metal_type))
if not pairs:
    sys.exit(f"gds_pins: {layer_file} maps no pin layer")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

pins = 0
added = 0
for name, pin_layer, pin_type, metal_layer, metal_type in pairs:
    pin_index = layout.find_layer(pin_layer, pin_type)
    if pin_index is None:
        continue
    metal_index = layout.layer(metal_layer, metal_type)
    pin_region = db.Region(top.shapes(pin_index))
    missing = pin_region - db.Region(top.begin_shapes_rec(metal_index))
    top.shapes(metal_index).insert(missing)
    pins += pin_region.count()
    added += missing.count()

if pins == 0:
    sys.exit(f"gds_pins: {source} has no shape on a pin layer of {layer_file}")
layout.write(target)
print(f"gds_pins: {pins} pin shapes of {top.name}, {added} pieces of metal added under them")
