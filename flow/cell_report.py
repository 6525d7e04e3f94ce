import json
import re
import sys

stat_path, report_path = sys.argv[1], sys.argv[2]
with open(stat_path) as stream:
    text = stream.read()
stat = json.loads(text[text.index("{"):])
design = stat["design"]
cells = design["num_cells_by_type"]
area = design.get("area", 0.0)

total = sum(cells.values())
by_vt = {"LVT": 0, "RVT": 0, "SLVT": 0}
flops = 0
macros = {}
for cell, count in cells.items():
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if match:
        by_vt[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)]] += count
        if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            flops += count
    else:
        macros[cell] = count
standard = sum(by_vt.values())

lines = [f"cells {total}", f"standard_cells {standard}", f"flops {flops}", f"area_um2 {area:.1f}"]
for vt, count in by_vt.items():
    lines.append(f"{vt.lower()}_pct {100.0 * count / max(standard, 1):.1f}")
for cell, count in sorted(macros.items()):
    lines.append(f"macro {cell} {count}")
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
