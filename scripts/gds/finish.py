import argparse
import math
import os
import re
import sys
import time

import klayout.db as db

# LAYERS
ACTIV, GATPOLY = (1, 0), (5, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN, FILL = 0, 2, 22
EDGE_SEAL, SEAL_BOUNDARY = (39, 0), (39, 4)
OUTLINE = (189, 4)              # the DEF's die area, and each cell's abutment box
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad_")
SRAM_CELLS = re.compile(r"RM_IHPSG13_")
FILL_CELLS = re.compile(r"sg13g2_fill_\d+$")

# FILL RULES
# Sizes and spaces follow the kit's decks (AFil, GFil, MnFil, TMnFil). Spaces
# to drawn shapes are kept above the rules' minimum, since the fill floats and
# the timing was signed off without it.
SEAL_SPACE = 5.0                # Seal.b wants 4.9 of Activ
CELL_SPACE = 1.2                # AFil.c and .d, GFil.d and .e: 1.1 to a cell's FEOL
FEOL_TILE = [(ACTIV, (0.2, 0.0, 4.8, 5.0)), (GATPOLY, (0.0, 1.0, 5.0, 4.0))]  # GFil.j: poly 0.18 past Activ
FEOL_STEP = (6.0, 5.6)          # GFil.c: 0.8 between poly, AFil.b: 0.42 between Activ
METAL_SPACE = 0.6               # MnFil.c wants 0.42
METAL_TILE = (4.8, 4.8)         # MnFil.a2: 5 at most
PIECE, PIECE_WIDTH = 5.0, 1.0   # MnFil.a2: 5 at most, MnFil.a1: 1 at least
TOP_SPACE = 3.2                 # TMnFil.c wants 3.0
TOP_TILE = (9.6, 9.6)           # TMnFil.a and .a1: 5 to 10
FILL_SPACE = (0.6, 3.2)         # least space between tiles, metal and top metal (MnFil.b 0.42, TMnFil.b 3.0)
FILL_RULE = (0.42, 3.0)         # the rules themselves: MnFil.b and TMnFil.b
DENSITY = 0.475                 # aim over the die, midway in the kit's 35% to 60%
BLOCK, BLOCK_DENSITY = 100.0, (0.45, 0.60)  # cap per block, below MnFil.k's 75% in 800 um windows
GRID = 0.005


def region(top, layers, skip):
    """Shapes on layers in top and in the cells below it, but for the cells in skip."""
    found = db.Region()
    for layer in layers:
        index = top.layout().find_layer(*layer)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(skip))
            found.insert(shapes)
    return found


def fill(top, allowed, tile, step, label):
    """Tile allowed, flat in top: (tiles placed, what the tiles and their spaces left of allowed)."""
    layout = top.layout()
    um = 1 / layout.dbu
    boxes = [(layout.layer(number, FILL), db.DBox(*corners).to_itype(layout.dbu)) for (number, _), corners in tile]
    cell = layout.create_cell(f"fill_{label}")
    for layer, box in boxes:
        cell.shapes(layer).insert(box)
    footprint = cell.bbox()
    row, column = round(step[0] * um), round(step[1] * um)
    # Polygons that took no tile at all come back apart from the rest.
    remaining, untouched = db.Region(), db.Region()
    top.fill_region(allowed, cell.cell_index(), footprint, db.Vector(row, 0), db.Vector(0, column),
                    None, remaining, db.Vector(row - footprint.width(), column - footprint.height()), untouched)
    # A tile lines up with the corner of its polygon, which need not be on the
    # drawing grid; the move onto the grid is far inside the spaces' margins.
    grid, placed = round(GRID * um), 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            for trans in instance.cell_inst.each_trans():
                shift = db.Vector(round(trans.disp.x / grid) * grid, round(trans.disp.y / grid) * grid)
                for layer, box in boxes:
                    top.shapes(layer).insert(box.moved(shift))
                placed += 1
    layout.delete_cell(cell.cell_index())
    return placed, remaining + untouched


def rectangle(number, width, height):
    return [((number, FILL), (0.0, 0.0, width, height))]


def density(top, number, die):
    """Drawn and fill shapes of one layer over the die, merged across the hierarchy."""
    store, layout = db.DeepShapeStore(), top.layout()
    parts = [db.Region(top.begin_shapes_rec(index), store)
             for index in (layout.find_layer(number, datatype) for datatype in (DRAWN, FILL)) if index is not None]
    found = parts[0]
    for part in parts[1:]:
        found += part
    return found.area() / die


