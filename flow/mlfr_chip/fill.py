import pya

# Activ and GatPoly fill of the top, in tiles of 2 x 2 cells of 5 um: one Activ square of 3.6 um and three GatPoly
# squares of 4.1 um, which keeps 1.15 um between Activ and GatPoly (AFil.c and GFil.d ask for 1.1) and 0.9 um
# between GatPoly squares (GFil.c, 0.8). GatPoly takes most of each tile because the block brings little of it
# and its global density must reach 15%. The kit's filler flattens the whole die for this step, so the tiles
# fill only inside the seal ring and outside every cell's outline, which keeps them clear of the cells' own
# Activ, GatPoly and wells, and puts no device layer over a cell.
layout = pya.Layout()
layout.read(source)  # noqa: F821, set by -rd
top = layout.top_cell()
um = int(round(1 / layout.dbu))

activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)
edge_seal = layout.layer(39, 0)

cell_pitch = 5 * um
activ_size = 36 * um // 10
poly_size = 41 * um // 10
tile = layout.create_cell("mlfr_chip_fill_tile")
for row in range(2):
    for column in range(2):
        x = column * cell_pitch + cell_pitch // 2
        y = row * cell_pitch + cell_pitch // 2
        size, fill_layer = (activ_size, activ_fill) if row == column == 0 else (poly_size, poly_fill)
        tile.shapes(fill_layer).insert(pya.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))

# the area inside the seal ring, less each cell's outline with a margin
seal_margin = 3 * um
cell_margin = 15 * um // 10
inside = pya.Region(top.begin_shapes_rec(edge_seal)).merged().holes().sized(-seal_margin)
if inside.is_empty():
    raise SystemExit("fill: no seal ring in " + source)  # noqa: F821
# the block's outline stands in for its layout where the chip is streamed without it
block_size = int(round(float(block_um) * um))  # noqa: F821, set by -rd
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith("sealring") or name.endswith("_FILL_CELL"):
        continue
    box = instance.bbox()
    if name == "mlfr_core" and box.empty():
        origin = instance.trans.disp
        box = pya.Box(origin.x, origin.y, origin.x + block_size, origin.y + block_size)
    outlines.insert(box)
area = inside - outlines.sized(cell_margin)

tile_box = pya.Box(0, 0, 2 * cell_pitch, 2 * cell_pitch)
top.fill_region(area, tile.cell_index(), tile_box, pya.Point(inside.bbox().left, inside.bbox().bottom))

tiles = sum(1 for instance in top.each_inst() if instance.cell_index == tile.cell_index())
print(f"fill: {tiles} tiles over {area.area() * layout.dbu * layout.dbu / 1e6:.3f} mm2")
if tiles == 0:
    raise SystemExit("fill: no tile placed")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)  # noqa: F821, set by -rd
