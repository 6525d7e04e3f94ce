import argparse
import math
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--port", default="build/trc_port/6_final.odb")
parser.add_argument("--top", default="build/trc_top/6_final.odb")
arguments = parser.parse_args()

# Planned utilization of the specification, Floorplan
TARGETS = {"trc_port": 58.0, "trc_top": 52.0}
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cannot_run(reason):
    print(f"FAIL cannot run: {reason}")
    sys.exit(2)


def read(path):
    try:
        with open(path, "rb"):
            pass
    except OSError:
        cannot_run(f"missing file {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        cannot_run(f"{path} holds no design")
    return block


def box_area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


# AREA BY KIND
# Taps, fill and decaps are left out of the cell area, since the definitions count the cells
# that carry the design.
def measure(path, level):
    block = read(path)
    if block.getName() != level:
        cannot_run(f"{path} holds {block.getName()}, not {level}")
    dbu = block.getDbUnitsPerMicron()
    areas = {"cells": 0.0, "physical": 0.0, "srams": 0.0, "blocks": 0.0}
    counts = dict.fromkeys(areas, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name in SRAM_MASTERS:
            kind = "srams"
        elif master.isBlock():
            if name != "trc_port":
                cannot_run(f"unknown block master {name} of {inst.getName()}")
            kind = "blocks"
        elif PHYSICAL_ONLY.match(name) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            kind = "physical"
        else:
            kind = "cells"
        areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        counts[kind] += 1
    core = block.getCoreArea()
    die = block.getDieArea()
    return {
        "areas": areas,
        "counts": counts,
        "core": ((core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu),
        "die": ((die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu),
        "core_area": box_area(core, dbu),
    }


results = {"trc_port": measure(arguments.port, "trc_port"), "trc_top": measure(arguments.top, "trc_top")}
if results["trc_port"]["counts"]["srams"] or results["trc_port"]["counts"]["blocks"]:
    cannot_run("the port holds macros, which its definition does not foresee")
if results["trc_top"]["counts"]["blocks"] != 4:
    cannot_run(f"the top holds {results['trc_top']['counts']['blocks']} port blocks, not 4")

# REPORT
# The outline at the target keeps the used area and the core's aspect ratio, and the die keeps
# its present margins around the core.
print("level     cells um2  SRAM um2  ports um2  core um2  util %  target %  core um          die um           die um2")
figures = []
for level, result in results.items():
    areas = result["areas"]
    used = areas["cells"] + areas["srams"] + areas["blocks"]
    utilization = 100.0 * used / result["core_area"]
    core_width, core_height = result["core"]
    die_width, die_height = result["die"]
    print(f"{level:9} {areas['cells']:9.1f} {areas['srams']:9.1f} {areas['blocks']:10.1f} "
          f"{result['core_area']:9.1f} {utilization:7.1f} {TARGETS[level]:9.0f}  "
          f"{core_width:.3f} x {core_height:.3f}  {die_width:.3f} x {die_height:.3f}  {die_width * die_height:9.1f}")
    target_area = used / (TARGETS[level] / 100.0)
    aspect = core_height / core_width
    width = math.sqrt(target_area / aspect)
    height = width * aspect
    print(f"  {result['counts']['cells']} cells; {result['counts']['physical']} taps, fill and decaps of "
          f"{areas['physical']:.1f} um2 left out")
    print(f"  at {TARGETS[level]:.0f}%: core {width:.3f} x {height:.3f} um, die "
          f"{width + die_width - core_width:.3f} x {height + die_height - core_height:.3f} um")
    figures.append(f"{level} {utilization:.1f}% die {die_width:.3f} x {die_height:.3f}")

# VERDICT
# The specification fixes the utilization at RTL freeze, and the outline joins the sign-off limits
# only then, so the figures are reported and set no bar.
print("PASS utilization, report only: " + ", ".join(figures))
