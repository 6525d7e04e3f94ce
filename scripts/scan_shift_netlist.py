import collections
import os
import pathlib
import re
import sys

from openroad import Design, Tech

LEVEL = os.environ["LEVEL"]
DATABASE = os.environ["DATABASE"]
CHAIN_REPORT = pathlib.Path(os.environ["CHAIN_REPORT"])
OUT = pathlib.Path(os.environ["OUT"])
CASE = os.environ.get("CASE", "")

tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


if block.getName() != LEVEL:
    fail(f"{DATABASE} holds {block.getName()}, not {LEVEL}")


def loads_through_buffers(net):
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            output = iterm.getInst().findITerm("Y").getNet()
            loads += loads_through_buffers(output) if output is not None else []
        else:
            loads.append(iterm)
    return loads


def chain_members(index):
    """Follows chain index from its scan_in port along the SI pins, as stitched."""
    members = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    limit = len(list(block.getInsts()))
    while net is not None and len(members) <= limit:
        steps = [iterm for iterm in loads_through_buffers(net)
                 if (iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF"))
                 or (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("DLL"))]
        if not steps:
            break
        inst = steps[0].getInst()
        members.append(inst)
        out = inst.findITerm("QN") or inst.findITerm("Q")
        net = out.getNet()
    return members


# BROKEN CHAIN CASE
# A case line "bypass CHAIN POSITION" takes the flop at that position out of the chain by
# giving its successor the flop's own scan input.
if CASE:
    for line in pathlib.Path(CASE).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "bypass" or len(words) != 3:
            fail(f"{CASE}: cannot read '{line}'")
        chain, position = int(words[1]), int(words[2])
        members = chain_members(chain)
        if position + 1 >= len(members):
            fail(f"{CASE}: chain {chain} has only {len(members)} elements")
        skipped, successor = members[position], members[position + 1]
        successor.findITerm("SI").connect(skipped.findITerm("SI").getNet())
        print(f"case: chain {chain} bypasses {skipped.getName()}")

# NETLIST
OUT.mkdir(parents=True, exist_ok=True)
# Fillers, decaps and taps have no signal pins and are left out of the netlist.
physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                   if not inst.getMaster().isBlock()
                   and all(term.getSigType() in ("POWER", "GROUND") for term in inst.getMaster().getMTerms())})
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {OUT / 'netlist.v'}")

# STUBS
# SRAMs and hardened blocks are black boxes here. Their outputs are held at 0, except that a
# block passes each scan input straight to its scan output, so that the top's chains through it
# are checked for their wiring.
stubs = []
masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
for name, master in sorted(masters.items()):
    terms = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    if master.isBlock():
        buses = collections.OrderedDict()
        for term in terms:
            match = re.match(r"^(.*)\[(\d+)\]$", term.getName())
            base, bit = (match.group(1), int(match.group(2))) if match else (term.getName(), None)
            entry = buses.setdefault(base, [term.getIoType(), -1])
            if bit is not None:
                entry[1] = max(entry[1], bit)
        lines = [f"module {name} ("]
        lines.append(",\n".join(f"  {'output' if io == 'OUTPUT' else 'input'} "
                                f"{f'[{top}:0] ' if top >= 0 else ''}{base}"
                                for base, (io, top) in buses.items()))
        lines.append(");")
        for base, (io, top) in buses.items():
            if io != "OUTPUT":
                continue
            if base == "scan_out" and "scan_in" in buses:
                lines.append("  assign scan_out = scan_in;")
            else:
                lines.append(f"  assign {base} = '0;")
        lines.append("endmodule\n")
        stubs.append("\n".join(lines))
(OUT / "stubs.v").write_text("\n".join(stubs))

# CHAIN LENGTHS
# Own chains come from the stitch report. A chain whose scan_in port feeds a block runs through
# that block's stub with no flop.
lengths = {}
for line in CHAIN_REPORT.read_text().splitlines():
    match = re.match(r"^chain (\d+) domain (\S+) length (\d+) ", line)
    if not match:
        fail(f"{CHAIN_REPORT}: cannot read '{line}'")
    lengths[int(match.group(1))] = (int(match.group(3)), match.group(2))
ports = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.match(r"^(.*)\[(\d+)\]$", bterm.getName())
    base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
    ports.append((base, bit, bterm.getIoType()))
widths = {}
directions = {}
for base, bit, io in ports:
    widths[base] = max(widths.get(base, -1), bit if bit is not None else -1)
    directions[base] = io
if "scan_in" not in widths or "scan_out" not in widths:
    fail("the level has no scan_in or scan_out port")
chains = widths["scan_in"] + 1
for index in range(chains):
    if index in lengths:
        continue
    blocks = [iterm for iterm in loads_through_buffers(block.findBTerm(f"scan_in[{index}]").getNet())
              if iterm.getInst().getMaster().isBlock()]
    if len(blocks) != 1:
        fail(f"chain {index} is neither in the stitch report nor wired to a block")
    lengths[index] = (0, f"through {blocks[0].getInst().getName()}/{blocks[0].getMTerm().getName()}")

# TESTBENCH
# Functional clocks and other inputs are held at 0 and resets released. Every chain is checked
# over at least 256 bits once the longest chain has filled.
cycles = max(length for length, _ in lengths.values()) + 256
held = {"test_mode": "1'b1", "scan_en": "1'b1"}
declarations = []
connections = []
for base in widths:
    vector = f"[{widths[base]}:0] " if widths[base] >= 0 else ""
    if directions[base] == "OUTPUT":
        declarations.append(f"  wire {vector}{base};")
    else:
        value = held.get(base, "'1" if base.startswith("rst_") else "'0")
        declarations.append(f"  logic {vector}{base} = {value};")
    connections.append(f"    .{base}({base})")
module = block.getName()
setup = "\n".join(f"    length[{index}] = {lengths[index][0]};\n"
                  f"    label[{index}] = \"{lengths[index][1]}\";" for index in range(chains))
testbench = f"""`timescale 1ns/1ps
module scan_shift_tb;

{chr(10).join(declarations)}

  {module} dut (
{(',' + chr(10)).join(connections)}
  );

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  int length [CHAINS];
  string label [CHAINS];
  logic [CYCLES-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];
  logic expected;
  int seed;
  int failed;
  string verdict;
  string parity;

  initial begin
{setup}
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // scan_out is sampled just before each rising edge of scan_clk, so bit k of a chain of
    // length n shows there before edge k + n, inverted when n is odd.
    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = errors[chain] || !checked[chain] ? "FAIL" : "PASS";
      parity = length[chain][0] ? "inverted" : "not inverted";
      $write("chain %0d %s length %0d %s: %0d bits checked, %0d wrong", chain, label[chain],
             length[chain], parity, checked[chain], errors[chain]);
      if (first_error[chain] >= 0) $write(" from cycle %0d", first_error[chain]);
      $display(" %s", verdict);
      if (verdict == "FAIL") failed++;
    end
    if (failed) $display("SCAN SHIFT FAIL {module}: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS {module}: %0d chains", CHAINS);
    $finish;
  end

endmodule
"""
(OUT / "scan_shift_tb.sv").write_text(testbench)
print(f"netlist, stubs and testbench of {module} in {OUT}, {chains} chains, {cycles} cycles")
