import re
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
import settings  # noqa: E402

# Kinds of the specification, ECO provisions, in their order within a cluster: name, master, and
# the input pins tied high (every other input is tied low). The tie cells sit in the middle, so
# that the tie nets stay short.
KINDS = (
    ("inv", "INVx1_ASAP7_75t_R", ()),
    ("buf", "BUFx2_ASAP7_75t_R", ()),
    ("nand2", "NAND2x1_ASAP7_75t_R", ()),
    ("nor2", "NOR2x1_ASAP7_75t_R", ()),
    ("aoi21", "AOI21x1_ASAP7_75t_R", ()),
    ("oai21", "OAI21x1_ASAP7_75t_R", ()),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", ()),
    ("tielo", "TIELOx1_ASAP7_75t_R", ()),
    ("xor2", "XOR2x2_ASAP7_75t_R", ()),
    ("xnor2", "XNOR2x2_ASAP7_75t_R", ()),
    ("mux2", "AO22x1_ASAP7_75t_R", ()),
    ("icg", "ICGx1_ASAP7_75t_R", ()),
    ("flop", "DFFASRHQNx1_ASAP7_75t_L", ("SETN", "RESETN")),
)
# The flop is left free of dont_touch, since a dont_touch flop stops the tree builder (ODB-0370).
FREE_KINDS = ("flop",)
PREFIX = "spare_"
# Share of the level's standard cells (specification, ECO provisions).
SPARE_SHARE = 0.02
# Largest distance from the logic area to a spare of each kind (specification, ECO provisions).
DISTANCE_LIMIT_UM = 60.0
REACH_MARGIN_UM = 5.0
# Tiles of the logic area: a tile of 20 rows square that holds at least one of the level's own
# standard cells after global placement.
TILE_ROWS = 20
# Sites left free between two spares and at each end of a cluster: the flow's placement padding is
# one site each side of a cell.
GAP_SITES = 2
# Cells held clear of the spares: the clock roots that detailed placement moves to their pins,
# within this distance of the pin (um).
ROOT_CLEARANCE_UM = 6.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REVISION = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")

if len(sys.argv) != 5:
    sys.exit("usage: spares.py LEVEL IN.odb OUT.odb REPORT")
LEVEL, SOURCE, TARGET, REPORT = sys.argv[1:]
CONFIG = settings.read(f"flow/{LEVEL}.tcl")


def fail(message):
    sys.exit(f"error: {message}")


tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
if block is None or block.getName() != LEVEL:
    fail(f"{SOURCE} does not hold {LEVEL}")
db = block.getDataBase()
DBU = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def um(value):
    return int(round(float(value) * DBU))


def plain(name):
    return name.replace("\\", "")


for inst in block.getInsts():
    if inst.getName().startswith(PREFIX):
        fail(f"{SOURCE} already holds spare cells ({inst.getName()})")

masters = {}
for kind, master_name, _ in KINDS:
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    masters[kind] = master

# ROWS
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
if not rows:
    fail(f"{LEVEL} has no rows")
SITE = rows[0].getSite().getWidth()
ROW_HEIGHT = rows[0].getSite().getHeight()

# LOGIC AREA
# The level's own standard cells: no taps or fillers, no macros or blocks.
logic_cells = [inst for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())
               and inst.getMaster().getType().startswith("CORE")]
if not logic_cells:
    fail(f"{LEVEL} has no standard cells")
