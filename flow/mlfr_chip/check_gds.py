import re
import sys

import klayout.db as kdb

def_file, gds_file, report_file, allowed_empty = sys.argv[1:5]

# via placements of the DEF's routing
with open(def_file) as stream:
    text = stream.read()
routing = "".join(re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.S | re.M))
def_vias = sum(1 for word in re.findall(r"\)\s+([A-Za-z]\w*)", routing) if word not in ("NEW", "MASK", "RECT", "VIRTUAL"))

# via cells placed in the top cell of the GDS
layout = kdb.Layout()
layout.read(gds_file)
top = layout.top_cell()
gds_vias = 0
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("VIA_"):
        gds_vias += instance.size()

empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and not re.fullmatch(allowed_empty, layout.cell(index).name))
seal = [cell.name for cell in layout.each_cell() if cell.name.startswith("sealring")]
edge_seal = layout.find_layer(39, 0)
fill = {}
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    index = layout.find_layer(number, 22)
    fill[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))

faults = []
if gds_vias != def_vias:
    faults.append(f"the GDS places {gds_vias} vias where the DEF has {def_vias}")
if empty:
    faults.append(f"cells without a layout: {' '.join(empty[:10])}")
if not seal or edge_seal is None or top.bbox_per_layer(edge_seal).empty():
    faults.append("no seal ring")
for name, count in fill.items():
    if count == 0:
        faults.append(f"no {name} fill")

with open(report_file, "w") as stream:
    stream.write(f"top cell {top.name}, {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um\n")
    stream.write(f"vias: DEF {def_vias}, GDS {gds_vias}\n")
    stream.write(f"cells allowed without a layout: {allowed_empty}\n")
    stream.write(f"seal ring cells: {' '.join(seal) or 'none'}\n")
    for name, count in fill.items():
        stream.write(f"fill shapes {name}: {count}\n")
    for fault in faults:
        stream.write(f"fault: {fault}\n")

if faults:
    print("check_gds: " + "; ".join(faults))
    sys.exit(1)
print(f"check_gds: {gds_vias} vias as in the DEF, seal ring and fill present")
