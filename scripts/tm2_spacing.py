import argparse
import sys
from pathlib import Path

import klayout.db as kdb

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def miss(message):
    print(f"MISS {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--report", required=True)
options = parser.parse_args()

if not Path(options.gds).is_file():
    miss(f"tm2 spacing: no GDS {options.gds}")
layout = kdb.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    miss(f"tm2 spacing: cannot read {options.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    miss(f"tm2 spacing: {options.gds} has {len(tops)} top cells")
top = tops[0]


def dbu(microns):
    return round(microns / layout.dbu)


# every TopMetal2 shape of the hierarchy, merged into lines, pads and straps included
layer = layout.find_layer(*TOP_METAL2)
if layer is None:
    miss(f"tm2 spacing: {options.gds} has no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]})")
metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()

# parts wider than 5 um survive shrinking by half that width and growing back
wide = metal.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2)) & metal
if metal.is_empty() or wide.is_empty():
    miss(f"tm2 spacing: {options.gds} has {metal.count()} TopMetal2 polygons and none wider than {WIDE_UM:g} um")

# a projection of over 50 um is the parallel run of the rule
pairs = metal.separation_check(wide, dbu(SPACE_UM), False, kdb.Metrics.Euclidian, None, dbu(RUN_UM) + 1, None)

lines = [f"gds {options.gds}", f"top cell {top.name}",
         f"TopMetal2 polygons {metal.count()}, wider than {WIDE_UM:g} um {wide.count()}",
         f"rule: space {SPACE_UM:g} um where a line is wider than {WIDE_UM:g} um and the run exceeds {RUN_UM:g} um",
         f"violations {pairs.count()}"]
for pair in pairs.each():
    box = pair.bbox()
    lines.append(f"violation space {pair.distance() * layout.dbu:.3f} um at "
                 f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}")
Path(options.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:5]))
if pairs.count():
    miss(f"tm2 spacing: {pairs.count()} TopMetal2 lines closer than {SPACE_UM:g} um, see {options.report}")
