import re
import sys

import numpy
from openroad import Design, Tech

# The specification, ECO provisions: kinds and masters, and the distance limit (um, Manhattan).
KINDS = {
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "xnor2": "XNOR2x2_ASAP7_75t_R",
    "mux2": "AO22x1_ASAP7_75t_R",
    "icg": "ICGx1_ASAP7_75t_R",
    "flop": "DFFASRHQNx1_ASAP7_75t_L",
}
DISTANCE_LIMIT_UM = 60.0
TILE_ROWS = 20
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REVISION = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")


def report(level, path):
    """Returns the failures of one level, after printing its table."""
    failures = []
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None or block.getName() != level:
        return [f"{path} does not hold {level}"]
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = block.getRows()
    if not rows:
        return [f"{level} has no rows"]
    row_height = rows[0].getSite().getHeight()
    site = rows[0].getSite().getWidth()
    tile = TILE_ROWS * row_height

    spares = {kind: [] for kind in KINDS}
    others = set()
    tiles = set()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        match = SPARE.match(inst.getName())
        if match:
            kind = match.group(2)
            if kind not in KINDS:
                failures.append(f"{inst.getName()} is of no kind of the specification")
                continue
            if master.getName() != KINDS[kind]:
                failures.append(f"{inst.getName()} is {master.getName()}, not {KINDS[kind]}")
            spares[kind].append(inst)
            continue
        if master.isBlock() or PHYSICAL.match(master.getName()) or not master.getType().startswith("CORE"):
            continue
        cells += 1
        box = inst.getBBox()
        tiles.add((((box.xMin() + box.xMax()) // 2 - core.xMin()) // tile,
                   ((box.yMin() + box.yMax()) // 2 - core.yMin()) // tile))
    clusters = {int(SPARE.match(inst.getName()).group(1)) for found in spares.values() for inst in found}

    # Points of the logic area: every tile's corners and a grid 10 sites by 2 rows inside it.
    samples = []
    area = 0
    for tx, ty in sorted(tiles):
        x0, y0 = core.xMin() + tx * tile, core.yMin() + ty * tile
        x1, y1 = min(x0 + tile, core.xMax()), min(y0 + tile, core.yMax())
        area += (x1 - x0) * (y1 - y0)
        xs = numpy.append(numpy.arange(x0, x1, 10 * site), x1)
        ys = numpy.append(numpy.arange(y0, y1, 2 * row_height), y1)
        grid_x, grid_y = numpy.meshgrid(xs, ys)
        samples.append(numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1))
    samples = numpy.unique(numpy.concatenate(samples), axis=0).astype(float) if samples else None

    print(f"{level}: {path}")
    print(f"  standard cells {cells}, spares {sum(len(found) for found in spares.values())} in "
          f"{len(clusters)} clusters, logic area {area / dbu / dbu:.1f} um2 in {len(tiles)} tiles of "
          f"{tile / dbu:.2f} um")
    print(f"  {'kind':6} {'master':26} {'count':>5} {'fixed':>5} {'area um2':>8} {'max distance um':>16}")
    total_area = 0.0
    for kind, master_name in KINDS.items():
        found = spares[kind]
        fixed = 0
        kind_area = 0.0
        for inst in found:
            box = inst.getBBox()
            kind_area += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
            if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
                fixed += 1
            else:
                failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
            on_row = any(row.getBBox().yMin() == box.yMin() and row.getBBox().xMin() <= box.xMin()
                         and (box.xMin() - row.getBBox().xMin()) % site == 0
                         and box.xMax() <= row.getBBox().xMax() for row in rows)
            if not on_row:
                failures.append(f"{inst.getName()} stands off the rows' sites")
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND") \
                        and iterm.getNet() is None:
                    failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is open")
        total_area += kind_area
        if not found:
            distance = "-"
            failures.append(f"no spare {kind} ({master_name})")
        elif samples is None:
            distance = "-"
        else:
            spots = numpy.array([[(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2,
                                  (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2] for inst in found])
            worst = 0.0
            for start in range(0, len(samples), 20000):
                part = samples[start:start + 20000]
                worst = max(worst, float(numpy.abs(part[:, None, :] - spots[None, :, :]).sum(axis=2)
                                         .min(axis=1).max()))
            distance = f"{worst / dbu:.1f}"
            if worst / dbu > DISTANCE_LIMIT_UM:
                failures.append(f"{kind} is {worst / dbu:.1f} um from a point of the logic area "
                                f"(limit {DISTANCE_LIMIT_UM:.0f})")
        if found and len(found) < len(clusters):
            failures.append(f"{kind}: {len(found)} spares in {len(clusters)} clusters")
        print(f"  {kind:6} {master_name:26} {len(found):5} {fixed:5} {kind_area:8.1f} {distance:>16}")
    if samples is None:
        failures.append(f"{level} has no standard cells, so no logic area")
    # The revision tie pairs of the ID register (top), fixed side by side by the spare step.
    pairs = {}
    for inst in block.getInsts():
        match = REVISION.match(inst.getName().replace("\\", ""))
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    if pairs:
        held = sum(1 for pair in pairs.values() for inst in pair.values()
                   if inst.getPlacementStatus() in ("FIRM", "LOCKED") and inst.isDoNotTouch())
        apart = 0.0
        for pair in pairs.values():
            if len(pair) == 2:
                high, low = pair["high"].getBBox(), pair["low"].getBBox()
                apart = max(apart, (abs(high.xMin() - low.xMin()) + abs(high.yMin() - low.yMin())) / dbu)
        print(f"  revision tie pairs {len(pairs)}, {held} cells fixed and dont_touch, "
              f"largest distance within a pair {apart:.2f} um")
    share = 100.0 * sum(len(found) for found in spares.values()) / max(cells, 1)
    print(f"  spare area {total_area:.1f} um2, {share:.2f}% of the standard cells, "
          f"distance limit {DISTANCE_LIMIT_UM:.0f} um")
    return [f"{level}: {failure}" for failure in failures]


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        print("FAIL spares: usage: spare_report.py LEVEL=DATABASE ...")
        return 1
    failures = []
    for argument in arguments:
        level, path = argument.split("=", 1)
        failures.extend(report(level, path))
    for failure in failures[:40]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL spares: {len(failures)} findings")
        return 1
    print("PASS spares: every kind within " + f"{DISTANCE_LIMIT_UM:.0f} um of the logic area at "
          + ", ".join(argument.split("=", 1)[0] for argument in arguments))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
