import re
import time

import pya

started = time.time()
threads = int(globals().get("threads", "2"))

layout = pya.Layout()
layout.read(input)
top = layout.cell(top) if "top" in globals() else layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def log(text):
    print("fill: %6.1f s  %s" % (time.time() - started, text), flush=True)


# kit layers
activ = layer(1, 0)
gatpoly = layer(5, 0)
cont = layer(6, 0)
nsd_block = layer(7, 21)
psd = layer(14, 0)
trans = layer(26, 0)
salblock = layer(28, 0)
nwell = layer(31, 0)
nbulay = layer(32, 0)
edgeseal = layer(39, 0)
pwell_block = layer(46, 21)
nometfiller = layer(160, 0)
metals = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}

# fill area
# The area inside the seal ring is kept 5 um clear of it, which covers Seal.b (4.9 um Activ space to EdgeSeal).
seal = pya.Region(top.begin_shapes_rec(edgeseal))
seal.merge()
interior = pya.Region()
if seal.is_empty():
    interior.insert(top.bbox())
else:
    for ring in seal.each():
        for hole in range(ring.holes()):
            interior.insert(pya.Polygon(list(ring.each_point_hole(hole))))
interior.size(-um(5.0))
log("fill area %.0f um2" % (interior.area() * dbu * dbu))

# cell outlines
# Activ and GatPoly fill never enters a placed cell, so only the outlines of the top cell's instances are
# needed. Cells without front-end, pad or boundary layers (vias) have no outline. Macros (SRAMs) are not
# flattened at all, and their outline blocks every metal they contain.
outline_layers = [layer(*pair) for pair in ((1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (9, 0), (41, 0), (189, 0),
                                            (189, 4))]
macro_pattern = re.compile(globals().get("macros", r"RM_IHPSG13_.*"))
outlines = pya.Region()
macro_outlines = {name: pya.Region() for name in metals}
child_cells = set()
macro_cells = set()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.bbox_per_layer(edgeseal).empty():
        continue
    child_cells.add(cell.cell_index())
    if any(not cell.bbox_per_layer(index).empty() for index in outline_layers):
        outlines.insert(instance.bbox())
    if macro_pattern.match(cell.name):
        macro_cells.add(cell.cell_index())
        for name, number in metals.items():
            for datatype in (0, 2):
                if not cell.bbox_per_layer(layer(number, datatype)).empty():
                    macro_outlines[name].insert(instance.bbox())
outlines.merge()
log("%d cells placed, %d of them macros, outline area %.0f um2"
    % (len(child_cells), len(macro_cells), outlines.area() * dbu * dbu))


def top_shapes(index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(child_cells))
    return shapes


def flat_shapes(index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(macro_cells))
    return shapes


# fill grids
# Fill squares sit on fixed grids whose pitches divide the 250 um tile, so no grid site straddles two tiles. Each
# site is a footprint box larger than its fill square by half the fill spacing on every side, and a square is
# placed where the whole footprint is free. The keep-out to drawn shapes is reduced by that margin. Sites are
# drawn 1 nm smaller on every side, so that neighbouring sites do not merge, and keep-outs grow by 2 nm in turn.
tile = 250.0
die = top.bbox()
grid_layer = layout.layer()
grids = {}


def grid(pitch):
    if pitch not in grids:
        site = layout.create_cell("FILL_SITE_%d" % um(pitch))
        site.shapes(grid_layer).insert(pya.Box(1, 1, um(pitch) - 1, um(pitch) - 1))
        array = layout.create_cell("FILL_GRID_%d" % um(pitch))
        count_x = int(die.width() * dbu / pitch) + 2
        count_y = int(die.height() * dbu / pitch) + 2
        array.insert(pya.CellInstArray(site.cell_index(), pya.Trans(die.left, die.bottom),
                                       pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)), count_x, count_y))
        grids[pitch] = array
    return grids[pitch].begin_shapes_rec(grid_layer)


# fill patterns
# Each pattern gives the large and the small site pitch and, per fill layer, the margin from the site edge.
#   Activ, GatPoly   4.4 um Activ squares on 5 um (77 %), 1.6 um on 2.5 um. The GatPoly square lies 0.15 um
#                    inside the Activ square, so no Activ fill edge runs under GatPoly fill and GFil.j (end cap)
#                    never applies. GatPoly squares are 0.9 um apart (GFil.c).
#   Metal1..5        3.4 um squares on 5 um (46 %), 1.2 um on 2 um
#   TopMetal1, 2     9 um squares on 12.5 um (52 %), 6 um on 10 um
activ_fill = layer(1, 22)
gatpoly_fill = layer(5, 22)
patterns = {"feol": ((5.0, 2.5), {activ_fill: (0.3, 0.45), gatpoly_fill: (0.45, 0.6)})}
for name, number in metals.items():
    if name.startswith("Top"):
        patterns[name] = ((12.5, 10.0), {layer(number, 22): (1.75, 2.0)})
    else:
        patterns[name] = ((5.0, 2.0), {layer(number, 22): (0.8, 0.4)})


