import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("released", help="released routed database")
parser.add_argument("netlist", help="synthesized netlist of the changed RTL")
parser.add_argument("edits", help="Tcl edit script to write")
parser.add_argument("report")
parser.add_argument("--work", required=True)
parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
parser.add_argument("--ignore", action="append", default=[], help="output ports left out of the comparison")
parser.add_argument("--lib", action="append", default=[], help="Liberty of blocks and macros")
parser.add_argument("--hold-buffer", action="append", default=[], help="INSTANCE/PIN to take a spare buffer")
ARGS = parser.parse_args()

FLOW_HOME = os.environ["FLOW_HOME"]
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
# Patterns of 8,192 random states. A net matches another only where both have at least 16 ones
# and 16 zeros, since rare functions, such as a wide address decode, can agree on every pattern
# without being equal.
WIDTH = 8192
MASK = (1 << WIDTH) - 1
RARE = 16
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REVISION = re.compile(r"^(.*u_revision\.g_bit\[\d+\]\.)u_(high|low)$")
SPARE_MASTERS = {
    "INVx1_ASAP7_75t_R": "inv", "BUFx2_ASAP7_75t_R": "buf", "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2", "AOI21x1_ASAP7_75t_R": "aoi21", "OAI21x1_ASAP7_75t_R": "oai21",
    "XOR2x2_ASAP7_75t_R": "xor2", "XNOR2x2_ASAP7_75t_R": "xnor2", "AO22x1_ASAP7_75t_R": "mux2",
}
FLOP_MASTER = "DFFASRHQNx1_ASAP7_75t_L"
# Data pins compared on registers, clock gates and latches. Clock, scan input and scan enable
# pins are left out: the released clock tree and scan chains have no counterpart in synthesis.
COMPARED_PINS = {"D", "SETN", "RESETN", "ENA"}
os.makedirs(ARGS.work, exist_ok=True)


def fail(message):
    sys.exit(f"error: {message}")


def plain(name):
    return name.replace("\\", "")


