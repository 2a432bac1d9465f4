import os
import time

import pya

LAYERS = {
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}
ACTIV = 1
GATPOLY = 5
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)
# Activ, GatPoly and their filler, Cont, NWell, TRANS
FRONT_END_LAYERS = [(1, 0), (1, FILLER), (5, 0), (5, FILLER), (6, 0), (31, 0), TRANS]

# The kit's global density limits, drawn and filler shapes together, over the die
LIMITS = {
    "Activ": (0.35, 0.55), "GatPoly": (0.15, 1.0),
    "Metal1": (0.35, 0.60), "Metal2": (0.35, 0.60), "Metal3": (0.35, 0.60),
    "Metal4": (0.35, 0.60), "Metal5": (0.35, 0.60),
    "TopMetal1": (0.25, 0.70), "TopMetal2": (0.25, 0.70),
}

TILE = 200.0         # um, the unit in which density is judged and fill placed
THREADS = int(os.environ.get("THREADS", "4"))
SEAL_MARGIN = 8.0    # um inside the seal ring's inner edge
GRID = 0.005         # um, the kit's manufacturing grid


def pitches(start, end, step, aspect=0.0):
    """Pitches from sparse to dense, (x, y) in um."""
    values = []
    pitch = start
    while pitch > end + 1e-9:
        values.append((round(pitch, 3), round(pitch + aspect, 3)))
        pitch -= step
    values.append((end, round(end + aspect, 3)))
    return values


# FILL KINDS
# A kind fills each tile up to its target density in passes: each pass takes the
# sparsest pitch expected to meet what is still needed, and leaves the rest of the free
# region, cut back by the spacing around its shapes, to the next. The coarse pass sits
# on one grid over the die. On Metal1 the fine pass steps with the rows, one bar in the
# middle of each, between the cells' supply rails; on the other layers it finds its
# own origins in what is left.
# Shapes are (layer, x1, y1, x2, y2) in um, always on the filler datatype.
def metal(name):
    layer = LAYERS[name][0]
    if layer == LAYERS["Metal1"][0]:
        fine = {"shapes": [(layer, 0.0, 0.0, 1.0, 2.4)], "pitches": pitches(3.0, 1.45, 0.25), "origin": "rows"}
    else:
        fine = {"shapes": [(layer, 0.0, 0.0, 1.2, 1.2)], "pitches": pitches(3.0, 1.65, 0.25), "origin": "free"}
    # Metal1 is short of room between the cells' own shapes, so it takes all it can get.
    # Mn.j 35 % and Mn.k 60 % over the die, MnFil.h and MnFil.k 25 to 75 % a window
    return {
        "name": name,
        "layer": layer,
        "target": 0.50 if layer == LAYERS["Metal1"][0] else 0.40,
        "spacing": 0.45,                      # MFil.c 0.42, MFil.b 0.42
        "passes": [
            {"shapes": [(layer, 0.0, 0.0, 5.0, 5.0)], "pitches": pitches(13.0, 5.8, 0.4), "origin": "die"},
            fine,                             # MFil.a1 1.0, MFil.a2 5.0
        ],
    }


KINDS = [metal(name) for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")] + [
    {
        "name": name,
        "layer": LAYERS[name][0],
        "target": 0.40,                       # TMn.c 25 %, TMn.d 70 %
        "spacing": 3.05,                      # TMnFil.c 3.0, TMnFil.b 3.0
        "trans_spacing": 4.9,                 # TMnFil.d
        "passes": [
            {"shapes": [(LAYERS[name][0], 0.0, 0.0, 5.0, 10.0)],      # TMnFil.a 5.0, TMnFil.a1 10.0
             "pitches": pitches(16.0, 8.05, 0.5, aspect=5.0), "origin": "die"},
        ],
    }
    for name in ("TopMetal1", "TopMetal2")
] + [
    # Activ filler crossed by GatPoly filler, as in the kit's own pattern fill: the
    # poly overhangs the Activ by 0.2 um on two sides (GFil.j 0.18), the Activ
    # overhangs the poly by 0.2 um on the other two.
    {
        "name": "Activ",
        "layer": ACTIV,
        "target": 0.42,                       # AFil.g 35 %, AFil.g3 65 % a window
        "spacing": 1.2,                       # AFil.c, GFil.d 1.1; AFil.d 1.0 to NWell
        "passes": [
            {"shapes": [(ACTIV, 0.2, 0.0, 4.8, 4.4), (GATPOLY, 0.0, 0.2, 5.0, 4.2)],
             "pitches": pitches(10.0, 6.0, 0.2, aspect=-0.2), "origin": "die"},   # AFil.b 0.42, GFil.c 0.8
        ],
    }
]


def um(value):
    return int(round(value / GRID)) * int(round(GRID * 1000))


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


def pattern(chip, name, shapes):
    """A fill cell and the area it adds on each layer."""
    cell = chip.create_cell(name)
    areas = {}
    for number, x1, y1, x2, y2 in shapes:
        cell.shapes(chip.layer(number, FILLER)).insert(box(x1, y1, x2, y2))
        areas[number] = areas.get(number, 0) + box(x1, y1, x2, y2).area()
    return cell, areas


