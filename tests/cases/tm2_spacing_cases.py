# TopMetal2 spacing cases

import os
import sys

import klayout.db as db

# Each case: two TopMetal2 lines side by side, as (width, space, parallel run) in microns
CASES = {
    "fail_wide_3um": (10.0, 3.0, 100.0),
    "pass_wide_6um": (10.0, 6.0, 100.0),
    "pass_wide_3um_short_run": (10.0, 3.0, 40.0),
    "pass_narrow_3um": (4.0, 3.0, 100.0),
}
LENGTH = 100.0

out = sys.argv[1] if len(sys.argv) > 1 else "."
os.makedirs(out, exist_ok=True)

# Draw both lines, and mark the east one as a pin with a label
for name, (width, space, run) in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oam")
    drawing = layout.layer(134, 0)
    pin = layout.layer(134, 2)
    label = layout.layer(134, 25)
    top.shapes(drawing).insert(db.DBox(0.0, 0.0, width, LENGTH))
    east = db.DBox(width + space, LENGTH - run, 2 * width + space, 2 * LENGTH - run)
    top.shapes(drawing).insert(east)
    top.shapes(pin).insert(east)
    top.shapes(label).insert(db.DText("VDD", east.center().x, east.center().y))
    path = os.path.join(out, f"{name}.gds")
    layout.write(path)
    print(f"TM2 case: {path}")
