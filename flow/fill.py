"""Metal, Activ and GatPoly fill for the kit's density rules, placed in the design's top cell."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

DIE_AREA = (189, 4)
SEAL_METAL = (8, 0)
FILL_DATATYPE = 22

# Fill shapes by layer: GDS layer, shape width and height, pitch in x and y, grid offset in x and y,
# keep-out from drawn shapes and space to earlier fill of the same layer, all in um. Metal1 gets a second,
# smaller shape on the 3.78 um row pitch, centred between the rails of filler cells, since the row cells
# alone leave Metal1 near the 25% of MFil.h.
METALS = [
    ("Metal1", 8, 5.0, 2.0, 5.8, 2.8, 0.0, 0.0, 1.0, 1.0),
    ("Metal1", 8, 2.0, 1.8, 2.6, 3.78, 0.0, 0.0, 0.6, 0.6),
]

# Routed Metal2 to Metal5 leave mostly narrow gaps between wires, so the grid of large shapes is followed
# by fill cut from the free area itself: the free area in 5 um squares on a 5.6 um pitch, less whatever
# is narrower than 2 um. A width of None marks that pass. The keep-out is the 0.42 um of MFil.c plus a
# margin, and fill keeps 0.6 um to other fill (MFil.b as the kit's rule values give it).
METAL_KEEP_OUT = 0.45
FILL_SPACE = 0.6
FILL_MIN_WIDTH, FILL_MIN_AREA = 2.0, 4.0
PIECE, PIECE_PITCH = 5.0, 5.6
for name, number, width, height, pitch_x, pitch_y in [
        ("Metal3", 30, 2.0, 5.0, 2.8, 5.8), ("Metal4", 50, 5.0, 2.0, 5.8, 2.8), ("Metal5", 67, 2.0, 5.0, 2.8, 5.8)]:
    METALS.append((name, number, width, height, pitch_x, pitch_y, 0.0, 0.0, METAL_KEEP_OUT, FILL_SPACE))
    METALS.append((name, number, None, None, PIECE_PITCH, PIECE_PITCH, 0.0, 0.0, METAL_KEEP_OUT, FILL_SPACE))

# Metal2 carries the most routing and must reach the global 35%, so it gets pieces only. An empty area
# would reach 80%, above the 75% of MFil.k, but routing keeps every 800 um window of Metal2 below 50%.
METALS.insert(2, ("Metal2", 10, None, None, PIECE_PITCH, PIECE_PITCH, 0.0, 0.0, METAL_KEEP_OUT, FILL_SPACE))

METALS += [
    ("TopMetal1", 126, 5.0, 10.0, 8.0, 13.0, 0.0, 0.0, 3.5, 3.5),
    ("TopMetal2", 134, 10.0, 5.0, 13.0, 8.0, 0.0, 0.0, 3.5, 3.5),
]

# Activ square with a GatPoly bar across it, on a 5 um pitch. The bar overhangs the square by 0.2 um
# (GFil.j asks 0.18) and keeps 0.8 um to the next bar (GFil.c).
FRONT_PITCH = 5.0
ACTIV_SIDE = 3.8
POLY_WIDTH, POLY_HEIGHT = 4.2, 2.8
# Cell outlines grow by this much, which covers AFil.c, AFil.d, GFil.d and GFil.e
FRONT_KEEP_OUT = 1.2

# No fill within this distance of a bond pad (Pad.d1R asks 11.2 um to Activ), nor within the seal ring
PAD_KEEP_OUT = 12.0
SEAL_KEEP_OUT = 5.0

# The bond pads have TopMetal2 alone, and Metal1 to Metal5 fill runs under them and up to them, as the kit's
# own bond pad allows by default. Without it Metal2 stays under its global 35% (M2.j). Fill under a pad keeps
# inside its dfpad outline, so that no piece crosses it and reads as exit metal (Pad.fR).
PAD_METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PAD_METAL_KEEP_OUT = 1.0
PAD_INSIDE_MARGIN = 1.0
DFPAD = (41, 0)

TILE_UM = 150.0

# Cells that keep every layer's fill out of their outline
CLOSED_CELLS = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")


def fail(message):
    print(f"fill: FAIL {message}")
    sys.exit(1)


def um(value, layout):
    return round(value / layout.dbu)


def fill_cell(layout, name, shapes):
    """A cell with the given (layer, box in um) shapes."""
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    return cell


def outlines(layout, top, pattern):
    """Bounding boxes of the top cell's instances whose cell name matches."""
    region = db.Region()
    for instance in top.each_inst():
        if pattern.match(instance.cell.name):
            for trans in instance.cell_inst.each_cplx_trans():
                region.insert(instance.cell.bbox().transformed(trans))
    return region