def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    word = int.from_bytes(hashlib.shake_256(seed).digest(WIDTH // 8), "little")
    return word & MASK


def popcount(word):
    return bin(word).count("1")


# LIBERTY FUNCTIONS
TOKEN = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{'
                   r'|\bfunction\s*:\s*"([^"]*)"|\b(ff|latch|statetable|clock_gating_integrated_cell)\b|[{}]')


def read_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        for match in TOKEN.finditer(text):
            if match.group(1):
                depth += 1
                cell = cells.setdefault(match.group(1), {"functions": {}, "sequential": False})
                cell_depth = depth
            elif match.group(2):
                depth += 1
                pin = match.group(3)
                pin_depth = depth
            elif match.group(4) is not None:
                if cell is not None and pin is not None:
                    cell["functions"][pin] = match.group(4)
            elif match.group(5):
                if cell is not None:
                    cell["sequential"] = True
            elif match.group(0) == "{":
                depth += 1
            else:
                if depth == pin_depth:
                    pin, pin_depth = None, None
                if depth == cell_depth:
                    cell, cell_depth = None, None
                depth -= 1
    return cells


def compile_function(text):
    parts = []
    operand = False
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|\d", text):
        if token in "*&":
            parts.append("&")
            operand = False
        elif token in "+|":
            parts.append("|")
            operand = False
        elif token == "^":
            parts.append("^")
            operand = False
        elif token == "'":
            fail(f"postfix negation in '{text}'")
        elif token in ("!", "("):
            if operand:
                parts.append("&")
            parts.append("~" if token == "!" else "(")
            operand = False
        elif token == ")":
            parts.append(")")
            operand = True
        else:
            if operand:
                parts.append("&")
            parts.append({"0": "0", "1": "MASK"}.get(token, f"v[{token!r}]"))
            operand = True
    return " ".join(parts)


kit_libs = sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_*_SS_nldm_*.lib*"))
LIBERTY = read_functions(kit_libs + ARGS.lib)
COMPILED = {}


def evaluate(master, pin, values):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = eval("lambda v, MASK: " + compile_function(LIBERTY[master]["functions"][pin]))
    return COMPILED[key](values, MASK) & MASK


def combinational(master):
    cell = LIBERTY.get(master)
    return cell is not None and not cell["sequential"] and bool(cell["functions"]) \
        and not master.startswith("TIE")


# A design for simulation: cells with input and output nets, input ports, output ports.
class Model:
    def __init__(self):
        self.cells = {}      # name -> (master, {pin: net}, {pin: net})
        self.inputs = {}     # port -> net
        self.outputs = {}    # port -> net
        self.values = {}
        self.aliases = {}   # released spare flop -> new register whose state it holds

    def simulate(self, holds):
        values = self.values
        values.clear()
        for port, net in self.inputs.items():
            values[net] = holds[port] if port in holds else random_word("port:" + port)
        drivers = {}
        pending = []
        for name, (master, inputs, outputs) in self.cells.items():
            if combinational(master):
                pending.append(name)
                for net in outputs.values():
                    drivers[net] = name
                continue
            match = REVISION.match(name)
            state = self.aliases.get(name, name)
            for pin, net in outputs.items():
                if master.startswith("TIEHI"):
                    values[net] = random_word("tie:" + name) if match else MASK
                elif master.startswith("TIELO"):
                    values[net] = random_word("tie:" + name) if match else 0
                elif pin == "QN":
                    values[net] = ~random_word("state:" + state) & MASK
                elif pin == "Q":
                    values[net] = random_word("state:" + state)
                else:
                    values[net] = random_word(f"pin:{name}/{pin}")
        done = set()
        order = []
        # Depth-first from each gate through its combinational drivers.
        for start in pending:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                for net in self.cells[name][1].values():
                    driver = drivers.get(net)
                    if driver is not None and driver not in done:
                        stack.append((driver, False))
        for name in order:
            master, inputs, outputs = self.cells[name]
            pins = {pin: values.get(net, 0) for pin, net in inputs.items()}
            for pin, net in outputs.items():
                values[net] = evaluate(master, pin, pins)
        self.drivers = drivers


def holds():
    result = {}
    for entry in ARGS.hold:
        port, value = entry.split("=")
        result[port] = MASK if value == "1" else 0
    return result


def ignored(port):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in ARGS.ignore)


# CHANGED NETLIST
# Yosys reads the netlist against the same Liberty and writes it as JSON, whose bits are numbered.
netlist_json = os.path.join(ARGS.work, "changed.json")
read_libs = " ".join(f"read_liberty -lib {path};" for path in kit_libs + ARGS.lib
                     + sorted(glob.glob(f"{LIB_DIR}/fake*.lib")))
subprocess.run(["yosys", "-q", "-p", f"{read_libs} read_verilog {ARGS.netlist}; "
                f"hierarchy -top {ARGS.level}; write_json {netlist_json}"], check=True)
with open(netlist_json) as stream:
    module = json.load(stream)["modules"][ARGS.level]

new = Model()
bit_names = {}
for name, entry in module["netnames"].items():
    for index, bit in enumerate(entry["bits"]):
        if isinstance(bit, int) and (bit not in bit_names or not entry.get("hide_name")):
            bit_names[bit] = plain(name) + (f"[{index}]" if len(entry["bits"]) > 1 else "")


def bit_key(bit):
    if bit == "0":
        return "const0"
    if bit == "1":
        return "const1"
    if isinstance(bit, str):
        return "constx"
    return bit


for port, entry in module["ports"].items():
    for index, bit in enumerate(entry["bits"]):
        name = port + (f"[{index}]" if len(entry["bits"]) > 1 else "")
        if entry["direction"] == "input":
            new.inputs[name] = bit_key(bit)
        else:
            new.outputs[name] = bit_key(bit)
for name, cell in module["cells"].items():
    inputs, outputs = {}, {}
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"].get(pin, "input")
        for index, bit in enumerate(bits):
            pin_name = pin + (f"[{index}]" if len(bits) > 1 else "")
            (outputs if direction == "output" else inputs)[pin_name] = bit_key(bit)
    new.cells[plain(name)] = (cell["type"], inputs, outputs)
print(f"changed netlist: {len(new.cells)} cells")

# RELEASED DATABASE
tech = Tech()
design = Design(tech)
design.readDb(ARGS.released)
block = design.getBlock()
if block is None or block.getName() != ARGS.level:
    fail(f"{ARGS.released} does not hold {ARGS.level}")
DBU = block.getDbUnitsPerMicron()
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
edits = []


def signal(iterm):
    return iterm.getMTerm().getSigType() not in ("POWER", "GROUND")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def loads(net):
    count = len([term for term in net.getITerms() if term.isInputSignal()])
    return count + len([term for term in net.getBTerms() if term.getIoType() == "OUTPUT"])


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        touched.add(old.getName())
    iterm.connect(net)
    touched.add(net.getName())
    edits.append(("connect", inst.getName(), pin, net.getName()))


def disconnect(inst, pin):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        touched.add(old.getName())
        edits.append(("disconnect", inst.getName(), pin))


def release(obj, kind):
    if obj.isDoNotTouch():
        obj.setDoNotTouch(False)
        edits.append((kind, obj.getName()))


touched = set()
created = []


def create_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} already exists")
    edits.append(("create", name))
    created.append(name)
    touched.add(name)
    return net