def chop(region, frame, um):
    """The parts of region that hold PIECE_WIDTH, cut into pieces of PIECE at most, FILL_SPACE apart."""
    half = round(PIECE_WIDTH / 2 * um)
    pitch, gap = round((PIECE + FILL_SPACE[0]) * um), round(FILL_SPACE[0] * um)
    cuts = db.Region()
    for x in range(frame.left, frame.right, pitch):
        cuts.insert(db.Box(x - gap, frame.bottom, x, frame.top))
    for y in range(frame.bottom, frame.top, pitch):
        cuts.insert(db.Box(frame.left, y - gap, frame.right, y))
    room = region.sized(-half).sized(half)
    pieces = (room - cuts).sized(-half).sized(half)

    # Pieces cut from one room can still meet corner to corner or across a
    # notch. Those go rather than break MnFil.a1 or .b.
    markers = pieces.width_check(round(PIECE_WIDTH * um)) + pieces.space_check(gap)
    return pieces.not_interacting(markers.polygons(1))


class Blocks(db.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, column, row, tile, area, dbu, clip):
        self.area[tile.left, tile.bottom] = area


def apart(shapes, rule, um):
    """Erases the fill shapes that stand closer than rule to another fill shape.

    Each polygon of the allowed region gets a grid of tiles of its own, so
    where two polygons meet at a corner their tiles can come closer than the
    tiling's space, and break MnFil.b or TMnFil.b. Both shapes of each such
    pair go.
    """
    markers = db.Region(shapes).space_check(round(rule * um))
    doomed = {}
    for marker in markers.each():
        for shape in shapes.each_touching(marker.bbox().enlarged(1, 1)):
            box = shape.bbox()
            doomed.setdefault((box.left, box.bottom, box.right, box.top), shape)
    for shape in doomed.values():
        shapes.erase(shape)
    erased = len(doomed)
    if db.Region(shapes).space_check(round(rule * um)).count():
        sys.exit(f"finish: fill shapes still closer than {rule} um after {erased} were erased")
    return erased


