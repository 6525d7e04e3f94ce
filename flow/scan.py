import pathlib
import re
import sys

import odb
from openroad import Design, Tech

# CHAIN PLAN
# Functional domains of each chain in shift order. A chain of two domains crosses from the
# first to the second through a lock-up latch. Chains that run through a hardened block are
# that block's own and are not stitched here.
CHAINS = {
    "trc_port": [["core"], ["clk_ring"]],
    "trc_top": [["core"], ["clk_fab"], ["clk_tp"], ["clk_ring", "clk_aon"]],
}
BLOCK_CHAINS = {"trc_port": 2}

# The core domain is the glitch-free mux of these two clocks.
CORE_CLOCKS = frozenset({"clk_dbg", "clk_aon"})

PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
ASYNC_FLOP = re.compile(r"^DFFASR")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
LOCKUP_MASTER = "DLLx1_ASAP7_75t_L"


class ScanError(Exception):
    pass


def register_name(inst):
    """Returns the RTL register name of a flop, without the synthesis suffix and escapes."""
    return inst.getName().split("$")[0].replace("\\", "")


def is_synchronizer(inst, names):
    """A synchronizer holds exactly the two single-bit registers of its wrapper, first_stage and
    second_stage. The fabric pipeline uses the same names for 288-bit registers, so the bit index
    tells them apart."""
    match = re.match(r"^(.*)\.(first|second)_stage$", register_name(inst))
    if not match:
        return False
    prefix = match.group(1)
    return f"{prefix}.first_stage" in names and f"{prefix}.second_stage" in names


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise ScanError(f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {name}")
    return iterm


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def kind(inst):
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith("NAND2"):
        return "nand"
    return "other"


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def through_buffers(net):
    while True:
        source = driver(net)
        if source is None or kind(source.getInst()) != "buffer":
            return net
        net = pin(source.getInst(), "A").getNet()


def reaches_port(net, port_net):
    for _ in range(16):
        if net == port_net:
            return True
        source = driver(net)
        if source is None or kind(source.getInst()) not in ("buffer", "inverter"):
            return False
        net = pin(source.getInst(), "A").getNet()
    return False


class ClockTracer:
    """Finds the functional domain of a clock net by tracing it back to its test mux."""

    def __init__(self, block):
        self.block = block
        self.scan_clk = port_net(block, "scan_clk")
        self.test_mode = port_net(block, "test_mode")
        self.domains = {}

    def test_mux_leg(self, inst):
        """Returns the functional NAND of a test mux whose output NAND is inst, or None."""
        if kind(inst) != "nand":
            return None
        legs = []
        for iterm in signal_inputs(inst):
            source = driver(through_buffers(iterm.getNet())) if iterm.getNet() else None
            if source is None or kind(source.getInst()) != "nand":
                return None
            legs.append(source.getInst())
        scan = [leg for leg in legs
                if any(reaches_port(iterm.getNet(), self.scan_clk) for iterm in signal_inputs(leg))]
        if len(scan) != 1:
            return None
        return next(leg for leg in legs if leg is not scan[0])

    def clock_pins(self, net, depth=0):
        if depth > 32:
            raise ScanError(f"clock {net.getName()} does not end at a pin within 32 cells")
        bterm = input_port(net)
        if bterm is not None:
            return {bterm.getName()}
        source = driver(net)
        if source is None:
            raise ScanError(f"clock net {net.getName()} has no driver")
        inst = source.getInst()
        if kind(inst) in ("buffer", "inverter"):
            return self.clock_pins(pin(inst, "A").getNet(), depth + 1)
        if kind(inst) == "clock gate":
            return self.clock_pins(pin(inst, "CLK").getNet(), depth + 1)
        if kind(inst) == "nand":
            pins = set()
            for iterm in signal_inputs(inst):
                pins |= self.clock_pins(iterm.getNet(), depth + 1)
            return pins
        raise ScanError(f"clock net {net.getName()} is driven by {inst.getName()} "
                        f"({inst.getMaster().getName()}), which is no clock cell")

    def root_domain(self, root):
        leg = self.test_mux_leg(root)
        clock_inputs = [iterm for iterm in signal_inputs(leg)
                        if not reaches_port(iterm.getNet(), self.test_mode)]
        if len(clock_inputs) != 1:
            raise ScanError(f"test mux at {root.getName()} has no single functional clock input")
        pins = frozenset(self.clock_pins(clock_inputs[0].getNet()))
        if pins == CORE_CLOCKS:
            return "core"
        if len(pins) == 1:
            return next(iter(pins))
        raise ScanError(f"test mux at {root.getName()} selects a clock built from {sorted(pins)}")

    def domain(self, net):
        """Returns the domain of a flop's clock net and the test mux at its root."""
        path = []
        inversions = 0
        current = net
        while current not in self.domains:
            path.append((current, inversions))
            source = driver(current)
            if source is None:
                raise ScanError(f"clock net {current.getName()} reaches no test mux")
            inst = source.getInst()
            if kind(inst) in ("buffer", "inverter"):
                inversions += kind(inst) == "inverter"
                current = pin(inst, "A").getNet()
            elif kind(inst) == "clock gate":
                current = pin(inst, "CLK").getNet()
            elif self.test_mux_leg(inst) is not None:
                self.domains[current] = (self.root_domain(inst), inst.getName(), 0)
            else:
                raise ScanError(f"clock net {current.getName()} is driven by {inst.getName()} "
                                f"({inst.getMaster().getName()}) before any test mux")
            if len(path) > 64:
                raise ScanError(f"clock net {net.getName()} passes more than 64 cells")
        domain, root, parity = self.domains[current]
        total = inversions + parity
        for visited, before in path:
            self.domains[visited] = (domain, root, (total - before) % 2)
        if self.domains[net][2]:
            raise ScanError(f"clock net {net.getName()} is inverted on its way from {root}")
        return domain, root


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise ScanError(f"port {name} is missing")
    if bterm.getNet() is None:
        raise ScanError(f"port {name} has no net")
    return bterm.getNet()


def buffered_nets(net):
    """The net and every net that buffers repeat from it, since placement buffers the scan enable."""
    found = {net.getName(): net}
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal() or not iterm.getInst().getMaster().getName().startswith("BUF"):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    if output.getNet().getName() not in found:
                        found[output.getNet().getName()] = output.getNet()
                        pending.append(output.getNet())
    return found


def replace_master(block, inst, master):
    """swapMaster refuses a master with more pins, so the flop is rebuilt under its own name."""
    name = inst.getName()
    connections = [(iterm.getMTerm().getName(), iterm.getNet())
                   for iterm in inst.getITerms() if iterm.getNet() is not None]
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    group = inst.getGroup()
    odb.dbInst_destroy(inst)
    new = odb.dbInst_create(block, master, name)
    if new is None:
        raise ScanError(f"cannot create {name} as {master.getName()}")
    for term, net in connections:
        pin(new, term).connect(net)
    new.setOrient(orient)
    new.setLocation(*location)
    new.setPlacementStatus(status)
    if group is not None:
        group.addInst(new)
    return new


# SWAP
def swap(block):
    db = block.getDataBase()
    scan_en = port_net(block, "scan_en")
    instances = list(block.getInsts())
    names = {register_name(inst) for inst in instances}
    swapped = 0
    left_out = {"synchronizer": 0, "asynchronous set or reset": 0}
    unexpected = []
    for inst in instances:
        master = inst.getMaster().getName()
        plain = PLAIN_FLOP.match(master)
        if plain:
            if is_synchronizer(inst, names):
                left_out["synchronizer"] += 1
                continue
            twin = db.findMaster(f"SDFHx{plain.group(1)}_ASAP7_75t_{plain.group(2)}")
            if twin is None:
                raise ScanError(f"no scan twin of {master} in the database")
            new = replace_master(block, inst, twin)
            pin(new, "SE").connect(scan_en)
            swapped += 1
        elif ASYNC_FLOP.match(master):
            left_out["asynchronous set or reset"] += 1
        elif SEQUENTIAL.match(master):
            unexpected.append(f"{inst.getName()} ({master})")
    if unexpected:
        raise ScanError(f"{len(unexpected)} registers of no known kind, such as {unexpected[0]}")
    if not swapped:
        raise ScanError("no flop to swap")
    lines = [f"swapped {swapped}"]
    lines += [f"left out {count}: {reason}" for reason, count in left_out.items()]
    lines.append("scan inputs left unconnected until stitching")
    return lines


# STITCH
def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_location(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def nearest_neighbour(flops, start, cell):
    """Orders flops by taking the nearest one left each time. The search runs in square rings
    of grid cells and stops once a ring lies farther away than the best flop found."""
    points = {inst: location(inst) for inst in flops}
    grid = {}
    for inst, (x, y) in points.items():
        grid.setdefault((int(x // cell), int(y // cell)), set()).add(inst)
    order = []
    here = start
    while len(order) < len(points):
        centre_x, centre_y = int(here[0] // cell), int(here[1] // cell)
        best = None
        ring = 0
        while best is None or (ring - 1) * cell <= best[0]:
            for grid_x in range(centre_x - ring, centre_x + ring + 1):
                for grid_y in range(centre_y - ring, centre_y + ring + 1):
                    if max(abs(grid_x - centre_x), abs(grid_y - centre_y)) != ring:
                        continue
                    for inst in grid.get((grid_x, grid_y), ()):
                        gap = distance(here, points[inst])
                        if best is None or gap < best[0]:
                            best = (gap, inst)
            ring += 1
        inst = best[1]
        here = points[inst]
        grid[(int(here[0] // cell), int(here[1] // cell))].discard(inst)
        order.append(inst)
    return order


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def output_net(block, inst):
    iterm = pin(inst, "QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"scan_{register_name(inst)}_qn".replace(".", "_"))
        iterm.connect(net)
    return iterm.getNet()


def release_scan_out(block, bterm, new_net):
    """Moves the scan output from the tie cell of the RTL to new_net. The output buffer is kept
    and takes new_net, and the tie cell goes once nothing else uses it."""
    net = bterm.getNet()
    source = driver(net)
    while source is not None and kind(source.getInst()) == "buffer":
        inner = pin(source.getInst(), "A").getNet()
        tie = driver(inner) if inner is not None else None
        if tie is not None and tie.getInst().getMaster().getName().startswith("TIELO"):
            pin(source.getInst(), "A").connect(new_net)
            remove_unused_tie(tie.getInst(), inner)
            return
        net = inner
        source = tie
    if source is not None and source.getInst().getMaster().getName().startswith("TIELO"):
        bterm.disconnect()
        bterm.connect(new_net)
        remove_unused_tie(source.getInst(), net)
        return
    raise ScanError(f"{bterm.getName()} is not tied low through buffers, so it was stitched before")


def remove_unused_tie(tie, net):
    if any(not iterm.isOutputSignal() for iterm in net.getITerms()) or list(net.getBTerms()):
        return
    odb.dbInst_destroy(tie)
    odb.dbNet_destroy(net)


def stitch(block, level):
    db = block.getDataBase()
    tracer = ClockTracer(block)
    enable_nets = buffered_nets(port_net(block, "scan_en"))
    instances = list(block.getInsts())
    names = {register_name(inst) for inst in instances}
    flops = [inst for inst in instances if SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        raise ScanError("no scan flops: run swap first")
    plain = [inst for inst in instances
             if PLAIN_FLOP.match(inst.getMaster().getName()) and not is_synchronizer(inst, names)]
    if plain:
        raise ScanError(f"{len(plain)} flops were not swapped, such as {plain[0].getName()}")
    unplaced = [inst for inst in flops if not inst.isPlaced()]
    if unplaced:
        raise ScanError(f"{len(unplaced)} scan flops are not placed, such as {unplaced[0].getName()}")

    # DOMAINS
    by_domain = {}
    errors = []
    for inst in flops:
        enable = pin(inst, "SE").getNet()
        if enable is None or enable.getName() not in enable_nets:
            errors.append(f"{inst.getName()} has SE off scan_en")
        if pin(inst, "SI").getNet() is not None:
            errors.append(f"{inst.getName()} has SI connected already")
        clock = pin(inst, "CLK").getNet()
        if clock is None:
            errors.append(f"{inst.getName()} has no clock")
            continue
        try:
            domain, _ = tracer.domain(clock)
        except ScanError as error:
            errors.append(f"{inst.getName()}: {error}")
            continue
        by_domain.setdefault(domain, []).append(inst)
    if errors:
        raise ScanError(f"{len(errors)} flops cannot be chained:\n  " + "\n  ".join(errors[:20]))
    planned = [domain for chain in CHAINS[level] for domain in chain]
    stray = sorted(set(by_domain) - set(planned))
    if stray:
        raise ScanError(f"flops in domains {stray}, which no chain of {level} takes")
    for domain in planned:
        if not by_domain.get(domain):
            raise ScanError(f"no flop in domain {domain}")

    # ORDER AND CONNECT
    summary = []
    orders = []
    dbu = block.getDbUnitsPerMicron()
    for index, domains in enumerate(CHAINS[level]):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            raise ScanError(f"chain {index} has no scan_in[{index}] or scan_out[{index}] port")
        in_net = scan_in.getNet()
        if in_net is None:
            in_net = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(in_net)
        if any(True for _ in in_net.getITerms()):
            raise ScanError(f"scan_in[{index}] drives cells already")
        point = pin_location(scan_in)
        previous_net = in_net
        previous_clock = None
        wire = 0.0
        elements = []
        for segment, domain in enumerate(domains):
            # Grid cells of 5 um hold a few flops each at the planned utilization
            order = nearest_neighbour(by_domain[domain], point, 5 * dbu)
            if segment:
                # A lock-up latch on the source clock, transparent in its low phase, keeps the
                # source's last bit stable past the edge at which the next domain captures it.
                # It sits beside the source's last flop, among the sinks of the clock that it
                # hangs on: placed beside the next domain's first flop, one latch of the top's
                # closure run T9 ended 100 um from its clock leaf (95.5 ps of clock slew at TT).
                latch = odb.dbInst_create(block, db.findMaster(LOCKUP_MASTER), f"scan_lockup_{index}_{segment}")
                latch_net = odb.dbNet_create(block, f"scan_lockup_{index}_{segment}_q")
                pin(latch, "D").connect(previous_net)
                pin(latch, "CLK").connect(previous_clock)
                pin(latch, "Q").connect(latch_net)
                x, y = previous_flop.getLocation()
                latch.setLocation(x, y)
                latch.setPlacementStatus("PLACED")
                elements.append((latch, domain))
                previous_net = latch_net
            for inst in order:
                pin(inst, "SI").connect(previous_net)
                here = location(inst)
                wire += distance(point, here)
                point = here
                previous_net = output_net(block, inst)
                elements.append((inst, domain))
            previous_clock = pin(order[-1], "CLK").getNet()
            previous_flop = order[-1]
        release_scan_out(block, scan_out, previous_net)
        wire += distance(point, pin_location(scan_out))
        flop_count = sum(1 for inst, _ in elements if inst.getMaster().getName() != LOCKUP_MASTER)
        first = elements[0][0].getName()
        last = elements[-1][0].getName()
        summary.append(f"chain {index} domain {'+'.join(domains)} length {flop_count} "
                       f"first {first} last {last} wire {wire / dbu:.1f} um")
        orders += [f"{index} {position} {domain} {inst.getName()}"
                   for position, (inst, domain) in enumerate(elements)]
    return summary, orders


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[1] not in ("swap", "stitch"):
        sys.exit("usage: flow/scan.py swap|stitch LEVEL IN.odb OUT.odb [REPORT]")
    command, level, source, target = sys.argv[1:5]
    report = pathlib.Path(sys.argv[5]) if len(sys.argv) == 6 else None
    if level not in CHAINS:
        sys.exit(f"error: unknown level {level}")
    if command == "stitch" and report is None:
        sys.exit("error: stitch needs a report file")

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    try:
        if command == "swap":
            lines = swap(block)
            orders = None
        else:
            lines, orders = stitch(block, level)
    except ScanError as error:
        print(f"SCAN ERROR {level} {command}: {error}")
        sys.exit(1)

    for line in lines:
        print(line)
    if report is not None:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text("\n".join(lines) + "\n")
        if orders is not None:
            report.with_suffix(".order").write_text("\n".join(orders) + "\n")
    design.writeDb(target)


if __name__ == "__main__":
    main()