# REVISION TIE PAIRS
# A bit whose net the changed netlist puts on the other tie cell of its pair is moved there.
report = []
new_loaded = set()
for name, (master, inputs, outputs) in new.cells.items():
    for net in inputs.values():
        new_loaded.add(net)
new_loaded.update(new.outputs.values())
swaps = 0
for name, (master, inputs, outputs) in sorted(new.cells.items()):
    match = REVISION.match(name)
    if not match or not any(net in new_loaded for net in outputs.values()):
        continue
    partner_name = match.group(1) + ("u_low" if match.group(2) == "high" else "u_high")
    inst, partner = insts.get(name), insts.get(partner_name)
    if inst is None or partner is None:
        fail(f"no tie pair {name} and {partner_name} in the released database")
    pin = "H" if master.startswith("TIEHI") else "L"
    partner_pin = "L" if pin == "H" else "H"
    net = inst.findITerm(pin).getNet()
    if net is not None and loads(net):
        continue
    bit_net = partner.findITerm(partner_pin).getNet()
    if bit_net is None or not loads(bit_net):
        fail(f"neither {name} nor {partner_name} drives a load in the released database")
    held = [cell for cell in (inst, partner, bit_net) if cell.isDoNotTouch()]
    for cell in (inst, partner):
        release(cell, "release_inst")
    release(bit_net, "release_net")
    disconnect(partner, partner_pin)
    if net is not None:
        disconnect(inst, pin)
        if not net.getITerms() and not net.getBTerms():
            edits.append(("destroy", net.getName()))
            touched.discard(net.getName())
            odb.dbNet_destroy(net)
    connect(inst, pin, bit_net)
    for cell in held:
        cell.setDoNotTouch(True)
        edits.append(("keep_inst" if cell in (inst, partner) else "keep_net", cell.getName()))
    report.append(f"tie {plain(bit_net.getName())} from {partner_name} to {name}")
    swaps += 1


