# Activ and GatPoly fill in tiles, outside every cell, and Metal1 to
# Metal5 fill in place of the kit's
#
# The kit's own Activ and GatPoly fill derives its keep-out from every
# device shape of the die, which takes far too long at this size. Cells
# and macros are kept out as whole outlines instead, which is stricter
# and quick. TopMetal fill comes from the kit's script before this one.
# Its Metal1 to Metal5 fill, squares of 1 and 3 um at 2 um spacing, left
# every 800 um window of the core under the kit's 25% on Metal2 to Metal5
# (MFil.h) and Metal2 under its global 35% (M2.j) in the last whole
# sign-off run, so these layers are filled here densely instead. Any of
# the kit's metal fill cells that the input holds are taken out.
#
# klayout -zz -r flow/fill.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def own_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


# inside the seal ring
seal = shapes(39, 0)
if seal.is_empty():
    raise SystemExit("fill: no seal ring (EdgeSeal) in the layout")
# 5 um clear of the ring, whose Activ and pSD lie next to the hole
inside = seal.merged().holes().sized(-um(5.0))
inside.merge()

# Keep-out: cell outlines and the top cell's own front-end shapes. Metal
# fill cells and the seal ring carry no devices, so only their shapes count.
outlines = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if "FILL_CELL" in name or "sealring" in name.lower():
        continue
    outlines.insert(instance.bbox())
outlines.merge()

front_end = db.Region()
for layer, datatype in [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (31, 0),
                        (1, 23), (5, 23)]:
    front_end += own_shapes(layer, datatype)
front_end.merge()

# AFil.c, GFil.d and GFil.e ask 1.1 um from a filler to the devices and wells
keep_out = (outlines + front_end).sized(um(1.1))
keep_out.merge()
free = inside - keep_out
print(f"fill: free area {free.area() * dbu * dbu / 1e6:.3f} mm2")

# Activ squares of 3.4 um, each crossed by a GatPoly bar of 3.9 by 1.6 um,
# at a 4.8 by 4.6 um pitch. The bar ends 0.25 um beyond the square on both
# sides (GFil.j asks 0.18), and bars stand 0.9 um apart (GFil.c asks 0.8).
# Squares and bars laid on two unrelated grids ended bars on or just inside
# squares, which the kit's extra rules flag (GFil.j).
active_index = layout.layer(1, 22)
poly_index = layout.layer(5, 22)
tile = layout.create_cell("ACTIV_GATPOLY_FILL_TILE")
tile.shapes(active_index).insert(db.Box(um(0.7), um(0.6), um(4.1), um(4.0)))
tile.shapes(poly_index).insert(db.Box(um(0.45), um(1.5), um(4.35), um(3.1)))
top.fill_region(free, tile.cell_index(), db.Box(0, 0, um(4.8), um(4.6)), db.Point(0, 0))

# Metal1 to Metal5: the free area itself, cut by a grid of 4 um squares at a
# 5 um pitch. The free area keeps 0.45 um from the layer's own shapes
# (MFil.c asks 0.42), 1.1 um from TRANS (MFil.d asks 1.0), and clear of the
# kit's no-fill and slit marks and of the SRAMs. Pieces under 1 um wide
# are dropped (M2Fil.a1 and its kin), and none is over 4 um wide (MFil.a2
# allows 5). The grid covers 64% of an empty area, under the kit's local
# ceiling of 75% (MFil.k), and leaves 1 um between pieces (MFil.b asks
# 0.6). Squares on a fixed grid filled only about half of what the routing
# leaves free on Metal2 and Metal3.
sram_outlines = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13"):
        sram_outlines.insert(instance.bbox())
sram_outlines.merge()
trans_keep_out = shapes(26, 0).sized(um(1.1), 2)
trans_keep_out += shapes(160, 0).sized(um(0.5), 2)
trans_keep_out.merge()

grid = db.Region()
die = top.bbox()
pitch = um(5.0)
for x in range(die.left, die.right, pitch):
    for y in range(die.bottom, die.top, pitch):
        grid.insert(db.Box(x, y, x + um(4.0), y + um(4.0)))
grid_inside = grid & inside

metal_fill = []
for number, layer in [(1, 8), (2, 10), (3, 30), (4, 50), (5, 67)]:
    kit_cells = {layout.cell(index).cell_index() for index in range(layout.cells())
                 if layout.cell(index).name in (f"Met{number}_S_FILL_CELL", f"Met{number}_M_FILL_CELL")}
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index in kit_cells:
            removed += instance.cell_inst.size()
            instance.delete()
    # the kit's fill cells are no longer placed: they go, so that the
    # design's cell stays the only top cell
    for index in kit_cells:
        layout.delete_cell(index)
    keep_out = db.Region()
    for datatype in (0, 2, 23, 24):
        keep_out += shapes(layer, datatype)
    keep_out = keep_out.sized(um(0.45), 2) + trans_keep_out + sram_outlines.sized(um(1.0), 2)
    keep_out.merge()
    pieces = grid_inside - keep_out
    pieces = pieces.sized(-um(0.5), 2).sized(um(0.5), 2) & pieces
    pieces = pieces.with_area(um(1.0) * um(1.0), None, False)
    # The seal ring's chamfered corners and the corner cells cut pieces at
    # 45 degrees, off the 5 nm grid (Offgrid in the last whole sign-off
    # run): only pieces with upright edges are kept.
    pieces = pieces.rectilinear()
    # A piece cut in steps can keep a neck under 1 um from corner to corner,
    # or a notch under 0.42 um, which the upright opening above does not see
    # and the kit's extra rules flag (M2Fil.a1, M2Fil.b and their kin). Such
    # pieces are dropped whole, since that cannot narrow any other piece.
    narrow = pieces.width_check(um(1.0)).edges() + pieces.space_check(um(0.42)).edges()
    dropped = pieces.interacting(narrow).count()
    pieces = pieces.not_interacting(narrow)
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    metal_fill.append((number, pieces.area()))
    print(f"fill: Metal{number}: {removed} squares of the kit's taken out, {pieces.count()} pieces, "
          f"{dropped} dropped for a neck or notch")

die_area = top.bbox().area()
for number, area in metal_fill:
    print(f"fill: Metal{number} {100.0 * area / die_area:.1f}% of the die")
count = sum(instance.cell_inst.size() for instance in top.each_inst()
            if instance.cell_index == tile.cell_index())
for label, size in [("Activ", 3.4 * 3.4), ("GatPoly", 3.9 * 1.6)]:
    share = 100.0 * count * size / (die_area * dbu * dbu)
    print(f"fill: {label} {count} tiles, {share:.1f}% of the die")

tops = [cell.name for cell in layout.each_cell() if cell.parent_cells() == 0]
if tops != [top.name]:
    raise SystemExit(f"fill: top cells {tops}, not only {top.name}")
layout.write(output)