TILE = TILE_ROWS * ROW_HEIGHT
tiles = set()
for inst in logic_cells:
    box = inst.getBBox()
    tiles.add((((box.xMin() + box.xMax()) // 2 - core.xMin()) // TILE,
               ((box.yMin() + box.yMax()) // 2 - core.yMin()) // TILE))

# The pin buffers and the hold buffers behind them are placed beside the pins after this step, so
# the core tile at each signal pin belongs to the logic area too. In the development run D1 the
# top's north corners held such buffers 111 um from the nearest spare.
columns = (core.xMax() - core.xMin() - 1) // TILE
rows_of_tiles = (core.yMax() - core.yMin() - 1) // TILE
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        continue
    tiles.add((min(max((x - core.xMin()) // TILE, 0), columns),
               min(max((y - core.yMin()) // TILE, 0), rows_of_tiles)))
tiles = sorted(tiles)


def tile_box(tile):
    x0 = core.xMin() + tile[0] * TILE
    y0 = core.yMin() + tile[1] * TILE
    return x0, y0, min(x0 + TILE, core.xMax()), min(y0 + TILE, core.yMax())


tile_set = set(tiles)
logic_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in map(tile_box, tiles)) / DBU / DBU
centres = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in map(tile_box, tiles)], dtype=float)

# OBSTACLES
# Taps, macros and blocks with their halos, placement blockages and every cell that is already
# held (FIXED, FIRM, LOCKED), by row.
halo_default = um(CONFIG.get("macro_halo", "0"))
obstacles = []
for inst in block.getInsts():
    master = inst.getMaster()
    status = inst.getPlacementStatus()
    if not (master.isBlock() or status in ("FIXED", "FIRM", "LOCKED", "COVER")):
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if master.isBlock():
        halo = inst.getHalo()
        if halo is not None:
            x0, y0, x1, y1 = x0 - halo.xMin(), y0 - halo.yMin(), x1 + halo.xMax(), y1 + halo.yMax()
        else:
            x0, y0, x1, y1 = x0 - halo_default, y0 - halo_default, x1 + halo_default, y1 + halo_default
    obstacles.append((x0, y0, x1, y1))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# The clock roots are moved to their pins by the detailed placement (flow/detail_place.tcl).
root_keepouts = 0
if "clock_root_sites" in CONFIG:
    for entry in settings.split_list(CONFIG["clock_root_sites"]):
        _, pin_name, offset_x, offset_y = settings.split_list(entry)
        bterm = block.findBTerm(pin_name)
        if bterm is None:
            fail(f"no pin {pin_name} of the clock root sites")
        box = bterm.getBBox()
        x = (box.xMin() + box.xMax()) // 2 + um(offset_x)
        y = (box.yMin() + box.yMax()) // 2 + um(offset_y)
        clearance = um(ROOT_CLEARANCE_UM)
        obstacles.append((x - clearance, y - clearance, x + clearance, y + clearance))
        root_keepouts += 1

row_blocked = {index: [] for index in range(len(rows))}
row_bottoms = numpy.array([row.getOrigin()[1] for row in rows])


def block_box(x0, y0, x1, y1):
    for index in numpy.nonzero((row_bottoms < y1) & (row_bottoms + ROW_HEIGHT > y0))[0]:
        row_blocked[int(index)].append((x0, x1))


for box in obstacles:
    block_box(*box)


def free_spans(index):
    """Free intervals of a row, between its held cells."""
    row = rows[index]
    start = row.getOrigin()[0]
    end = start + row.getSiteCount() * SITE
    spans = []
    cursor = start
    for x0, x1 in sorted(row_blocked[index]):
        if x0 > cursor:
            spans.append((cursor, min(x0, end)))
        cursor = max(cursor, x1)
        if cursor >= end:
            break
    if cursor < end:
        spans.append((cursor, end))
    return [(a, b) for a, b in spans if b > a]


def snap_up(x, origin):
    return origin + -(-(x - origin) // SITE) * SITE


def find_place(x, y, width):
    """The legal left edge and row nearest to (x, y) for a run of the given width, inside a tile
    of the logic area."""
    best = None
    order = numpy.argsort(numpy.abs(row_bottoms + ROW_HEIGHT // 2 - y), kind="stable")
    for index in order:
        index = int(index)
        row_y = rows[index].getOrigin()[1]
        dy = abs(row_y + ROW_HEIGHT // 2 - y)
        if best is not None and dy >= best[0]:
            break
        origin = rows[index].getOrigin()[0]
        for a, b in free_spans(index):
            # The left edge on a site nearest to centring the run on x, inside the span.
            candidate = snap_up(max(a, min(x - width // 2, b - width)), origin)
            if candidate + width > b:
                continue
            centre = candidate + width // 2
            tile = ((centre - core.xMin()) // TILE, (row_y + ROW_HEIGHT // 2 - core.yMin()) // TILE)
            if tile not in tile_set:
                continue
            cost = abs(centre - x) + dy
            if best is None or cost < best[0]:
                best = (cost, index, candidate)
    return best


def place_run(insts, x, y):
    """Places cells in one row, GAP_SITES apart, centred as near (x, y) as the row allows."""
    widths = [inst.getMaster().getWidth() for inst in insts]
    width = sum(widths) + GAP_SITES * SITE * (len(insts) + 1)
    found = find_place(x, y, width)
    if found is None:
        return None
    _, index, left = found
    row = rows[index]
    cursor = left + GAP_SITES * SITE
    for inst, cell_width in zip(insts, widths):
        inst.setOrient(row.getOrient())
        inst.setLocation(cursor, row.getOrigin()[1])
        inst.setPlacementStatus("FIRM")
        cursor += cell_width + GAP_SITES * SITE
    row_blocked[index].append((left, left + width))
    return left, row.getOrigin()[1], width


# CLUSTER SITES
# Spread over the logic area: farthest-point seeds, then Lloyd's iterations over the tile centres,
# which even out the area that each cluster serves.
standard_cells = len(logic_cells)


def spread(count):
    start = int(numpy.argmin(numpy.abs(centres - centres.mean(axis=0)).sum(axis=1)))
    chosen = [start]
    nearest = numpy.abs(centres - centres[start]).sum(axis=1)
    while len(chosen) < count:
        far = int(numpy.argmax(nearest))
        chosen.append(far)
        nearest = numpy.minimum(nearest, numpy.abs(centres - centres[far]).sum(axis=1))
    points = centres[chosen].copy()
    for _ in range(50):
        distances = numpy.abs(centres[:, None, :] - points[None, :, :]).sum(axis=2)
        owner = distances.argmin(axis=1)
        moved = points.copy()
        for index in range(count):
            members = centres[owner == index]
            if len(members):
                # The median minimizes the Manhattan distance of the members.
                moved[index] = numpy.median(members, axis=0)
        if numpy.array_equal(moved, points):
            break
        points = moved
    return points


# Points of the logic area at which the distance to the spares is measured: 10 sites apart in x
# and 2 rows in y in every tile, and the tiles' edges, as the final check measures it.
step_x, step_y = 10 * SITE, 2 * ROW_HEIGHT
samples = []
for box in map(tile_box, tiles):
    xs = numpy.arange(box[0], box[2] + 1, step_x)
    ys = numpy.arange(box[1], box[3] + 1, step_y)
    grid_x, grid_y = numpy.meshgrid(numpy.append(xs, box[2]), numpy.append(ys, box[3]))
    samples.append(numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1))
samples = numpy.unique(numpy.concatenate(samples), axis=0).astype(float)


def farthest(spots):
    """Largest Manhattan distance from a sample point to the nearest of the spots."""
    worst = 0.0
    for chunk in range(0, len(samples), 20000):
        part = samples[chunk:chunk + 20000]
        worst = max(worst, float(numpy.abs(part[:, None, :] - spots[None, :, :]).sum(axis=2).min(axis=1).max()))
    return worst


# A cluster's run: the kinds in order, GAP_SITES apart, and the centre of each kind from the run's
# left edge.
kind_widths = [masters[kind].getWidth() for kind, _, _ in KINDS]
run_width = sum(kind_widths) + GAP_SITES * SITE * (len(KINDS) + 1)
kind_offsets = []
cursor = GAP_SITES * SITE
for cell_width in kind_widths:
    kind_offsets.append(cursor + cell_width // 2)
    cursor += cell_width + GAP_SITES * SITE


def placing_order(points):
    return sorted(range(len(points)), key=lambda index: (-points[index][1], points[index][0]))


def trial_reach(points):
    """Places the clusters' runs as the SPARES step below would, without creating cells, and
    returns the largest distance of the logic area from a spare of any kind (None if a cluster
    finds no free row)."""
    saved = {index: list(spans) for index, spans in row_blocked.items()}
    lefts = []
    try:
        for index in placing_order(points):
            x, y = (int(value) for value in points[index])
            found = find_place(x, y, run_width)
            if found is None:
                return None
            _, row_index, left = found
            row_blocked[row_index].append((left, left + run_width))
            lefts.append((left, rows[row_index].getOrigin()[1]))
    finally:
        row_blocked.clear()
        row_blocked.update(saved)
    return max(farthest(numpy.array([[left + offset, bottom + ROW_HEIGHT / 2] for left, bottom in lefts],
                                    dtype=float))
               for offset in kind_offsets)


# The share sets the count, and a cluster more is added while a point of the logic area lies
# farther than the distance limit less REACH_MARGIN_UM from a spare of some kind, with the
# clusters placed at the free sites that they will take. The margin leaves room for cells that
# later steps place in tiles outside this logic area.
clusters = min(max(1, int(round(SPARE_SHARE * standard_cells / len(KINDS)))), len(centres))
while True:
    points = spread(clusters)
    reach = trial_reach(points)
    if reach is not None and reach <= um(DISTANCE_LIMIT_UM - REACH_MARGIN_UM):
        break
    if clusters >= len(centres):
        fail(f"{clusters} clusters leave the logic area {'without a free row' if reach is None else f'{reach / DBU:.1f} um'} "
             f"from a spare, against {DISTANCE_LIMIT_UM - REACH_MARGIN_UM:.1f} um")
    clusters += 1
print(f"spares: {clusters} clusters, the logic area within {reach / DBU:.2f} um of every kind at the trial")

# SPARES
supplies = {name: block.findNet(name) for name in ("VDD", "VSS")}


def connect_supplies(inst):
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if pin in supplies and supplies[pin] is not None:
            iterm.connect(supplies[pin])


order = placing_order(points)
placed = []
for number, index in enumerate(order):
    x, y = (int(value) for value in points[index])
    cluster = f"{PREFIX}{number}"
    insts = {}
    for kind, _, _ in KINDS:
        inst = odb.dbInst_create(block, masters[kind], f"{cluster}_{kind}")
        if inst is None:
            fail(f"{cluster}_{kind} already exists")
        connect_supplies(inst)
        insts[kind] = inst
    where = place_run([insts[kind] for kind, _, _ in KINDS], x, y)
    if where is None:
        fail(f"no free row for {cluster} near ({x / DBU:.2f}, {y / DBU:.2f}) um")
    tie_nets = {}
    for level, kind, pin in (("high", "tiehi", "H"), ("low", "tielo", "L")):
        net = odb.dbNet_create(block, f"{cluster}_tie_{level}")
        if net is None:
            fail(f"{cluster}_tie_{level} already exists")
        insts[kind].findITerm(pin).connect(net)
        tie_nets[level] = net
    for kind, _, high_pins in KINDS:
        inst = insts[kind]
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            iterm.connect(tie_nets["high" if pin in high_pins else "low"])
    # dont_touch refuses any later connection, so it comes last. An ECO clears it on the cells and
    # nets that it takes.
    for kind, _, _ in KINDS:
        if kind not in FREE_KINDS:
            insts[kind].setDoNotTouch(True)
    for net in tie_nets.values():
        net.setDoNotTouch(True)
    left, bottom, width = where
    placed.append((cluster, left, bottom, width, x, y))

# REVISION TIE PAIRS (top)
# Each bit of the ID register's revision field has a tie-high and a tie-low cell, one of which
# drives the bit. The pair is fixed side by side where the placer put the driving one.
revision_lines = []
pairs = {}
for inst in block.getInsts():
    match = REVISION.match(plain(inst.getName()))
    if match:
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = inst
if LEVEL == "trc_top":
    if sorted(pairs) != list(range(8)) or any(len(pair) != 2 for pair in pairs.values()):
        fail("the top does not hold the eight revision tie pairs u_regs.u_revision.g_bit[N].u_high/u_low")
    for bit in range(8):
        pair = pairs[bit]
        driving = []
        for side, inst in pair.items():
            iterm = inst.findITerm("H" if side == "high" else "L")
            net = iterm.getNet()
            if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                driving.append(side)
        if len(driving) != 1:
            fail(f"revision bit {bit}: {len(driving)} of its tie cells drive a load")
        side = driving[0]
        box = pair[side].getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        insts = [pair[side], pair["low" if side == "high" else "high"]]
        where = place_run(insts, x, y)
        if where is None:
            fail(f"no free row for revision bit {bit}")
        for inst in insts:
            inst.setDoNotTouch(True)
        moved = abs(insts[0].getBBox().xMin() - box.xMin()) + abs(insts[0].getBBox().yMin() - box.yMin())
        revision_lines.append(f"revision bit {bit} value {1 if side == 'high' else 0} "
                              f"{plain(insts[0].getName())} at {insts[0].getLocation()[0] / DBU:.3f} "
                              f"{insts[0].getLocation()[1] / DBU:.3f} moved_um {moved / DBU:.2f}")
elif pairs:
    fail(f"{LEVEL} holds revision tie cells, which belong to the top")

# REPORT
lines = [f"level {LEVEL} standard_cells {standard_cells} clusters {clusters} kinds {len(KINDS)} "
         f"spares {clusters * len(KINDS)} share_pct {100.0 * clusters * len(KINDS) / standard_cells:.2f}",
         f"logic_area_um2 {logic_area:.1f} tiles {len(tiles)} tile_um {TILE / DBU:.3f} "
         f"root_keepouts {root_keepouts}"]
area = 0.0
for kind, master_name, _ in KINDS:
    master = masters[kind]
    area += clusters * master.getWidth() * master.getHeight() / DBU / DBU
    spots = numpy.array([[(box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2]
                         for box in (block.findInst(f"{cluster}_{kind}").getBBox() for cluster, *_ in placed)])
    lines.append(f"kind {kind} master {master_name} count {clusters} max_distance_um {farthest(spots) / DBU:.2f}")
for cluster, left, bottom, width, x, y in placed:
    lines.append(f"cluster {cluster} at {left / DBU:.3f} {bottom / DBU:.3f} width_um {width / DBU:.3f} "
                 f"moved_um {(abs(left + width // 2 - x) + abs(bottom + ROW_HEIGHT // 2 - y)) / DBU:.2f}")
lines.extend(revision_lines)
lines.append(f"summary {LEVEL} spares {clusters * len(KINDS)} clusters {clusters} "
             f"area_um2 {area:.1f} revision_pairs {len(revision_lines)}")
with open(REPORT, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:2 + len(KINDS)]))
print(lines[-1])

design.writeDb(TARGET)