# Model of the released database, after the tie moves.
def released_model():
    model = Model()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" and not master.isBlock() and not master.getType().startswith("CORE"):
            continue
        inputs, outputs = {}, {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not signal(iterm):
                continue
            if iterm.isOutputSignal():
                outputs[iterm.getMTerm().getName()] = net.getName()
            elif iterm.isInputSignal():
                inputs[iterm.getMTerm().getName()] = net.getName()
        if inputs or outputs:
            model.cells[plain(inst.getName())] = (master.getName(), inputs, outputs)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        (model.inputs if bterm.getIoType() == "INPUT" else model.outputs)[plain(bterm.getName())] = net.getName()
    return model


old = released_model()
old.simulate(holds())
new.simulate(holds())
print(f"released database: {len(old.cells)} cells")

# Released nets by value, for cut points.
by_value = {}
for net, value in old.values.items():
    if RARE <= popcount(value) <= WIDTH - RARE:
        by_value.setdefault(value, []).append(net)

# COMPARISON
changed = []        # (kind, name, pin, new net)
added = []
for name, (master, inputs, outputs) in sorted(new.cells.items()):
    if combinational(master) or master.startswith("TIE"):
        continue
    if name not in old.cells:
        added.append(name)
        continue
    old_inputs = old.cells[name][1]
    for pin, net in sorted(inputs.items()):
        if LIBERTY.get(master, {}).get("sequential") and pin not in COMPARED_PINS:
            continue
        if "clk" in pin.lower():
            continue
        if new.values.get(net, 0) != old.values.get(old_inputs.get(pin), 0):
            changed.append(("pin", name, pin, net))
removed = [name for name, (master, _, _) in old.cells.items()
           if not combinational(master) and not master.startswith("TIE") and name not in new.cells
           and not SPARE.match(name) and LIBERTY.get(master, {}).get("sequential")
           and not master.startswith("ICG")]
for port, net in sorted(new.outputs.items()):
    if ignored(port):
        continue
    if new.values.get(net, 0) != old.values.get(old.outputs.get(port), 0):
        changed.append(("port", port, None, net))
for name in added:
    master = new.cells[name][0]
    if not master.startswith("DFF"):
        fail(f"new sequential cell {name} ({master}) has no spare kind")
removed = [name for name in removed if not name.startswith("scan_lockup")]
if removed:
    fail(f"registers of the released database that the changed netlist lacks: {removed[:5]}")
print(f"revision ties moved: {swaps}, changed points: {len(changed)}, new registers: {len(added)}")
for kind, name, pin, net in changed:
    report.append(f"changed {name}{'/' + pin if pin else ''}")
for name in added:
    report.append(f"new register {name}")

# CONES
# Each changed point's fan-in in the changed netlist, back to nets with an equal or inverted
# counterpart in the released database, to the new registers and to constants.
new_output_of = {}
for name, (master, inputs, outputs) in new.cells.items():
    for pin, net in outputs.items():
        new_output_of[net] = (name, pin)
new_register_nets = {}
for name in added:
    for pin, net in new.cells[name][2].items():
        new_register_nets[net] = (name, pin)

cuts = {}           # new net -> ("old", released net, inverted) | ("register", name, pin) | ("const", value)
gates = set()


def cut_for(net):
    if net in ("const0", "const1"):
        return ("const", net[-1])
    if net in new_register_nets:
        return ("register",) + new_register_nets[net]
    value = new.values.get(net, 0)
    for candidate, inverted in ((value, False), (~value & MASK, True)):
        if candidate in by_value:
            return ("old", by_value[candidate], inverted)
    return None


def trace(net):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in cuts or net in [None]:
            continue
        cut = cut_for(net)
        if cut is not None:
            cuts[net] = cut
            continue
        driver = new_output_of.get(net)
        if driver is None or not combinational(new.cells[driver[0]][0]):
            fail(f"net {bit_names.get(net, net)} of the changed netlist has no counterpart")
        if driver[0] in gates:
            continue
        gates.add(driver[0])
        stack.extend(new.cells[driver[0]][1].values())


outputs_needed = []
for kind, name, pin, net in changed:
    outputs_needed.append(net)
for name in added:
    for pin, net in new.cells[name][1].items():
        if "clk" not in pin.lower():
            outputs_needed.append(net)
for net in outputs_needed:
    trace(net)
print(f"cone: {len(gates)} gates of the changed netlist, {len(cuts)} cut points")

# MAPPING ONTO SPARE KINDS
# The cones are written as one module of assignments from the Liberty functions, and ABC maps it
# with every cell but the spare kinds taken out of the Liberty.
names = {}


def wire(net):
    if net not in names:
        names[net] = f"n{len(names)}"
    return names[net]


lines = []
input_ports, output_ports = [], []
port_cut = {}
for net, cut in cuts.items():
    if cut[0] == "const":
        lines.append(f"  assign {wire(net)} = 1'b{cut[1]};")
        continue
    port = f"c{len(input_ports)}"
    input_ports.append(port)
    port_cut[port] = cut
    inverted = cut[0] == "old" and cut[2]
    lines.append(f"  assign {wire(net)} = {'~' if inverted else ''}{port};")
for name in sorted(gates):
    master, inputs, outputs = new.cells[name]
    for pin, net in outputs.items():
        expression = compile_function(LIBERTY[master]["functions"][pin])
        expression = re.sub(r"v\['([^']+)'\]", lambda m: wire(inputs[m.group(1)]), expression)
        expression = expression.replace("MASK", "1'b1")
        lines.append(f"  assign {wire(net)} = {expression};")
output_names = {}
for net in outputs_needed:
    port = f"out{len(output_names)}"
    output_names[port] = net
    output_ports.append(port)
    lines.append(f"  assign {port} = {wire(net)};")
cone_path = os.path.join(ARGS.work, "cone.v")
with open(cone_path, "w") as stream:
    stream.write(f"module cone ({', '.join(input_ports + output_ports)});\n")
    for port in input_ports:
        stream.write(f"  input {port};\n")
    for port in output_ports:
        stream.write(f"  output {port};\n")
    internal = sorted(set(names.values()))
    for name in internal:
        stream.write(f"  wire {name};\n")
    stream.write("\n".join(lines) + "\nendmodule\n")
# ABC takes one library here: the spare kinds' groups of the kit's RVT files, with the table
# templates of all three, are written to one Liberty file in the work folder.
rvt_libs = [path for path in kit_libs if "_RVT_" in path and re.search(r"_(SIMPLE|INVBUF|AO|OA)_", path)]
header = None
templates = {}
groups = []
for path in rvt_libs:
    with gzip.open(path, "rt") as stream:
        text = stream.read()
    first = re.search(r"\n\s*cell\s*\(", text).start()
    if header is None:
        header = text[:first]
    for match in re.finditer(r"\n\s*((lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{[^}]*\})",
                             text[:first]):
        templates.setdefault(match.group(3), match.group(1))
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in SPARE_MASTERS:
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    groups.append(text[match.start():position + 1])
                    break
present = set(re.findall(r"(?:lu_table_template|power_lut_template)\s*\(\s*(\w+)", header))
spare_lib = os.path.join(ARGS.work, "spare_kinds.lib")
with open(spare_lib, "w") as stream:
    stream.write(header)
    for name, group in templates.items():
        if name not in present:
            stream.write("  " + group + "\n")
    stream.write("\n".join(groups) + "\n}\n")
if len(groups) != len(SPARE_MASTERS):
    fail(f"found {len(groups)} of the {len(SPARE_MASTERS)} spare kinds in the kit's RVT Liberty")
mapped_path = os.path.join(ARGS.work, "cone_mapped.json")
liberty_args = f"-liberty {spare_lib}"
dont_use = ""
script = os.path.join(ARGS.work, "cone.ys")
with open(script, "w") as stream:
    stream.write(f"read_verilog {cone_path}\nsynth -flatten -top cone -noabc\n"
                 f"abc {liberty_args} {dont_use}\nopt_clean -purge\nstat\n"
                 f"write_verilog -noattr {os.path.join(ARGS.work, 'cone_mapped.v')}\n"
                 f"write_json {mapped_path}\n")
result = subprocess.run(["yosys", "-q", "-l", os.path.join(ARGS.work, "cone.log"), "-s", script])
if result.returncode:
    fail(f"mapping the cone failed, see {ARGS.work}/cone.log")
with open(mapped_path) as stream:
    mapped = json.load(stream)["modules"]["cone"]
port_bits = {name: entry["bits"][0] for name, entry in mapped["ports"].items()}
mapped_cells = {}
for name, cell in mapped["cells"].items():
    if cell["type"] not in SPARE_MASTERS:
        fail(f"the cone mapped to {cell['type']}, which is no spare kind")
    mapped_cells[name] = cell
print(f"mapped cone: {len(mapped_cells)} spare gates, {len(added)} spare flops")

# SPARES AND PLACES
free = {}
clusters = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if not match:
        continue
    cluster, kind = match.groups()
    clusters.setdefault(cluster, []).append(inst)
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if output and output[0].getNet() is None and kind not in ("tiehi", "tielo"):
        free.setdefault(inst.getMaster().getName(), []).append(inst)


def released_place(net_name):
    net = block.findNet(net_name)
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    fail(f"released net {net_name} has no driver")


# Graph of the mapped cone: nodes are mapped gates and new registers, anchors the released drivers
# of the cut points and the released loads of the changed points.
neighbours = {}
anchor_of_bit = {}
bit_users = {}
for name, cell in mapped_cells.items():
    for pin, bits in cell["connections"].items():
        bit_users.setdefault(bits[0], []).append(("gate", name))
chosen_cut = {}
for port in input_ports:
    cut = port_cut[port]
    if cut[0] == "old":
        chosen_cut[port] = cut[1]
    else:
        bit_users.setdefault(port_bits[port], []).append(("flop", cut[1]))
changed_loads = {}
for (kind, name, pin, net), port in zip(changed, output_ports):
    if kind == "pin":
        inst = insts[name]
        changed_loads[port] = [(inst, pin)]
        bit_users.setdefault(port_bits[port], []).append(("anchor", centre(inst)))
    else:
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"no port {name} in the released database")
        box = bterm.getBBox()
        changed_loads[port] = [(bterm, None)]
        bit_users.setdefault(port_bits[port], []).append(("anchor", ((box.xMin() + box.xMax()) / 2,
                                                                      (box.yMin() + box.yMax()) / 2)))