def free_in_tiles(layout, drawn, filled, keep_out, space, allowed, grid, frame, threads, pieces=None):
    """The allowed region less the drawn shapes grown by the keep-out and earlier fill grown by the space,
    worked out in tiles of about TILE_UM whose edges lie on the fill grid."""
    pitch_x, pitch_y, offset_x, offset_y = grid
    tiles = db.TilingProcessor()
    tiles.threads = threads
    tiles.dbu = layout.dbu
    tiles.frame = frame.to_dtype(layout.dbu)
    tiles.tile_origin(offset_x, offset_y)
    tiles.tile_size(pitch_x * max(1, round(TILE_UM / pitch_x)), pitch_y * max(1, round(TILE_UM / pitch_y)))
    border = max(keep_out, space)
    tiles.tile_border(border, border)
    blocked = []
    for kind, sources, distance in (("drawn", drawn, keep_out), ("filled", filled, space)):
        names = []
        for number, shapes in enumerate(sources):
            tiles.input(f"{kind}{number}", shapes)
            names.append(f"{kind}{number}")
        if names:
            tiles.var(f"{kind}_distance", um(distance, layout))
            blocked.append(f"({' + '.join(names)}).sized({kind}_distance)")
    tiles.input("allowed", allowed)
    free = db.Region()
    tiles.output("free", free)
    expression = f"(allowed & _tile) - {' - '.join(blocked)}"
    if pieces is not None:
        tiles.input("pieces", pieces)
        tiles.var("half_width", um(FILL_MIN_WIDTH / 2, layout))
        expression = f"(({expression}) & pieces).sized(-half_width).sized(half_width)"
    tiles.queue(f"_output(free, {expression})")
    tiles.execute("fill keep-out")
    return free


def fill(top, region, cell, grid, layout):
    """Fills the region on a die-wide grid with each shape in the middle of its grid cell, so that the
    pattern lines up across tiles whose edges lie on the grid."""
    pitch_x, pitch_y, offset_x, offset_y = grid
    box = cell.bbox()
    step_x, step_y = um(pitch_x, layout), um(pitch_y, layout)
    origin = db.Point(um(offset_x, layout) + (step_x - box.width()) // 2, um(offset_y, layout) + (step_y - box.height()) // 2)
    before = top.child_instances()
    top.fill_region(region, cell.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y),
                    origin, None, db.Vector(), None, box)
    return top.child_instances() - before