def fill_metal(top, allowed, number, tile, space, label, cut=True):
    """Fill one metal: (tiles, pieces, cap, density over the die, densest block).

    Square tiles go in at the least space, and what they leave is cut into
    pieces, so that the routed core gets all the fill its wires leave room
    for. Each BLOCK that ends up denser than a cap then loses part of its
    fill. Nothing overlaps, so the areas add up.
    """
    layout = top.layout()
    um = 1 / layout.dbu
    width, height = tile
    shapes = top.shapes(layout.layer(number, FILL))
    _, left = fill(top, allowed, rectangle(number, width, height), (width + space, height + space), label)
    pieces = chop(left, top.bbox(), um) if cut else db.Region()
    shapes.insert(pieces)
    erased = apart(shapes, FILL_RULE[0] if cut else FILL_RULE[1], um)
    if erased:
        print(f"finish: {label}: {erased} fill shapes erased, closer than the rule to another", flush=True)

    # Layer area per block, drawn and fill, the SRAMs' own metal included
    die = top.bbox()
    tiling = db.TilingProcessor()
    tiling.threads = len(os.sched_getaffinity(0))
    tiling.dbu = layout.dbu
    tiling.frame = die.to_dtype(layout.dbu)
    tiling.tile_size(BLOCK, BLOCK)
    tiling.tile_origin(0, 0)
    for datatype in (DRAWN, FILL):
        tiling.input(f"layer{datatype}", top.begin_shapes_rec(layout.layer(number, datatype)))
    blocks = Blocks()
    tiling.output("blocks", blocks)
    tiling.queue(f"_output(blocks, (layer{DRAWN} + layer{FILL}).area(_tile.bbox))")
    tiling.execute(f"{label} blocks")

    # Shapes belong to the block of their centre. The cap on a block is set
    # so that the die lands on DENSITY, as far as the cap's range allows.
    step = round(BLOCK * um)
    inside = {}
    for shape in shapes.each():
        centre = shape.bbox().center()
        inside.setdefault(((centre.x - die.left) // step, (centre.y - die.bottom) // step), []).append(shape)
    rows = []
    for (left, bottom), found in blocks.area.items():
        candidates = inside.get(((left - die.left) // step, (bottom - die.bottom) // step), [])
        rows.append((found, (db.Box(left, bottom, left + step, bottom + step) & die).area(), candidates,
                     sum(shape.area() for shape in candidates)))

    def thinned(cap):
        return sum(min(found, max(cap * block, found - spare)) for found, block, _, spare in rows) / die.area()

    low, high = BLOCK_DENSITY
    for _ in range(20):
        cap = (low + high) / 2
        low, high = (cap, high) if thinned(cap) < DENSITY else (low, cap)

    # Where a block is over the cap, tiles and pieces go in turn, in rows, so
    # that the rest stays even.
    area, densest = 0, 0.0
    for found, block, candidates, spare in rows:
        excess = found - cap * block
        if excess > 0 and spare > 0:
            share, owed = min(excess / spare, 1.0), 0.0
            for shape in sorted(candidates, key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
                owed += share * shape.area()
                if owed >= shape.area() / 2:
                    owed -= shape.area()
                    found -= shape.area()
                    shapes.erase(shape)
        area += found
        if block == step ** 2:
            densest = max(densest, found / block)
    count = sum(1 for shape in shapes.each() if shape.is_box() and shape.bbox().width() == round(width * um))
    return count, shapes.size() - count if cut else None, cap, area / die.area(), densest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    def log(text):
        print(f"finish: {text} ({time.time() - start:.0f} s)", flush=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    um = 1 / layout.dbu

    # SEAL RING
    # The kit's ring is a PCell variant under a top cell of its own. Its shapes
    # go flat into the design's top cell, which must have nothing above it.
    seal = db.Layout()
    seal.read(args.seal)
    for index, info in zip(seal.layer_indexes(), seal.layer_infos()):
        shapes = db.Region(seal.top_cell().begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    ring = db.Region(top.shapes(layout.layer(*EDGE_SEAL))).merged()
    bounds = [db.Region(top.shapes(layout.layer(*layer))).bbox() for layer in (SEAL_BOUNDARY, OUTLINE)]
    if bounds[0] != bounds[1] or bounds[0].empty():
        sys.exit(f"finish: the seal ring spans {bounds[0].to_dtype(layout.dbu)}, and the die {bounds[1].to_dtype(layout.dbu)}")
    inside = ring.holes().sized(-SEAL_SPACE * um)
    log(f"seal ring {ring.bbox().to_dtype(layout.dbu)}")

    # CELL OUTLINES
    # Library cells are kept out as whole boxes, but for the upper metal of the
    # standard cells, which is read shape by shape. Metal1 goes between the
    # rails of fill cells too, and keeps to its space from the abutment box of
    # other cells, whose wells reach into the next row.
    outlines = {"pad": db.Region(), "sram": db.Region(), "cell": db.Region(), "fill": db.Region()}
    library = {"pad": set(), "sram": set(), "cell": set(), "fill": set()}
    abutment, boxes = db.Region(), {}
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            kind = "pad" if PAD_CELLS.match(name) else "sram" if SRAM_CELLS.match(name) else "fill" if FILL_CELLS.match(name) else "cell"
            outlines[kind].insert(instance.bbox())
            library[kind].add(instance.cell_index)
            if kind == "cell":
                if instance.cell_index not in boxes:
                    box = instance.cell.bbox(layout.layer(*OUTLINE))
                    boxes[instance.cell_index] = instance.cell.bbox() if box.empty() else box
                abutment.insert(boxes[instance.cell_index].transformed(instance.trans))
    every = outlines["pad"] + outlines["sram"] + outlines["cell"] + outlines["fill"]
    blocks = library["pad"] | library["sram"]
    die = top.bbox().area()
    log(f"{every.count()} cell outlines")
    report = []

    # ACTIV AND POLY
    allowed = inside - every.sized(round(CELL_SPACE * um))
    placed, _ = fill(top, allowed, FEOL_TILE, FEOL_STEP, "feol")
    for name, (number, _) in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        report.append((name, placed, None, None, density(top, number, die), None))
    log(f"Activ and GatPoly: {placed} tiles")

    # METAL1 TO METAL5
    # The SRAMs have no Metal5, so that layer alone is filled over them.
    for name, number in METALS.items():
        blocked = outlines["pad"]
        skip = blocks
        if number != METALS["Metal5"]:
            blocked = blocked + outlines["sram"]
        if number == METALS["Metal1"]:
            blocked = blocked + abutment
            skip = blocks | library["cell"]
        allowed = inside - (blocked + region(top, [(number, DRAWN), (number, PIN)], skip)).sized(round(METAL_SPACE * um))
        report.append((name, *fill_metal(top, allowed, number, METAL_TILE, FILL_SPACE[0], name)))
        log(f"{name}: {report[-1][1]} tiles, {report[-1][2]} pieces")

    # TOP METALS
    for name, number in TOP_METALS.items():
        drawn = region(top, [(number, DRAWN), (number, PIN)], blocks | library["cell"] | library["fill"])
        allowed = inside - (outlines["pad"] + drawn).sized(round(TOP_SPACE * um))
        report.append((name, *fill_metal(top, allowed, number, TOP_TILE, FILL_SPACE[1], name, cut=False)))
        log(f"{name}: {report[-1][1]} tiles")

    # Information only: the kit's density deck judges these.
    print(f"finish: {'layer':<10} {'tiles':>8} {'pieces':>8} {'cap':>6} {'density':>8} {f'densest {BLOCK:g} um':>16}")
    for name, placed, pieces, cap, share, densest in report:
        pieces = "" if pieces is None else pieces
        cap = "" if cap is None else f"{100 * cap:.1f}%"
        densest = "" if densest is None else f"{100 * densest:.1f}%"
        print(f"finish: {name:<10} {placed:>8} {pieces:>8} {cap:>6} {100 * share:>7.1f}% {densest:>16}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