flop_ports = {}
for port in output_ports[len(changed):]:
    net = output_names[port]
    owner = next(name for name in added if net in new.cells[name][1].values())
    pin = next(pin for pin, value in new.cells[owner][1].items() if value == net)
    flop_ports[port] = (owner, pin)
    bit_users.setdefault(port_bits[port], []).append(("flop", owner))
# Cut points with several released nets take the one nearest to the loads of the cone.
load_points = [user[1] for users in bit_users.values() for user in users if user[0] == "anchor"]
load_centre = (sum(p[0] for p in load_points) / max(1, len(load_points)),
               sum(p[1] for p in load_points) / max(1, len(load_points)))
for port, candidates in chosen_cut.items():
    best = min(candidates, key=lambda n: abs(released_place(n)[0] - load_centre[0])
               + abs(released_place(n)[1] - load_centre[1]))
    chosen_cut[port] = best
    bit_users.setdefault(port_bits[port], []).append(("anchor", released_place(best)))

nodes = [("gate", name) for name in mapped_cells] + [("flop", name) for name in added]
for users in bit_users.values():
    for user in users:
        if user[0] == "anchor":
            continue
        neighbours.setdefault(user, [])
        neighbours[user].extend(other for other in users if other != user)
assigned = {}
place = {}
while len(assigned) < len(nodes):
    def known(node):
        return [other[1] if other[0] == "anchor" else place[other]
                for other in neighbours.get(node, []) if other[0] == "anchor" or other in place]
    node = max((node for node in nodes if node not in assigned), key=lambda node: len(known(node)))
    points = known(node) or [load_centre]
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    master = FLOP_MASTER if node[0] == "flop" else mapped_cells[node[1]]["type"]
    pool = free.get(master, [])
    if not pool:
        fail(f"no free spare {master} left")
    spare = min(pool, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
    pool.remove(spare)
    assigned[node] = spare
    place[node] = centre(spare)

# EDITS
# Every pin of a spare that the cone takes leaves its cluster's tie net, and the cells and nets that
# the edit changes lose dont_touch.
bit_net = {}
for port in input_ports:
    if port_cut[port][0] == "old":
        bit_net[port_bits[port]] = block.findNet(chosen_cut[port])
clusters_touched = set()
for node, spare in assigned.items():
    release(spare, "release_inst")
    clusters_touched.add(SPARE.match(spare.getName()).group(1))
for cluster in sorted(clusters_touched):
    for level in ("high", "low"):
        net = block.findNet(f"spare_{cluster}_tie_{level}")
        if net is not None:
            release(net, "release_net")
flop_nets = {}
for name in added:
    spare = assigned[("flop", name)]
    for pin, net in new.cells[name][2].items():
        eco_net = create_net("eco_" + re.sub(r"\W+", "_", plain(name)).strip("_") + f"_{pin}")
        connect(spare, pin, eco_net)
        flop_nets[net] = eco_net
for port in input_ports:
    cut = port_cut[port]
    if cut[0] == "register":
        register_net = next(net for net, value in new_register_nets.items() if value == (cut[1], cut[2]))
        bit_net[port_bits[port]] = flop_nets[register_net]
count = 0


def net_of_bit(bit):
    global count
    if bit in ("0", "1"):
        fail("a constant inside the mapped cone")
    if bit not in bit_net:
        count += 1
        bit_net[bit] = create_net(f"eco_{ARGS.level}_net_{count}")
    return bit_net[bit]


for name, cell in sorted(mapped_cells.items()):
    spare = assigned[("gate", name)]
    for pin, bits in cell["connections"].items():
        connect(spare, pin, net_of_bit(bits[0]))
for port in output_ports:
    bit = port_bits[port]
    if bit in ("0", "1"):
        fail(f"cone output {port} is a constant")
    net = net_of_bit(bit)
    if port in changed_loads:
        for target, pin in changed_loads[port]:
            if pin is None:
                fail("a changed output port needs a new driver, which this script does not make")
            connect(target, pin, net)
    else:
        owner, pin = flop_ports[port]
        connect(assigned[("flop", owner)], pin, net)

# HOLD BUFFERS
# A spare buffer ahead of each pin named, where sign-off of an earlier trial found the new path
# short of hold.
for entry in ARGS.hold_buffer:
    name, pin = entry.rsplit("/", 1)
    if name not in insts:
        fail(f"no instance {name} for a hold buffer")
    inst = insts[name]
    net = inst.findITerm(pin).getNet()
    pool = free.get("BUFx2_ASAP7_75t_R", [])
    if net is None or not pool:
        fail(f"no net or no free spare buffer for {entry}")
    x, y = centre(inst)
    spare = min(pool, key=lambda cell: abs(centre(cell)[0] - x) + abs(centre(cell)[1] - y))
    pool.remove(spare)
    release(spare, "release_inst")
    cluster = SPARE.match(spare.getName()).group(1)
    clusters_touched.add(cluster)
    for level in ("high", "low"):
        tie = block.findNet(f"spare_{cluster}_tie_{level}")
        if tie is not None:
            release(tie, "release_net")
    count += 1
    delayed = create_net(f"eco_{ARGS.level}_hold_{count}")
    connect(spare, "A", net)
    connect(spare, "Y", delayed)
    connect(inst, pin, delayed)
    spare_x, spare_y = centre(spare)
    report.append(f"spare {spare.getName()} {spare.getMaster().getName()} at {spare_x / DBU:.3f} "
                  f"{spare_y / DBU:.3f} for a hold buffer ahead of {entry}")

# CLOCKS OF NEW REGISTERS
# A new register takes the leaf clock net of the nearest released register on its clock.
for name in added:
    master, inputs, outputs = new.cells[name]
    spare = assigned[("flop", name)]
    for pin, net in inputs.items():
        if "clk" not in pin.lower():
            continue
        siblings = [other for other, (_, other_inputs, _) in new.cells.items()
                    if other != name and other_inputs.get(pin) == net and other in insts]
        if not siblings:
            fail(f"no released register shares the clock of {name}")
        x, y = centre(spare)
        nearest = min(siblings, key=lambda other: abs(centre(insts[other])[0] - x) + abs(centre(insts[other])[1] - y))
        clock = insts[nearest].findITerm(pin).getNet()
        connect(spare, pin, clock)
        report.append(f"clock of {name}: {clock.getName()}, as {nearest}")

# DEAD GATES
# Gates whose outputs the edit left without loads are disconnected and their inputs tied low at
# the nearest spare cluster, so that no input floats.
tie_lows = {cluster: block.findNet(f"spare_{cluster}_tie_low") for cluster in clusters}
dead = []
changed_nets = sorted(touched)
queue = [block.findNet(name) for name in changed_nets]
while queue:
    net = queue.pop()
    if net is None or loads(net) or net.isSpecial():
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        continue
    inst = drivers[0].getInst()
    if SPARE.match(inst.getName()) or not combinational(inst.getMaster().getName()) \
            or inst.isDoNotTouch():
        continue
    if any(iterm.getNet() is not None and loads(iterm.getNet()) for iterm in inst.getITerms()
           if iterm.isOutputSignal()):
        continue
    x, y = centre(inst)
    nearest = min(clusters, key=lambda c: abs(centre(clusters[c][0])[0] - x) + abs(centre(clusters[c][0])[1] - y))
    tie = tie_lows[nearest]
    release(tie, "release_net")
    for iterm in inst.getITerms():
        if not signal(iterm) or iterm.getNet() is None:
            continue
        source = iterm.getNet()
        disconnect(inst, iterm.getMTerm().getName())
        if iterm.isInputSignal():
            connect(inst, iterm.getMTerm().getName(), tie)
            queue.append(source)
    dead.append(inst.getName())
    if not net.getITerms() and not net.getBTerms():
        touched.discard(net.getName())
        edits.append(("destroy", net.getName()))
        odb.dbNet_destroy(net)
for cluster in sorted(set(clusters_touched) | {c for c in clusters}):
    for level in ("high", "low"):
        net = block.findNet(f"spare_{cluster}_tie_{level}")
        if net is not None and not net.isDoNotTouch() and net.getName() in touched:
            net.setDoNotTouch(True)
            edits.append(("keep_net", net.getName()))

# SELF-CHECK
# The edited database must now give every compared point the changed netlist's value.
old = released_model()
for name in added:
    old.aliases[plain(assigned[("flop", name)].getName())] = name
old.simulate(holds())
misses = []
checks = [(insts[name], pin, net) for kind, name, pin, net in changed if kind == "pin"]
for name in added:
    checks.extend((assigned[("flop", name)], pin, net) for pin, net in new.cells[name][1].items()
                  if "clk" not in pin.lower())
for inst, pin, net in checks:
    old_net = inst.findITerm(pin).getNet()
    if old_net is None or old.values.get(old_net.getName(), 0) != new.values.get(net, 0):
        misses.append(f"{inst.getName()}/{pin}")
if misses:
    fail(f"after the edit {len(misses)} points still differ: {misses[:5]}")

# EDIT SCRIPT AND REPORT
with open(ARGS.edits, "w") as stream:
    stream.write("set block [ord::get_db_block]\n")
    for edit in edits:
        kind, args = edit[0], edit[1:]
        stream.write(f"eco_{kind} " + " ".join("{" + arg + "}" for arg in args) + "\n")
    stream.write("set eco_touched_nets {\n")
    for name in sorted(touched):
        stream.write(f"  {{{name}}}\n")
    stream.write("}\n")
for node, spare in sorted(assigned.items(), key=lambda item: item[1].getName()):
    x, y = centre(spare)
    what = node[1] if node[0] == "flop" else mapped_cells[node[1]]["type"]
    report.append(f"spare {spare.getName()} {spare.getMaster().getName()} at {x / DBU:.3f} {y / DBU:.3f} "
                  f"for {what}")
for name in dead:
    report.append(f"dead {name}")
report.append(f"summary {ARGS.level} ties_moved {swaps} changed_points {len(changed)} new_registers {len(added)} "
              f"cone_gates {len(gates)} spare_gates {len(mapped_cells)} spare_flops {len(added)} "
              f"dead_gates {len(dead)} nets_touched {len(touched)} nets_created {len(created)}")
with open(ARGS.report, "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))
