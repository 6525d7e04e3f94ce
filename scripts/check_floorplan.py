import fnmatch
import os
import pathlib
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import scan  # noqa: E402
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
# Each chain of the plan runs from scan_in[i] through the scan inputs of its flops to scan_out[i],
# in one domain or across the planned crossing through a lock-up latch, with no synchronizer.
# A hardened block's chains pass through its own scan pins.
def loads_through_buffers(net):
    """Returns the inputs that a net reaches, directly or through buffers and inverters."""
    reached = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if scan.kind(inst) in ("buffer", "inverter"):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                reached.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.append(bterm)
    return reached


def chain_elements(index):
    """Follows chain index from scan_in[index] and returns its elements, or None if it breaks."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    elements = []
    while net is not None and len(elements) <= len(scan_flops) + 1:
        reached = loads_through_buffers(net)
        ends = [item for item in reached
                if isinstance(item, odb.dbBTerm) and item.getName().startswith("scan_out[")]
        steps = [item for item in reached if isinstance(item, odb.dbITerm)
                 and (item.getMTerm().getName() == "SI"
                      or (item.getInst().getMaster().getName() == scan.LOCKUP_MASTER
                          and item.getMTerm().getName() == "D"))]
        if ends:
            return elements if ends[0].getName() == f"scan_out[{index}]" and not steps else None
        if len(steps) != 1:
            return None
        inst = steps[0].getInst()
        elements.append(inst)
        net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
    return None


scan_flops = [inst for inst in cells if scan.SCAN_FLOP.match(inst.getMaster().getName())]
plan = scan.CHAINS[LEVEL]
blocks = sorted((inst for inst in macros if inst.getMaster().getName() in scan.BLOCK_CHAINS),
                key=lambda inst: [int(part) if part.isdigit() else part
                                  for part in re.split(r"(\d+)", inst.getName())])
if not scan_flops:
    fail("no scan flops: the database has not been through scan insertion and stitching")
else:
    scan_en = block.findBTerm("scan_en")
    enable_nets = scan.buffered_nets(scan_en.getNet()) if scan_en is not None and scan_en.getNet() else {}
    undriven = 0
    for inst in scan_flops:
        enable = inst.findITerm("SE").getNet()
        if enable is None or enable.getName() not in enable_nets:
            fail(f"scan flop {inst.getName()} has SE off the scan_en port")
            break
    for inst in scan_flops:
        net = inst.findITerm("SI").getNet()
        if net is None or (scan.driver(net) is None and scan.input_port(net) is None):
            undriven += 1
    if undriven:
        fail(f"{undriven} scan flops have an undriven SI")

    # CHAIN COUNT
    chains = len(plan) + sum(scan.BLOCK_CHAINS[inst.getMaster().getName()] for inst in blocks)
    if int(CONFIG["scan_chains"]) != chains:
        fail(f"the settings plan {CONFIG['scan_chains']} scan chains, the specification {chains}")
    for name in ("scan_in", "scan_out"):
        width = sum(1 for bterm in block.getBTerms() if re.match(rf"^{name}\[\d+\]$", bterm.getName()))
        if width != chains:
            fail(f"{width} {name} pins, {chains} chains planned")

    # OWN CHAINS
    names = {scan.register_name(inst) for inst in instances}
    tracer = scan.ClockTracer(block)
    lengths = []
    chained = 0
    for index, domains in enumerate(plan):
        if block.findBTerm(f"scan_in[{index}]") is None or block.findBTerm(f"scan_out[{index}]") is None:
            fail(f"chain {index} has no scan_in or scan_out pin")
            continue
        elements = chain_elements(index)
        if elements is None:
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] alone")
            continue
        segments = [[]]
        for inst in elements:
            if inst.getMaster().getName() == scan.LOCKUP_MASTER:
                # The latch must hold through the high phase of the domain that it leaves.
                clock = inst.findITerm("CLK").getNet()
                try:
                    source = tracer.domain(clock)[0] if clock is not None else None
                except scan.ScanError as error:
                    source = None
                    fail(f"chain {index}: {inst.getName()}: {error}")
                if not segments[-1] or source != segments[-1][-1]:
                    fail(f"lock-up latch {inst.getName()} of chain {index} is not on the clock before it")
                segments.append([])
                continue
            if scan.is_synchronizer(inst, names):
                fail(f"chain {index} holds the synchronizer flop {inst.getName()}")
            try:
                domain, _ = tracer.domain(inst.findITerm("CLK").getNet())
            except scan.ScanError as error:
                fail(f"chain {index}: {inst.getName()}: {error}")
                continue
            if not segments[-1] or segments[-1][-1] != domain:
                segments[-1].append(domain)
        found = [segment[0] if len(segment) == 1 else "/".join(segment) for segment in segments]
        if found != domains:
            fail(f"chain {index} runs through {found}, {domains} planned")
        flops = sum(1 for inst in elements if inst.getMaster().getName() != scan.LOCKUP_MASTER)
        chained += flops
        lengths.append(flops)
    if chained != len(scan_flops):
        fail(f"chains hold {chained} of {len(scan_flops)} scan flops")

    # CHAINS THROUGH BLOCKS
    index = len(plan)
    for inst in blocks:
        for chain in range(scan.BLOCK_CHAINS[inst.getMaster().getName()]):
            source = block.findBTerm(f"scan_in[{index}]")
            sink = block.findBTerm(f"scan_out[{index}]")
            block_in = inst.findITerm(f"scan_in[{chain}]")
            block_out = inst.findITerm(f"scan_out[{chain}]")
            if None in (source, sink, block_in, block_out) or block_out.getNet() is None:
                fail(f"chain {index} has no pins at the top or at {inst.getName()}")
            elif block_in not in loads_through_buffers(source.getNet()) \
                    or sink not in loads_through_buffers(block_out.getNet()):
                fail(f"chain {index} does not run through {inst.getName()} chain {chain}")
            lengths.append(f"{inst.getName()}/{chain}")
            index += 1
    print(f"scan chains: {lengths}")

if failures:
    print(f"FLOORPLAN FAIL ({len(failures)} findings) {LEVEL} {DATABASE}")
    sys.exit(1)
print(f"FLOORPLAN PASS {LEVEL} {DATABASE}")
