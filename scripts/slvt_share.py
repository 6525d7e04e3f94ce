import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--port", default="build/trc_port/6_final.odb")
parser.add_argument("--top", default="build/trc_top/6_final.odb")
arguments = parser.parse_args()

# SLVT limit of the specification, Targets
LIMIT_PCT = 35.0
PORT_COPIES = 4
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def cannot_run(reason):
    print(f"FAIL cannot run: {reason}")
    sys.exit(2)


def read(path, level):
    try:
        with open(path, "rb"):
            pass
    except OSError:
        cannot_run(f"missing file {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != level:
        cannot_run(f"{path} does not hold {level}")
    return block


# CELLS BY FLAVOUR
# Taps, fill and decaps are counted apart, since they carry no logic. A standard cell whose
# master names no known flavour stops the count.
def count(path, level):
    counts = {"L": 0, "R": 0, "SL": 0, "physical": 0, "macros": 0}
    for inst in read(path, level).getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name in SRAM_MASTERS:
            counts["macros"] += 1
        elif PHYSICAL_ONLY.match(name) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            counts["physical"] += 1
        else:
            match = FLAVOUR.search(name)
            if not match:
                cannot_run(f"{level} cell {inst.getName()} of {name} has no known flavour")
            counts[match.group(1)] += 1
    return counts


levels = {"trc_port": count(arguments.port, "trc_port"), "trc_top": count(arguments.top, "trc_top")}
whole = {key: levels["trc_top"][key] + PORT_COPIES * levels["trc_port"][key] for key in levels["trc_top"]}
whole["macros"] -= PORT_COPIES

# REPORT
print("level            cells      LVT      RVT     SLVT   SLVT %   taps, fill, decaps")
shares = {}
for name, counts in (("trc_port", levels["trc_port"]), ("trc_top", levels["trc_top"]),
                     ("whole design", whole)):
    cells = counts["L"] + counts["R"] + counts["SL"]
    if not cells:
        cannot_run(f"{name} has no standard cells")
    shares[name] = 100.0 * counts["SL"] / cells
    print(f"{name:14} {cells:7d} {counts['L']:8d} {counts['R']:8d} {counts['SL']:8d} {shares[name]:8.1f} "
          f"{counts['physical']:10d}")
print(f"the whole design counts the port {PORT_COPIES} times")

# VERDICT
# The limit applies to the cells of the whole design. A level above it is named but does not
# fail by itself.
for name in ("trc_port", "trc_top"):
    if shares[name] > LIMIT_PCT:
        print(f"note: {name} alone is at {shares[name]:.1f}%")
verdict = "PASS" if shares["whole design"] <= LIMIT_PCT else "FAIL"
print(f"{verdict} SLVT share {shares['whole design']:.1f}% of cells, limit {LIMIT_PCT:.0f}% "
      f"(trc_port {shares['trc_port']:.1f}%, trc_top {shares['trc_top']:.1f}%)")
sys.exit(0 if verdict == "PASS" else 1)
