import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/trc_top/6_final.odb")
parser.add_argument("--layer", default="M9")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--first", type=float, default=25.0)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
arguments = parser.parse_args()


def cannot_run(reason):
    print(f"FAIL cannot run: {reason}", file=sys.stderr)
    sys.exit(2)


# DATABASE
try:
    with open(arguments.odb, "rb"):
        pass
except OSError:
    cannot_run(f"missing file {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    cannot_run(f"{arguments.odb} holds no design")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu


# STRAPS
def straps(net_name):
    net = block.findNet(net_name)
    if net is None:
        cannot_run(f"no net {net_name}")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != arguments.layer:
                continue
            if box.getDY() <= box.getDX():
                cannot_run(f"{net_name} has a horizontal {arguments.layer} shape at {box.xMin() / dbu} um")
            found.append(((box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax()))
    if not found:
        cannot_run(f"{net_name} has no {arguments.layer} straps")
    return found


# BUMP LATTICE
# Each net's lattice is shifted by half a pitch in x from the one before it, so the
# rails alternate along every bump row.
def lattice(index):
    first_x = arguments.first + index * arguments.pitch / 2
    columns = []
    x = first_x
    while x < die_width:
        columns.append(x)
        x += arguments.pitch
    rows = []
    y = arguments.first
    while y < die_height:
        rows.append(y)
        y += arguments.pitch
    return [(x, y) for y in rows for x in columns]


# FEED POINTS
lines = []
for index, net_name in enumerate(arguments.nets):
    net_straps = straps(net_name)
    points = []
    for x, y in lattice(index):
        x_dbu, y_dbu = round(x * dbu), round(y * dbu)
        centre, bottom, top = min(
            net_straps, key=lambda strap: (abs(strap[0] - x_dbu), max(strap[1] - y_dbu, y_dbu - strap[2], 0))
        )
        y_dbu = min(max(y_dbu, bottom), top)
        point = (centre, y_dbu)
        if point not in points:
            points.append(point)
    text = ", ".join(f'["{arguments.layer}", {x / dbu:.3f}, {y / dbu:.3f}]' for x, y in points)
    lines.append(f"sources.{net_name} = [{text}]")
print("\n".join(lines))
