import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings  # noqa: E402

LEVEL = os.environ["LEVEL"]
SOURCE, TARGET = sys.argv[1], sys.argv[2]
CONFIG = settings.read(f"flow/{LEVEL}.tcl")

tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
DBU = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
centre_x = (die.xMin() + die.xMax()) // 2


def um(value):
    return int(round(value * DBU))


def snap_down(value, grid):
    return (value // grid) * grid


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macro {inst.getName()} {orient} at {box.xMin() / DBU:.3f} {box.yMin() / DBU:.3f}")


def faces_centre(x_min, width):
    """Macros with pins on their west edge face the centre line in R0 east of it, in MY west of it."""
    return "R0" if x_min + width // 2 > centre_x else "MY"


# PORT ROW
# The ports stand in a row along the north edge of the core, west to east in name order, with
# equal channels. Blocks east of the centre are mirrored so that their bank pins face the centre.
# Rows are left above the row and beside it for the buffers of the link and fabric pins.
TRACK = um(0.048)
blocks = []
if "block_masters" in CONFIG:
    masters = settings.split_list(CONFIG["block_masters"])
    blocks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in masters),
                    key=lambda inst: natural_key(inst.getName()))
if blocks:
    width = blocks[0].getMaster().getWidth()
    height = blocks[0].getMaster().getHeight()
    channel = um(settings.number(CONFIG, "block_channel"))
    row = len(blocks) * width + (len(blocks) - 1) * channel
    x = snap_down((core.xMin() + core.xMax() - row) // 2, TRACK)
    y = snap_down(core.yMax() - height - um(settings.number(CONFIG, "block_top_gap")), TRACK)
    for inst in blocks:
        place_macro(inst, x, y, "MY" if x + width // 2 > centre_x else "R0")
        x = snap_down(x + width + channel, TRACK)

# BANK ROW
# Each port's payload and link banks stand under it, flush with the south edge of the core, pins
# towards the centre line, with a gap for the bank controller between them. The outermost banks
# go flush with the core's side edge, since a narrow strip of rows beside them would be wasted.
# The trace FIFO takes the east edge of the core and pushes the banks beside it inward.
srams = [inst for inst in block.getInsts()
         if inst.getMaster().isBlock() and inst not in blocks]
gap = um(settings.number(CONFIG, "sram_gap")) if srams else 0
trace = [inst for inst in srams if "u_trace_fifo" in inst.getName()]
memory = sorted((inst for inst in srams if "u_mem_fifo" in inst.getName()),
                key=lambda inst: natural_key(inst.getName()))
SITE = um(0.054)
bottom = core.yMin()

east_limit = core.xMax()
for inst in trace:
    master = inst.getMaster()
    x = snap_down(core.xMax() - master.getWidth(), SITE)
    place_macro(inst, x, bottom, faces_centre(x, master.getWidth()))
    east_limit = x - gap

for index, port in enumerate(blocks):
    number = re.findall(r"\d+", port.getName())[-1]
    banks = [inst for inst in srams if re.search(rf"u_bank{number}\b", inst.getName())]
    payload = [inst for inst in banks if inst.getMaster().getName() == "fakeram_256x128"]
    links = [inst for inst in banks if inst.getMaster().getName() == "fakeram7_256x32"]
    if len(payload) != 1 or len(links) != 1:
        sys.exit(f"error: port {port.getName()} has {len(payload)} payload and {len(links)} link banks")
    payload, link = payload[0], links[0]
    payload_width = payload.getMaster().getWidth()
    link_width = link.getMaster().getWidth()
    box = port.getBBox()
    if box.xMin() + box.xMax() < 2 * centre_x:
        x = box.xMin()
        if x - core.xMin() < gap:
            x = core.xMin()
        x = snap_down(x, SITE)
        place_macro(payload, x, bottom, "MY")
        place_macro(link, snap_down(x + payload_width + gap, SITE), bottom, "MY")
    else:
        right = min(box.xMax(), east_limit)
        if east_limit - right < gap:
            right = east_limit
        x = snap_down(right - payload_width, SITE)
        place_macro(payload, x, bottom, "R0")
        place_macro(link, snap_down(x - gap - link_width, SITE), bottom, "R0")

# The memory FIFOs stand side by side under the centre, facing each other across the gap.
if memory:
    span = sum(inst.getMaster().getWidth() for inst in memory) + gap * (len(memory) - 1)
    x = (core.xMin() + core.xMax() - span) // 2
    for inst in memory:
        x = snap_down(x, SITE)
        place_macro(inst, x, bottom, faces_centre(x, inst.getMaster().getWidth()))
        x += inst.getMaster().getWidth() + gap

unplaced = [inst.getName() for inst in srams if not inst.isPlaced()]
if unplaced:
    sys.exit(f"error: no place planned for {unplaced}")

# PINS
tech_db = block.getDataBase().getTech()
layer_names = settings.split_list(CONFIG["pin_layers"])
pitch_tracks = int(CONFIG["pin_pitch_tracks"])


def layer_for(side, name):
    if "wide_pins" in CONFIG and any(fnmatch.fnmatchcase(name, pattern)
                                     for pattern in settings.split_list(CONFIG["wide_pins"])):
        return tech_db.findLayer(CONFIG["wide_pin_layer"])
    wanted = "VERTICAL" if side in ("north", "south") else "HORIZONTAL"
    for layer_name in layer_names:
        layer = tech_db.findLayer(layer_name)
        if layer.getDirection() == wanted:
            return layer
    sys.exit(f"error: no {wanted.lower()} pin layer in {layer_names}")


def tracks(layer, low, high):
    """Positions of the layer's tracks across its direction between low and high."""
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        positions = grid.getGridX()
    else:
        positions = grid.getGridY()
    return [position for position in positions if low <= position <= high]


def aligned_position(bterm):
    """The coordinate of the block pin that this pin feeds, if it feeds one."""
    net = bterm.getNet()
    for iterm in net.getITerms() if net else []:
        if iterm.getInst() in blocks:
            box = iterm.getBBox()
            return (box.xMin() + box.xMax()) // 2
    return None


def make_pin(bterm, layer, side, position):
    width = layer.getWidth()
    length = um(0.192) if layer.getName() in ("M4", "M5") else um(0.32)
    half = width // 2
    if side == "north":
        shape = (position - half, die.yMax() - length, position + half, die.yMax())
    elif side == "south":
        shape = (position - half, die.yMin(), position + half, die.yMin() + length)
    elif side == "east":
        shape = (die.xMax() - length, position - half, die.xMax(), position + half)
    else:
        shape = (die.xMin(), position - half, die.xMin() + length, position + half)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *shape)
    pin.setPlacementStatus("FIRM")


plan = settings.pin_plan(CONFIG)
aligned = settings.split_list(CONFIG.get("aligned_pins", ""))
groups = [[] for _ in plan]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    for index, (side, start, end, patterns) in enumerate(plan):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            groups[index].append(bterm)
            break
    else:
        sys.exit(f"error: pin {name} is in no group of the pin plan")

used = {}
for (side, start, end, patterns), members in zip(plan, groups):
    if not members:
        continue

    def order(bterm):
        name = bterm.getName()
        rank = next(index for index, pattern in enumerate(patterns) if fnmatch.fnmatchcase(name, pattern))
        return (rank, natural_key(name))

    members.sort(key=order)
    across = side in ("north", "south")
    low_edge, high_edge = (die.xMin(), die.xMax()) if across else (die.yMin(), die.yMax())
    low = low_edge + int(start * (high_edge - low_edge))
    high = low_edge + int(end * (high_edge - low_edge))
    by_layer = {}
    for bterm in members:
        by_layer.setdefault(layer_for(side, bterm.getName()).getName(), []).append(bterm)
    for layer_name, pins in by_layer.items():
        layer = tech_db.findLayer(layer_name)
        taken = used.setdefault((side, layer_name), set())
        free = [position for position in tracks(layer, low, high) if position not in taken]
        if any(fnmatch.fnmatchcase(pins[0].getName(), pattern) for pattern in aligned):
            # Each pin goes to the free track nearest the block pin that it feeds.
            for bterm in pins:
                target = aligned_position(bterm)
                if target is None:
                    sys.exit(f"error: aligned pin {bterm.getName()} feeds no block pin")
                choice = min((position for position in free if position not in taken),
                             key=lambda position: abs(position - target))
                taken.add(choice)
                make_pin(bterm, layer, side, choice)
            continue
        step = pitch_tracks
        if len(pins) * step > len(free):
            sys.exit(f"error: {len(pins)} pins need {len(pins) * step} {layer_name} tracks on the "
                     f"{side} edge between {low / DBU:.1f} and {high / DBU:.1f} um, {len(free)} are free")
        # Pins are spread evenly over the span, at least the planned number of tracks apart.
        spacing = len(free) / len(pins)
        for count, bterm in enumerate(pins):
            position = free[int((count + 0.5) * spacing)]
            taken.add(position)
            make_pin(bterm, layer, side, position)
    print(f"pins {side} {start:.2f}-{end:.2f}: {len(members)}")

# FABRIC BUS REGIONS
# The first register stage of the fabric bus is fenced into the channel between the first two
# ports and the second into the channel between the last two. Stages are found from the pins:
# the registers that fab_in reaches through buffers, and those that drive fab_out.


def single_stage(master):
    """Buffers and inverters: one signal input and one output."""
    kinds = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
    return sorted(kinds) == ["INPUT", "OUTPUT"]


def follow(net, forward, depth=4):
    found = set()
    if net is None or depth == 0:
        return found
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if forward != iterm.isInputSignal():
            continue
        master = inst.getMaster()
        if master.isSequential():
            found.add(inst)
        elif single_stage(master):
            for other in inst.getITerms():
                if other.isOutputSignal() if forward else other.isInputSignal():
                    found |= follow(other.getNet(), forward, depth - 1)
    return found


if len(blocks) >= 4 and any(bterm.getName().startswith("fab_in") for bterm in block.getBTerms()):
    first_stage, second_stage = set(), set()
    for bterm in block.getBTerms():
        if bterm.getName().startswith("fab_in"):
            first_stage |= follow(bterm.getNet(), True)
        elif bterm.getName().startswith("fab_out"):
            second_stage |= follow(bterm.getNet(), False)
    halo = um(settings.number(CONFIG, "macro_halo"))
    for name, stage, (west, east) in (("fabric_first", first_stage, (blocks[0], blocks[1])),
                                      ("fabric_second", second_stage, (blocks[-2], blocks[-1]))):
        if len(stage) != 288:
            sys.exit(f"error: {name} stage has {len(stage)} registers, 288 expected")
        region = odb.dbRegion_create(block, name)
        region.setRegionType("EXCLUSIVE")
        x_min = west.getBBox().xMax() + halo
        x_max = east.getBBox().xMin() - halo
        odb.dbBox_create(region, x_min, west.getBBox().yMin(), x_max, core.yMax())
        for inst in stage:
            region.addInst(inst)
        print(f"region {name}: {len(stage)} registers in {(x_max - x_min) / DBU:.2f} um")

design.writeDb(TARGET)
