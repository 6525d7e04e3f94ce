import fnmatch
import os
import pathlib
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

LEVEL = os.environ["LEVEL"]
DATABASE = sys.argv[1]
CONFIG = settings.read(f"flow/{LEVEL}.tcl")
LIMITS = tomllib.loads(pathlib.Path(f"signoff/{LEVEL}.limits.toml").read_text())
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
DBU = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = block.getDataBase().getTech().getLayers()
routing_order = [layer.getName() for layer in layers if layer.getType() == "ROUTING"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / DBU / DBU


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# UTILIZATION
# Cells, taps and macros over the core, from the planned value up to the growth that repair
# and the clock tree are allowed.
target = settings.number(CONFIG, "utilization")
growth = settings.number(CONFIG, "utilization_growth")
used = sum(area(inst.getBBox()) for inst in instances)
utilization = 100.0 * used / area(core)
print(f"utilization {utilization:.1f}% of {area(core):.0f} um2 (planned {target:.0f}%, at most +{growth:.0f})")
if not target - 1.0 <= utilization <= target + growth:
    fail(f"utilization {utilization:.1f}% is outside {target - 1.0:.0f} to {target + growth:.0f}%")

# MACROS
# Inside the core, fixed, apart from each other, on the pin track grid, and turned so that
# their pins face the die's vertical centre line. Blocks east of the centre are mirrored.
centre = (die.xMin() + die.xMax()) / 2
track = int(0.048 * DBU)
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    master = inst.getMaster().getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        fail(f"macro {name} lies outside the core")
    east = (box.xMin() + box.xMax()) / 2 > centre
    if master in SRAM_MASTERS:
        wanted = "R0" if east else "MY"
    else:
        wanted = "MY" if east else "R0"
        if box.xMin() % track or box.yMin() % track:
            fail(f"block {name} at {box.xMin() / DBU} {box.yMin() / DBU} is off the 0.048 um track grid")
    if inst.getOrient() != wanted:
        fail(f"macro {name} is {inst.getOrient()}, {wanted} expected")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlaps(first.getBBox(), second.getBBox()):
            fail(f"macros {first.getName()} and {second.getName()} overlap")
print(f"macros {len(macros)} checked")

# KEEP-OUTS
# No row and no standard cell within the halo around a macro.
halo = int(settings.number(CONFIG, "macro_halo") * DBU) - 1
for inst in macros:
    box = inst.getBBox()
    keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for row in block.getRows():
        if overlaps(row.getBBox(), keep_out):
            fail(f"row {row.getName()} enters the keep-out of {inst.getName()}")
            break
    intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlaps(cell.getBBox(), keep_out)]
    if intruders:
        fail(f"{len(intruders)} cells in the keep-out of {inst.getName()}, such as {intruders[0]}")

# PINS
# Each signal pin on the side and span that the pin plan gives it, on a pin layer.
plan = settings.pin_plan(CONFIG)
aligned = settings.split_list(CONFIG.get("aligned_pins", ""))
pin_layers = set(settings.split_list(CONFIG["pin_layers"]))
if "wide_pin_layer" in CONFIG:
    pin_layers.add(CONFIG["wide_pin_layer"])
checked = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    entry = next((entry for entry in plan if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry[3])), None)
    if entry is None:
        fail(f"pin {name} is in no group of the pin plan")
        continue
    side, start, end, _ = entry
    pins = list(bterm.getBPins())
    if len(pins) != 1:
        fail(f"pin {name} has {len(pins)} shapes")
        continue
    boxes = list(pins[0].getBoxes())
    box = boxes[0]
    layer = box.getTechLayer().getName()
    edges = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
             "east": box.xMax() == die.xMax(), "west": box.xMin() == die.xMin()}
    if not edges[side]:
        fail(f"pin {name} is not on the {side} edge")
    if side in ("north", "south"):
        position = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / (die.xMax() - die.xMin())
    else:
        position = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / (die.yMax() - die.yMin())
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in aligned):
        if not start - 0.005 <= position <= end + 0.005:
            fail(f"pin {name} at {position:.3f} of the {side} edge is outside {start:.2f} to {end:.2f}")
    if layer not in pin_layers:
        fail(f"pin {name} is on {layer}, not on {sorted(pin_layers)}")
    checked += 1
print(f"pins {checked} checked")

# ROUTING LAYERS
# The flow's top layer is the specification's, and no pin or supply pin lies above it, except
# the top level's own supply pins, which are fed from bumps.
top_layer = CONFIG["top_layer"]
if LIMITS["routing"]["top_layer"] != top_layer:
    fail(f"flow top layer {top_layer} differs from the limit {LIMITS['routing']['top_layer']}")
highest = routing_order.index(top_layer)
supply_layer = CONFIG["supply_pin_layer"]
supply_pins = 0
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_pins += 1
                if layer != supply_layer:
                    fail(f"supply pin {bterm.getName()} on {layer}, {supply_layer} expected")
            elif routing_order.index(layer) > highest:
                fail(f"pin {bterm.getName()} on {layer}, above {top_layer}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    fail(f"net {net.getName()} is routed before the routing stage")
    break
if not supply_pins:
    fail(f"no supply pins on {supply_layer}")
print(f"routing layers: top {top_layer}, {supply_pins} supply pin shapes on {supply_layer}")

# SCAN CHAINS
# Each planned chain runs from scan_in[i] through the scan inputs of its flops to scan_out[i].
planned = int(CONFIG["scan_chains"])
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDF")]
if planned == 0:
    if scan_flops:
        fail(f"{len(scan_flops)} scan flops, but the settings plan no chains yet")
    print("scan chains: none planned at this stage of the flow")
else:
    def next_in_chain(net):
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
        return None

    lengths = []
    for index in range(planned):
        source = block.findBTerm(f"scan_in[{index}]")
        sink = block.findBTerm(f"scan_out[{index}]")
        if source is None or sink is None:
            fail(f"chain {index} has no scan_in or scan_out pin")
            continue
        flop = next_in_chain(source.getNet())
        length = 0
        while flop is not None and length <= len(scan_flops):
            length += 1
            output = next(iterm for iterm in flop.getITerms() if iterm.getMTerm().getName() == "QN")
            if output.getNet() == sink.getNet():
                break
            flop = next_in_chain(output.getNet())
        else:
            fail(f"chain {index} does not reach scan_out[{index}]")
        lengths.append(length)
    if sum(lengths) != len(scan_flops):
        fail(f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
    print(f"scan chains: {lengths}")

if failures:
    print(f"FLOORPLAN FAIL ({len(failures)} findings) {LEVEL} {DATABASE}")
    sys.exit(1)
print(f"FLOORPLAN PASS {LEVEL} {DATABASE}")
