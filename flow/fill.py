# Activ and GatPoly fill in tiles, outside every cell
#
# The kit's own Activ and GatPoly fill derives its keep-out from every
# device shape of the die, which takes far too long at this size. Cells
# and macros are kept out as whole outlines instead, which is stricter
# and quick. Metal fill comes from the kit's script before this one.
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

# Activ squares of 3.4 um at a 4.6 by 4.8 um pitch
active_index = layout.layer(1, 22)
active_tile = layout.create_cell("ACTIV_FILL_TILE")
active_tile.shapes(active_index).insert(db.Box(0, 0, um(3.4), um(3.4)))
top.fill_region(free, active_tile.cell_index(), db.Box(0, 0, um(4.6), um(4.8)),
                db.Point(0, 0))

# GatPoly bars of 5 by 1.4 um at a 10 by 2.5 um pitch
poly_index = layout.layer(5, 22)
poly_tile = layout.create_cell("GATPOLY_FILL_TILE")
poly_tile.shapes(poly_index).insert(db.Box(0, 0, um(5.0), um(1.4)))
top.fill_region(free, poly_tile.cell_index(), db.Box(0, 0, um(10.0), um(2.5)),
                db.Point(0, 0))

die_area = top.bbox().area()
for label, tile, size in [("Activ", active_tile, 3.4 * 3.4), ("GatPoly", poly_tile, 5.0 * 1.4)]:
    count = sum(instance.cell_inst.size() for instance in top.each_inst()
                if instance.cell_index == tile.cell_index())
    share = 100.0 * count * size / (die_area * dbu * dbu)
    print(f"fill: {label} {count} tiles, {share:.1f}% of the die")

layout.write(output)
