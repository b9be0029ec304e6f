# Density fill in tiles

import time

import pya

START = time.time()

# Chip: Activ, GatPoly and Metal1 to Metal5 inside the seal ring and outside the partitions.
# Partition: Metal1 to Metal5 inside its own outline.
MODE = globals().get("mode", "chip")
THREADS = int(globals().get("threads", "4"))
TILE = 200.0

# Keep each fill this far from a wire of its own layer, in um
METAL_CLEARANCE = float(globals().get("metal_clearance", "0.5"))

# Keep the chip's fill this far outside a partition. Sign-off reads a signed-off partition as a
# black box, and keeps of it only the wires within 3 um of the chip's own shapes, without the metal
# of their vias. Fill over a partition turns its via landings into stubs there, which break the
# minimum-area rules (M2.d to M5.d).
PARTITION_MARGIN = 4.0

# Keep a partition's own fill this far inside its outline, clear of the chip's wires at its pins
BLOCK_MARGIN = 3.0

# Keep Activ and GatPoly fill off every cell (AFil.d and GFil.e need 1.1 um to a cell's wells)
CELL_MARGIN = 1.5

SEAL_MARGIN = 2.0

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TRANS, EDGE_SEAL, NO_METAL_FILL = (26, 0), (39, 0), (160, 0)


def report(message):
    print(f"fill: {message} ({time.time() - START:.0f} s)", flush=True)


def layer(number, purpose):
    return layout.layer(number, purpose)


def um(value):
    return int(round(value / layout.dbu))


def shapes(*layers):
    region = pya.Region()
    for number, purpose in layers:
        index = layout.find_layer(number, purpose)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


class Collect(pya.TileOutputReceiver):
    def __init__(self):
        self.region = pya.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj & pya.Region(tile) if clip else obj)


def free_space(name, sources, clearances, allowed, blocked, skipped=()):
    """Where fill may go: allowed, less blocked, less each source layer grown by its clearance.

    Cells in skipped are not read: the fill stays far enough from them.
    """
    tiles = pya.TilingProcessor()
    tiles.frame = top.dbbox()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_size(TILE, TILE)
    tiles.tile_border(max(clearances) + 0.5, max(clearances) + 0.5)
    tiles.input("allowed", allowed)
    tiles.input("blocked", blocked)
    terms = []
    for at, ((number, purpose), clearance) in enumerate(zip(sources, clearances)):
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(skipped)
        tiles.input(f"source{at}", iterator)
        terms.append(f" - source{at}.sized({um(clearance)})")
    collect = Collect()
    tiles.output("free", collect)
    tiles.queue(f"var area = allowed & _tile; _output(free, area.is_empty ? area : area - blocked{''.join(terms)})")
    tiles.execute(name)
    return collect.region.merged()


def pattern(name, boxes, pitch):
    cell = layout.cell(name) or layout.create_cell(name)
    for (number, purpose), box in boxes:
        cell.shapes(layer(number, purpose)).insert(pya.DBox(*box))
    footprint = pya.DBox(0, 0, pitch, pitch).to_itype(layout.dbu)
    return cell, footprint


def fill(region, cell, footprint):
    """Fill cell instances over region; returns what is left for a smaller pattern."""
    left, untouched = pya.Region(), pya.Region()
    step_x, step_y = pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height())
    top.fill_region(region, cell.cell_index(), footprint, step_x, step_y, None, left, pya.Vector(0, 0), untouched)
    fill_cells.add(cell.cell_index())
    return left + untouched


def snap_to_grid():
    """Move each fill onto the 5 nm grid; the fill aligns each polygon's pattern on its own."""
    grid = um(0.005)
    moves = []
    for instance in top.each_inst():
        if instance.cell_index in fill_cells:
            shift = instance.trans.disp
            if shift.x % grid or shift.y % grid:
                moves.append(instance)
    for instance in moves:
        shift = instance.trans.disp
        instance.trans = pya.Trans(round(shift.x / grid) * grid, round(shift.y / grid) * grid)
    return len(moves)


# Read the layout
fill_cells = set()
layout = pya.Layout()
layout.read(input)
top = layout.cell(globals().get("top") or layout.top_cell().name)
report(f"read {input}, top cell {top.name}")

# Fill regions
if MODE == "chip":
    seal = shapes(EDGE_SEAL)
    inside = seal.holes() if not seal.is_empty() else pya.Region(top.bbox())
    inside = inside.sized(-um(SEAL_MARGIN))
    partitions, cells = pya.Region(), pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if not (name.startswith("VIA") or "FILL" in name or name == "sealring"):
            cells.insert(instance.bbox())
        if name == "mrc_branch":
            partitions.insert(instance.bbox())
    metal_allowed = inside - partitions.sized(um(PARTITION_MARGIN))
    device_allowed = metal_allowed - cells.sized(um(CELL_MARGIN))
    skipped = [layout.cell("mrc_branch").cell_index()] if layout.has_cell("mrc_branch") else []
    report(f"{partitions.count()} partitions, {cells.count()} cell outlines")
else:
    macros = pya.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith(("sg13g2_", "VIA")):
            macros.insert(instance.bbox())
    metal_allowed = pya.Region(top.bbox()).sized(-um(BLOCK_MARGIN)) - macros.sized(um(1.0))
    device_allowed = pya.Region()
    skipped = []
    report(f"{macros.count()} macros left unfilled")

# Activ and GatPoly as one tile, the GatPoly strip across the Activ square with the end caps of GFil.j
if not device_allowed.is_empty():
    devices = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (32, 0), (46, 21), TRANS]
    clearances = [1.1, 1.1, 1.1, 1.1, 1.1, 1.1, 1.1, 1.1, 1.5, 1.1]
    free = free_space("Activ", devices, clearances, device_allowed, shapes((1, 23), (5, 23)), skipped)
    tile = [((1, 22), (0.7, 0.7, 4.3, 4.3)), ((5, 22), (0.4, 1.5, 4.6, 3.5))]
    cell, footprint = pattern("ActGatP_FILL_TILE", tile, 5.0)
    fill(free, cell, footprint)
    report("Activ and GatPoly filled")

# Metal1 to Metal5: squares of 2.8 um, then of 1 um in what they leave
# A footprint holds its square with half the fill spacing around it (0.42 um in MnFil.b, and a grid
# step more), so wires are grown by the clearance less that half.
half = 0.22
for name, number in METALS.items():
    blocked = shapes((number, 23), (number, 24), NO_METAL_FILL)
    clearances = [METAL_CLEARANCE - half, METAL_CLEARANCE - half, 1.0 - half]
    free = free_space(name, [(number, 0), (number, 2), TRANS], clearances, metal_allowed, blocked, skipped)
    large, footprint = pattern(f"{name}_L_FILL_TILE", [((number, 22), (0.4, 0.4, 3.2, 3.2))], 3.6)
    left = fill(free, large, footprint)
    square = [((number, 22), (half, half, half + 1.0, half + 1.0))]
    small, footprint = pattern(f"{name}_S_FILL_TILE", square, 1.0 + 2 * half)
    fill(left, small, footprint)
    report(f"{name} filled")

report(f"{snap_to_grid()} fill cells moved onto the grid")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
report(f"wrote {output}")