class Tiles(pya.TileOutputReceiver):
    """Keeps what the tiling processor hands out, one entry a tile."""

    def __init__(self):
        self.items = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.items[(ix, iy)] = value.dup() if hasattr(value, "dup") else value


def place(chip, cell, free, pitch, origin, rows, margin):
    """Fill a region into a new cell; return it, its count and what is left.

    On the die's grid or the rows', one pass; otherwise repeated passes that each take
    a new origin in what the last left, kept the margin apart."""
    target = chip.create_cell("fill_tile")
    remaining = pya.Region()
    row = pya.Vector(um(pitch[0]), 0)
    if origin == "free":
        target.fill_region_multi(free, cell.cell_index(), cell.bbox(), row, pya.Vector(0, um(pitch[1])),
                                 pya.Vector(margin, margin), remaining)
    else:
        start = pya.Point(0, 0)
        column = pya.Vector(0, um(pitch[1]))
        if origin == "rows":
            row_y, row_height = rows
            start = pya.Point(0, row_y + (row_height - cell.bbox().height()) // 2)
            column = pya.Vector(0, row_height)
        # Pieces that took no shape at all come back apart from those cut around one.
        untouched = pya.Region()
        target.fill_region(free, cell.cell_index(), cell.bbox(), row, column, start,
                           remaining, pya.Vector(margin, margin), untouched)
        remaining += untouched
    count = sum(instance.size() for instance in target.each_inst())
    return target, count, remaining


def fill_tile(chip, scratch, kind, patterns, free, need, rows):
    """Fill one tile's free region; return the number of shapes of each pass."""
    counts = []
    for fill_pass, (cell, areas) in zip(kind["passes"], patterns):
        area = areas[kind["layer"]]
        if need <= 0 or free.is_empty():
            counts.append(0)
            continue
        footprint = cell.bbox()
        anchors = free.sized(-(footprint.width() // 2), -(footprint.height() // 2), 2).area()
        chosen = fill_pass["pitches"][-1]
        for pitch in fill_pass["pitches"]:
            height = rows[1] if fill_pass["origin"] == "rows" else um(pitch[1])
            if anchors / (um(pitch[0]) * height) * area >= need:
                chosen = pitch
                break
        placed, count, free = place(chip, cell, free, chosen, fill_pass["origin"], rows, um(kind["spacing"]))
        scratch.insert(pya.CellInstArray(placed.cell_index(), pya.Trans()))
        counts.append(count)
        need -= count * area
    return counts


def drop_crowded(chip, top, layer, spacing):
    """Drop the fill shapes closer than the spacing to another; return how many went,
    their area and how many pairs are still too close."""
    shapes = top.shapes(chip.layer(layer, FILLER))
    pairs = pya.Region(shapes).space_check(spacing)
    if pairs.is_empty():
        return 0, 0, 0
    markers = pairs.polygons(1)
    separate = pya.Region(shapes)
    separate.merged_semantics = False
    crowded = {polygon.bbox() for polygon in separate.interacting(markers).each()}
    doomed = [shape for shape in shapes.each() if shape.bbox() in crowded]
    area = sum(shape.bbox().area() for shape in doomed)
    for shape in doomed:
        shapes.erase(shape)
    return len(doomed), area, pya.Region(shapes).space_check(spacing).size()


def fill_chip(chip, top, rows):
    """Fill the die inside the seal ring; rows are the first row's y and the row
    height, in database units."""
    started = time.time()
    lines = []
    dbu = chip.dbu
    die = top.bbox()
    die_region = pya.Region(die)

    # INTERIOR
    seal_index = chip.find_layer(*EDGE_SEAL)
    if seal_index is None or top.shapes(seal_index).is_empty():
        raise RuntimeError("fill needs the seal ring in the top cell")
    seal = pya.Region(top.shapes(seal_index))
    seal.merge()
    interior = seal.holes().sized(-um(SEAL_MARGIN))

    # OUTLINES
    # Every cell's outline keeps out Activ and GatPoly fill, the bond pads all fill.
    outlines = pya.Region()
    bondpads = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        outlines.insert(instance.bbox())
        if name.startswith("bondpad"):
            bondpads.insert(instance.bbox())
    outlines.merge()
    bondpads.merge()

    # FILL
    # The tiling processor finds each tile's free region and present density on four
    # threads; the fill itself is placed tile by tile afterwards.
    made = []
    densities = {}
    errors = []
    for kind in KINDS:
        kind_started = time.time()
        layer = kind["layer"]
        spacing = um(kind["spacing"])
        patterns = [pattern(chip, f"fill_{kind['name']}_{index}", fill_pass["shapes"])
                    for index, fill_pass in enumerate(kind["passes"])]
        made += [cell.cell_index() for cell, _ in patterns]

        if layer == ACTIV:
            sources = {"present": ([(ACTIV, 0), (ACTIV, FILLER)], -1),
                       "poly": ([(GATPOLY, 0), (GATPOLY, FILLER)], -1),
                       "top_level": (FRONT_END_LAYERS, 0)}
            blocked = "outlines.sized(spacing) + top_level.sized(spacing)"
            measured = {"Activ": ("present", ACTIV), "GatPoly": ("poly", GATPOLY)}
        else:
            sources = {"present": ([(layer, 0), (layer, FILLER)], -1),
                       "nofill": ([(layer, NOFILL), (layer, SLIT), NO_METAL_FILLER], -1),
                       "trans": ([TRANS], -1)}
            blocked = "present.sized(spacing) + nofill + trans.sized(trans_spacing) + bondpads.sized(pad_spacing)"
            measured = {kind["name"]: ("present", layer)}

        processor = pya.TilingProcessor()
        processor.dbu = dbu
        processor.threads = THREADS
        # With a single tile the processor gives no tile at all, so a small die gets four.
        tile = min(TILE, die.width() * dbu / 2, die.height() * dbu / 2)
        processor.tile_size(tile, tile)
        processor.tile_origin(die.left * dbu, die.bottom * dbu)
        processor.tile_border(6.0, 6.0)
        processor.var("half", spacing // 2)
        processor.var("spacing", spacing)
        processor.var("pad_spacing", spacing + um(1.0))
        processor.var("trans_spacing", um(kind.get("trans_spacing", 1.0)))
        processor.input("die", die_region)
        processor.input("inside", interior)
        processor.input("outlines", outlines)
        processor.input("bondpads", bondpads)
        script = ""
        iterators = []
        for name, (numbers, depth) in sources.items():
            parts = []
            for number in numbers:
                index = chip.find_layer(*number)
                if index is None:
                    continue
                shapes = top.begin_shapes_rec(index)
                if depth >= 0:
                    shapes.max_depth = depth
                iterators.append(shapes)
                parts.append(f"{name}_{len(iterators)}")
                processor.input(parts[-1], shapes)
            script += f"var {name} = {' + '.join(parts) if parts else 'Region.new()'}; "
        # Half the spacing is left at every tile edge, so that the grids of two tiles
        # never come closer than the spacing.
        script += (f"var blocked = {blocked}; "
                   "var own = _tile.bbox.enlarged(-half, -half); "
                   "_output(free, (inside & own) - blocked); "
                   "_output(tile_area, (die & _tile).area)")
        free, tile_area = Tiles(), Tiles()
        processor.output("free", free)
        processor.output("tile_area", tile_area)
        areas = {}
        for report, (source, _) in measured.items():
            areas[report] = Tiles()
            processor.output(f"area_{source}", areas[report])
            script += f"; _output(area_{source}, ({source} & _tile).area)"
        processor.queue(script)
        processor.execute(f"fill regions for {kind['name']}")

        scratch = chip.create_cell(f"fill_{kind['name']}_placed")
        made.append(scratch.cell_index())
        totals = [0] * len(patterns)
        # Tiles come back from the threads in any order; taken in a fixed one, the
        # stream is the same from run to run.
        present = areas[kind["name"]].items
        for key, area in sorted(present.items()):
            need = kind["target"] * tile_area.items.get(key, 0) - area
            region = free.items.get(key)
            if need <= 0 or region is None or region.is_empty():
                continue
            counts = fill_tile(chip, scratch, kind, patterns, region, need, rows)
            totals = [total + count for total, count in zip(totals, counts)]
        made += list(scratch.each_child_cell())

        # Fill goes into the top cell as plain shapes, since the database has no fill cells.
        top.insert(pya.CellInstArray(scratch.cell_index(), pya.Trans())).flatten()

        # Where two pieces of the free region meet at a corner, the fine pass, which
        # finds its own origin in each piece, can put two shapes closer than the
        # spacing (MnFil.b). Both are dropped. The other passes keep one grid.
        dropped, dropped_area = 0, 0
        if any(fill_pass["origin"] == "free" for fill_pass in kind["passes"]):
            dropped, dropped_area, left = drop_crowded(chip, top, layer, spacing)
            if left:
                errors.append(f"{left} pairs of {kind['name']} fill shapes are still closer than the spacing")
        for report, (source, number) in measured.items():
            added = sum(total * shape_areas.get(number, 0) for total, (_, shape_areas) in zip(totals, patterns))
            if number == layer:
                added -= dropped_area
            before = sum(areas[report].items.values()) / die.area()
            after = before + added / die.area()
            densities[report] = after
            lines.append(f"{report:10s} fill {added * dbu * dbu / 1e6:7.3f} mm2, "
                         f"density {100.0 * before:5.1f} % before, {100.0 * after:5.1f} % after")
        lines.append(f"{kind['name']:10s} {' and '.join(str(total) for total in totals)} shapes "
                     f"by pass, {dropped} dropped for spacing, in {time.time() - kind_started:.0f} s")

    chip.delete_cells(made)
    lines.append(f"fill in {time.time() - started:.0f} s")

    # LIMITS
    for name, (low, high) in LIMITS.items():
        if name not in densities:
            errors.append(f"no density was measured for {name}")
        elif not low <= densities[name] <= high:
            errors.append(f"{name} density {100.0 * densities[name]:.1f} % is outside "
                          f"{100.0 * low:.0f} to {100.0 * high:.0f} %")
    return lines, errors