def margin(name):
    return min(min(margins) for margins in patterns[name][1].values())


# free area and fill by tiles
# Keep-out distances, less the site margin:
#   Activ and GatPoly fill  1.5 um to cell outlines (AFil.i), 1.1 um to Cont, GatPoly, pSD, nSD:block and
#                           SalBlock (AFil.c, GFil.d) and to NWell, nBuLay and TRANS (GFil.e, GFil.f)
#   Metal(n) fill           0.42 um to Metal(n) (MFil.c), 1.0 um to TRANS (MFil.d)
#   TopMetal(n) fill        3.0 um to TopMetal(n) (TMnFil.c), 4.9 um to TRANS (TMnFil.d)
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(tile, tile)
processor.tile_origin(die.left * dbu, die.bottom * dbu)
processor.tiles(int(die.width() * dbu / tile) + 1, int(die.height() * dbu / tile) + 1)
processor.tile_border(30.0, 30.0)
processor.input("interior", interior)
processor.input("outlines", outlines)
processor.input("trans", flat_shapes(trans))
processor.input("nometfiller", flat_shapes(nometfiller))
for pitch in sorted(set(pitch for pitches, margins in patterns.values() for pitch in pitches)):
    processor.input("grid_%d" % um(pitch), grid(pitch))

fill = {}


def queue(name, terms):
    (large, small), margins = patterns[name]
    script = ["var blocked = (_tile.sized(%d) - interior) + %s" % (um(2 * large), " + ".join(terms)),
              "var large = grid_%d.not_interacting(blocked)" % um(large),
              "var small = grid_%d.not_interacting(blocked + large)" % um(small)]
    for index, (large_margin, small_margin) in margins.items():
        key = "fill_%d" % index
        fill[index] = pya.Region()
        processor.output(key, fill[index])
        script.append("_output(%s, large.sized(%d) + small.sized(%d))"
                      % (key, 1 - um(large_margin), 1 - um(small_margin)))
    processor.queue(";\n".join(script))


feol_inputs = {
    "activ": (activ, 1.1), "gatpoly": (gatpoly, 1.1), "cont": (cont, 1.1), "psd": (psd, 1.1),
    "nsd_block": (nsd_block, 1.1), "salblock": (salblock, 1.1), "nwell": (nwell, 1.1), "nbulay": (nbulay, 1.1),
    "pwell_block": (pwell_block, 1.5), "activ_fill": (activ_fill, 0.42), "gatpoly_fill": (gatpoly_fill, 0.8),
    "activ_nofill": (layer(1, 23), 0.0), "gatpoly_nofill": (layer(5, 23), 0.0),
}
near = margin("feol")
terms = ["outlines.sized(%d)" % (um(1.5 - near) + 2), "trans.sized(%d)" % (um(1.1 - near) + 2)]
for name, (index, distance) in feol_inputs.items():
    processor.input(name, top_shapes(index))
    terms.append("%s.sized(%d)" % (name, max(um(distance - near), 0) + 2))
queue("feol", terms)

for name, number in metals.items():
    top_metal = name.startswith("Top")
    spacing = 3.0 if top_metal else 0.42
    trans_spacing = 4.9 if top_metal else 1.0
    near = margin(name)
    key = name.lower()
    processor.input(key, flat_shapes(layer(number, 0)))
    processor.input(key + "_pin", flat_shapes(layer(number, 2)))
    processor.input(key + "_fill", flat_shapes(layer(number, 22)))
    processor.input(key + "_nofill", flat_shapes(layer(number, 23)))
    processor.input(key + "_slit", flat_shapes(layer(number, 24)))
    processor.input(key + "_macro", macro_outlines[name])
    keep_out = max(um(spacing - near), 0) + 2
    terms = ["%s.sized(%d)" % (key + suffix, keep_out) for suffix in ("", "_pin", "_fill", "_macro")]
    terms += [key + "_nofill", key + "_slit", "nometfiller", "trans.sized(%d)" % (um(trans_spacing - near) + 2)]
    queue(name, terms)

processor.execute("fill")
log("fill computed")

for index, region in fill.items():
    top.shapes(index).insert(region)
for cell in list(grids.values()):
    layout.delete_cell_rec(cell.cell_index())
layout.delete_layer(grid_layer)
log("fill inserted into %s" % top.name)

# summary
die_area = top.bbox().area()
for name, index in [("Activ", activ_fill), ("GatPoly", gatpoly_fill)] + [(n, layer(v, 22)) for n, v in metals.items()]:
    shapes = top.shapes(index)
    area = sum(shape.bbox().area() for shape in shapes.each())
    log("%-10s %8d fill shapes, %5.1f %% of the die" % (name, shapes.size(), 100.0 * area / die_area))

layout.write(output)
log("written %s" % output)
