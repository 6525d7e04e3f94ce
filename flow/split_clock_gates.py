import fnmatch
import re
import sys

import odb
from openroad import Design, Tech

# Target of the Rhodolite-TRC specification, Clock structure, for the box of one gate's loads
SPLIT_TARGET_UM2 = 400.0
GATE_MASTERS = "ICGx*_ASAP7_75t_*"
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")

if len(sys.argv) != 5:
    sys.exit("usage: split_clock_gates.py LEVEL IN.odb OUT.odb REPORT")
LEVEL, SOURCE, TARGET, REPORT = sys.argv[1:]


def fail(message):
    sys.exit(f"error: {message}")


tech = Tech()
design = Design(tech)
design.readDb(SOURCE)
block = design.getBlock()
if block is None or block.getName() != LEVEL:
    fail(f"{SOURCE} does not hold {LEVEL}")
DBU = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def is_gate(inst):
    return fnmatch.fnmatchcase(inst.getMaster().getName(), GATE_MASTERS)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def box_area(loads):
    xs = [x for _, x, _ in loads]
    ys = [y for _, _, y in loads]
    return (max(xs) - min(xs)) * (max(ys) - min(ys)) / DBU / DBU


def centre(loads):
    xs = [x for _, x, _ in loads]
    ys = [y for _, _, y in loads]
    return (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2


def split(loads):
    """Cuts the box of the loads across its longer side at the midpoint until each part meets the target."""
    if box_area(loads) <= SPLIT_TARGET_UM2:
        return [loads]
    xs = [x for _, x, _ in loads]
    ys = [y for _, _, y in loads]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    coordinates = xs if axis == 1 else ys
    middle = (min(coordinates) + max(coordinates)) / 2
    low = [load for load in loads if load[axis] < middle]
    high = [load for load in loads if load[axis] >= middle]
    return split(low) + split(high)


def place_at(inst, x, y):
    """Centres the cell on (x, y) inside the core. Detailed placement legalizes it afterwards."""
    master = inst.getMaster()
    left = min(max(x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    bottom = min(max(y - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(left, bottom)
    inst.setPlacementStatus("PLACED")


# CLOCK GATES
gates = [inst for inst in block.getInsts() if is_gate(inst)]
gates.sort(key=lambda inst: natural_key(inst.getName()))
if not gates:
    fail(f"no {GATE_MASTERS} instance in {LEVEL}")

plans = []
for gate in gates:
    name = gate.getName()
    for pin in GATE_PINS:
        iterm = gate.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            fail(f"{name} pin {pin} is not connected")
    if gate.getPlacementStatus() != "PLACED":
        fail(f"{name} is {gate.getPlacementStatus()}, not PLACED")

    output = gate.findITerm("GCLK")
    gated_net = output.getNet()
    if gated_net.getBTerms() or gated_net.getWire() is not None:
        fail(f"{gated_net.getName()} leaves the block or is already routed")
    loads = []
    for iterm in gated_net.getITerms():
        if iterm == output:
            continue
        if not iterm.isInputSignal():
            fail(f"{gated_net.getName()} has a second driver {iterm.getInst().getName()}")
        found, x, y = iterm.getAvgXY()
        if not found:
            fail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape")
        loads.append((iterm, x, y))
    if not loads:
        fail(f"{name} drives nothing")

    parts = split(loads)
    if len(parts) > 1:
        for iterm, _, _ in loads:
            load = iterm.getInst()
            if (is_gate(load) or not load.getMaster().isSequential()
                    or iterm.getMTerm().getSigType() != "CLOCK"):
                fail(f"{name} is to be split but drives {load.getName()}/{iterm.getMTerm().getName()}, "
                     "which is not a register clock pin")
            if load.getPlacementStatus() not in ("PLACED", "FIRM", "FIXED"):
                fail(f"{load.getName()} is not placed")
    plans.append((gate, loads, parts))

# CLONES
# The original gate keeps the first part and moves to its centre, and each further part gets a
# copy of the gate on the same clock, enable and supply nets with a gated net of its own.
lines = []
gates_after = 0
for gate, loads, parts in plans:
    gated_net = gate.findITerm("GCLK").getNet()
    place_at(gate, *centre(parts[0]))

    for index, part in enumerate(parts[1:], start=1):
        clone = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_split{index}")
        if clone is None:
            fail(f"{gate.getName()}_split{index} already exists")
        net = odb.dbNet_create(block, f"{gated_net.getName()}_split{index}")
        if net is None:
            fail(f"{gated_net.getName()}_split{index} already exists")
        net.setSigType(gated_net.getSigType())
        for iterm in gate.getITerms():
            pin = iterm.getMTerm().getName()
            if pin == "GCLK":
                clone.findITerm(pin).connect(net)
            elif iterm.getNet() is not None:
                clone.findITerm(pin).connect(iterm.getNet())
        if gate.getRegion() is not None:
            gate.getRegion().addInst(clone)
        clone.setOrient(gate.getOrient())
        place_at(clone, *centre(part))

        for iterm, _, _ in part:
            iterm.disconnect()
            iterm.connect(net)

    largest = max(box_area(part) for part in parts)
    lines.append(f"{gate.getName()} loads {len(loads)} box_um2 {box_area(loads):.1f} "
                 f"parts {len(parts)} largest_part_um2 {largest:.1f}")
    gates_after += len(parts)

# REPORT
split_count = sum(1 for _, _, parts in plans if len(parts) > 1)
largest_before = max(box_area(loads) for _, loads, _ in plans)
largest_after = max(box_area(part) for _, _, parts in plans for part in parts)
lines.append(f"summary {LEVEL} target_um2 {SPLIT_TARGET_UM2:.0f} gates {len(plans)} split {split_count} "
             f"gates_after {gates_after} largest_box_um2 {largest_before:.1f} "
             f"largest_after_um2 {largest_after:.1f}")
with open(REPORT, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(lines[-1])

design.writeDb(TARGET)