def fill_pieces(layout, top, cell_name, number, drawn, filled, keep_out, space, allowed, grid, die, threads):
    """Fill cut from the free area in squares of PIECE on the grid, placed flat in one cell."""
    pitch_x, pitch_y, offset_x, offset_y = grid
    piece = um(PIECE, layout)
    step_x, step_y = um(pitch_x, layout), um(pitch_y, layout)
    pieces = db.Region()
    for x in range(die.left // step_x, die.right // step_x + 1):
        for y in range(die.bottom // step_y, die.top // step_y + 1):
            pieces.insert(db.Box(x * step_x, y * step_y, x * step_x + piece, y * step_y + piece))
    shapes = free_in_tiles(layout, drawn, filled, keep_out, space, allowed, grid, die, threads, pieces)

    # The opening can leave two parts of one piece closer than the fill space, and slivers below the
    # minimum area, so offending parts are dropped rather than repaired.
    shapes.merge()
    shapes = shapes.with_area(um(FILL_MIN_AREA, layout) * um(1, layout), None, False)
    close = shapes.space_check(um(space, layout)).polygons()
    narrow = shapes.width_check(um(FILL_MIN_WIDTH, layout)).polygons()
    shapes -= shapes.interacting(close + narrow)
    cell = layout.create_cell(cell_name)
    cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(shapes)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    return shapes.count()


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[ix, iy] = obj


def density(layout, top, threads):
    """Global density of each checked layer and its range over 800 um windows on a 400 um step,
    as the kit's density rules count them (drawn and fill, less slits)."""
    die = db.Region(top.shapes(layout.layer(*DIE_AREA))).bbox()
    tiles = db.TilingProcessor()
    tiles.threads = threads
    tiles.tile_size(400.0, 400.0)
    tiles.tile_origin(0.0, 0.0)
    tiles.frame = die.to_dtype(layout.dbu)
    receivers = {}
    checked = {"Activ": 1, "GatPoly": 5, **{name: number for name, number, *_ in METALS}}
    for name, number in checked.items():
        parts = []
        for datatype in (0, FILL_DATATYPE, 20):
            index = layout.find_layer(number, datatype)
            if index is not None and (datatype != 20 or name == "Activ"):
                tiles.input(f"{name}_{datatype}", top.begin_shapes_rec(index))
                parts.append(f"{name}_{datatype}")
        slit = layout.find_layer(number, 24)
        expression = "(" + " + ".join(parts) + ")"
        if slit is not None:
            tiles.input(f"{name}_24", top.begin_shapes_rec(slit))
            expression += f" - {name}_24"
        receivers[name] = TileAreas()
        tiles.output(name, receivers[name])
        tiles.queue(f"_output({name}, (({expression}) & _tile).area)")
    tiles.execute("density")
    die_area = die.to_dtype(layout.dbu).area()
    for name, receiver in receivers.items():
        areas = receiver.areas
        columns = 1 + max(x for x, _ in areas)
        rows = 1 + max(y for _, y in areas)
        windows = []
        for x in range(max(columns - 1, 1)):
            for y in range(max(rows - 1, 1)):
                cells = [(x + dx, y + dy) for dx in (0, 1) for dy in (0, 1) if (x + dx, y + dy) in areas]
                box = db.DBox(x * 400.0, y * 400.0, (x + 2) * 400.0, (y + 2) * 400.0) & die.to_dtype(layout.dbu)
                windows.append(sum(areas[cell] for cell in cells) * layout.dbu ** 2 / box.area())
        total = sum(areas.values()) * layout.dbu ** 2 / die_area
        print(f"fill: density {name:9s} {100 * total:5.1f}%  windows {100 * min(windows):5.1f}% to {100 * max(windows):5.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="chenille_chip")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(str(args.gds))
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    if not layout.has_cell("sealring"):
        fail(f"{args.gds} has no seal ring: fill goes inside it")
    if any(cell.name.startswith("fill_") for cell in layout.each_cell()):
        fail(f"{args.gds} is filled already")

    # Area inside the seal ring, whose inner edge is chamfered at the corners
    ring = layout.cell("sealring")
    seal = db.Region(ring.begin_shapes_rec(layout.layer(*SEAL_METAL))).merged()
    inside = seal.holes().sized(-um(SEAL_KEEP_OUT, layout))
    if inside.is_empty():
        fail("the seal ring has no inside")

    closed = outlines(layout, top, CLOSED_CELLS)
    pad_outlines = outlines(layout, top, re.compile(r"^bondpad_"))
    bond_pads = pad_outlines.sized(um(PAD_KEEP_OUT, layout))
    open_cells = [instance.cell.cell_index() for instance in top.each_inst()
                  if not instance.cell.name.startswith("bondpad_")]
    pad_shapes = top.begin_shapes_rec(layout.layer(*DFPAD))
    pad_shapes.unselect_cells(open_cells)
    pad_openings = db.Region(pad_shapes).merged()
    under_pads = inside & pad_openings.sized(-um(PAD_INSIDE_MARGIN, layout))
    if under_pads.count() != pad_outlines.count():
        fail(f"{pad_outlines.count()} bond pads but {under_pads.count()} areas under their dfpad")
    closed_cells = [layout.cell(name).cell_index() for name in {instance.cell.name for instance in top.each_inst()}
                    if CLOSED_CELLS.match(name)]
    print(f"fill: {closed.count()} closed outlines, {bond_pads.count()} bond pads, read in {time.time() - start:.0f} s")

    # Activ and GatPoly outside every cell
    front = fill_cell(layout, "fill_front", [
        ((1, FILL_DATATYPE), (-ACTIV_SIDE / 2, -ACTIV_SIDE / 2, ACTIV_SIDE / 2, ACTIV_SIDE / 2)),
        ((5, FILL_DATATYPE), (-POLY_WIDTH / 2, -POLY_HEIGHT / 2, POLY_WIDTH / 2, POLY_HEIGHT / 2))])
    cells = outlines(layout, top, re.compile(r"^(?!VIA_|sealring$|fill_)"))
    free = inside - cells.sized(um(FRONT_KEEP_OUT, layout)) - bond_pads
    count = fill(top, free, front, (FRONT_PITCH, FRONT_PITCH, 0.0, 0.0), layout)
    print(f"fill: Activ and GatPoly, {count} arrays, {time.time() - start:.0f} s")

    # Metals: the layer's own shapes grown by the keep-out, SRAMs and pads whole
    die = inside.bbox()
    for step, (name, number, width, height, pitch_x, pitch_y, offset_x, offset_y, keep_out, space) in enumerate(METALS):
        drawn, filled = [], []
        for datatype, sources in ((0, drawn), (2, drawn), (FILL_DATATYPE, filled)):
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                shapes.unselect_cells(closed_cells + [ring.cell_index()])
                sources.append(shapes)
        if name in PAD_METALS:
            opened = closed - pad_outlines
            allowed = inside - opened.sized(um(keep_out, layout)) - pad_outlines.sized(um(PAD_METAL_KEEP_OUT, layout))
            allowed += under_pads
        else:
            allowed = inside - closed.sized(um(keep_out, layout)) - bond_pads
        grid = (pitch_x, pitch_y, offset_x, offset_y)
        if width is None:
            count = fill_pieces(layout, top, f"fill_{name}_{step}", number, drawn, filled, keep_out, space,
                                allowed, grid, die, args.threads)
            print(f"fill: {name}, pieces of free area, {count} shapes, {time.time() - start:.0f} s")
            continue
        free = free_in_tiles(layout, drawn, filled, keep_out, space, allowed, grid, die, args.threads)
        cell = fill_cell(layout, f"fill_{name}_{step}", [((number, FILL_DATATYPE), (-width / 2, -height / 2, width / 2, height / 2))])
        count = fill(top, free, cell, grid, layout)
        print(f"fill: {name}, {width} x {height} um, {count} arrays, {time.time() - start:.0f} s")

    density(layout, top, args.threads)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(args.out), options)
    print(f"fill: wrote {args.out} ({args.out.stat().st_size / 2**20:.0f} MiB) in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
