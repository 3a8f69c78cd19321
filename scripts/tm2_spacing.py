# TopMetal2 wide-line spacing

import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING = 0
PIN = 2
FILL = 22
LABEL = 25
MIN_SPACE = 5.0
WIDE = 5.0
PARALLEL_RUN = 50.0
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

parser = argparse.ArgumentParser(description="Check TM2.bR on a GDS")
parser.add_argument("gds", nargs="?", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/oam/lanes3/6_final.gds"))
parser.add_argument("--top", default="oam")
arguments = parser.parse_args()

# Read the layout
print(f"TM2 check: reading {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    sys.exit(f"TM2 check: FAIL, cannot read {arguments.gds}: {error}")
if not layout.has_cell(arguments.top):
    sys.exit(f"TM2 check: FAIL, no top cell {arguments.top} in {arguments.gds}")
top = layout.cell(arguments.top)
dbu = layout.dbu

# Count the shapes and collect the metal, pins included, through the whole hierarchy
# Fill is counted but left out of the check, as in the kit's deck.
counts = {}
metal = db.Region()
for datatype in (DRAWING, PIN, FILL, LABEL):
    index = layout.find_layer(TOPMETAL2, datatype)
    shapes = 0
    if index is not None:
        shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
        if datatype in (DRAWING, PIN):
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    counts[datatype] = shapes
print(f"TM2 check: TopMetal2 shapes: {counts[DRAWING]} drawn, {counts[PIN]} pin, {counts[FILL]} fill, {counts[LABEL]} label")
metal.merge()

# Find the parts of the metal wider than 5 um
# Shrinking by half the width and growing back removes every part that is 5 um wide or narrower.
half = round(WIDE / 2 / dbu)
wide_edges = metal.sized(-half).sized(half).edges()

# Flag spaces under 5 um that run side by side over 50 um and touch a wide part
spaces = metal.space_check(
    round(MIN_SPACE / dbu),
    metrics=db.Metrics.Projection,
    min_projection=round(PARALLEL_RUN / dbu) + 1,
)
violations = []
for pair in spaces.each():
    if any((db.Edges(edge) & wide_edges).length() > 0 for edge in (pair.first, pair.second)):
        violations.append(pair)

# Report
for pair in violations[:20]:
    box = pair.bbox()
    print(f"TM2 check: space {pair.distance() * dbu:.3f} um, run {pair.first.length() * dbu:.1f} um, "
          f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
print(f"TM2 check: {len(violations)} TM2.bR violation(s)")
if violations:
    sys.exit("TM2 check: FAIL")
print("TM2 check: passed")
