import os

import klayout.db as db

# Metal layers of the kit: pin shapes on datatype 2, drawn metal on 0.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN, DRAWING = 2, 0

layout = db.Layout()
layout.read(os.environ["GDS_IN"])
top = layout.top_cell()

# PIN SHAPES
# Each pin must also be drawn metal, or the top's wires and the decks stop
# short of it. Pins that the stream left on the pin datatype alone are copied.
pins = 0
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    pin_region = db.Region(top.shapes(pin_layer))
    missing = pin_region - db.Region(top.begin_shapes_rec(drawing_layer))
    pins += pin_region.count()
    if not missing.is_empty():
        top.shapes(drawing_layer).insert(missing)
        copied += missing.count()

if pins == 0:
    raise SystemExit("gds_pins: no pin shapes in " + os.environ["GDS_IN"])
layout.write(os.environ["GDS_OUT"])
print(f"gds pins: {pins} pin shapes, {copied} copied to the drawing datatype")
