import re
import sys
from collections import Counter, defaultdict

from openroad import Design, Tech

# Usage: route_cells.py DATABASE DRC_REPORT REPORT. Sorts the detailed router's violations by what lies
# under them: an SRAM's edge, the kind of cell whose outline they touch, or nothing. The share of each
# kind is set against its share of the placed cells, so that a kind that draws more than its share of
# violations stands out.
database, drc_report, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
GRID = 2.0 * dbu
SRAM_MARGIN = 1.0 * dbu

def kind_of(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if name.startswith(("hold", "route_hold")):
        return "hold chain buffer"
    if name.startswith(("clock_", "clkbuf", "clkload", "cts")):
        return "clock buffer"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer or inverter"
    return "logic"

# CELL INDEX
grid = defaultdict(list)
srams = []
placed = Counter()
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        srams.append(box)
        continue
    kind = kind_of(inst)
    if kind is None:
        continue
    placed[kind] += 1
    for gx in range(int(box.xMin() // GRID), int(box.xMax() // GRID) + 1):
        for gy in range(int(box.yMin() // GRID), int(box.yMax() // GRID) + 1):
            grid[(gx, gy)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind))

# VIOLATIONS
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
touched = Counter()
by_type = defaultdict(Counter)
total = 0
unread = 0
violation = None
with open(drc_report) as report:
    for line in report:
        if line.startswith("violation type:"):
            violation = line.split(":", 1)[1].strip()
            continue
        if "bbox" not in line:
            continue
        match = pattern.search(line)
        if not match:
            unread += 1
            continue
        total += 1
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in match.groups()[:4])
        near_sram = any(box.xMin() - SRAM_MARGIN <= x2 and x1 <= box.xMax() + SRAM_MARGIN
                        and box.yMin() - SRAM_MARGIN <= y2 and y1 <= box.yMax() + SRAM_MARGIN for box in srams)
        kinds = set()
        for gx in range(int(x1 // GRID), int(x2 // GRID) + 1):
            for gy in range(int(y1 // GRID), int(y2 // GRID) + 1):
                for cx1, cy1, cx2, cy2, kind in grid.get((gx, gy), ()):
                    if cx1 <= x2 and x1 <= cx2 and cy1 <= y2 and y1 <= cy2:
                        kinds.add(kind)
        labels = (["SRAM edge (1 um)"] if near_sram else []) + sorted(kinds) or ["no cell"]
        if not kinds and not near_sram:
            labels = ["no cell"]
        for label in labels:
            touched[label] += 1
            by_type[label][f"{violation} {match.group(5)}"] += 1
if unread:
    sys.exit(f"{unread} violation boxes could not be read from {drc_report}")
if not total:
    sys.exit(f"no violations read from {drc_report}")

# REPORT
cells = sum(placed.values())
with open(report_file, "w") as out:
    out.write(f"database {database}\nreport {drc_report}\nviolations {total}\n\n")
    out.write("touches                 violations  share_pct  cell_share_pct  main kinds\n")
    for label, count in touched.most_common():
        cell_share = 100.0 * placed[label] / cells if label in placed else 0.0
        top = ", ".join(f"{name} {number}" for name, number in by_type[label].most_common(3))
        out.write(f"{label:22s} {count:11d} {100.0 * count / total:10.1f} {cell_share:15.1f}  {top}\n")
print(open(report_file).read())
