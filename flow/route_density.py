import re
import sys
from collections import Counter, defaultdict

from openroad import Design, Tech

# Usage: route_density.py DATABASE DRC_REPORT REPORT. Counts the detailed router's violations in 10 um
# bins beside the standard-cell area in each bin, so that the violations can be set against the local
# cell density and the unit placed there.
database, drc_report, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
BIN = 10.0

def bin_of(x, y):
    return (int((x - die.xMin()) / dbu // BIN), int((y - die.yMin()) / dbu // BIN))

# CELL AREA BY BIN
# Each cell counts in the bin of its centre. Fillers and taps are left out, and a bin that an SRAM
# covers in part keeps only the rows outside it.
cell_area = defaultdict(float)
blocked = defaultdict(float)
units = defaultdict(Counter)
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        for bx in range(int((box.xMin() - die.xMin()) / dbu // BIN), int((box.xMax() - die.xMin()) / dbu // BIN) + 1):
            for by in range(int((box.yMin() - die.yMin()) / dbu // BIN), int((box.yMax() - die.yMin()) / dbu // BIN) + 1):
                x1 = max(box.xMin(), die.xMin() + bx * BIN * dbu)
                x2 = min(box.xMax(), die.xMin() + (bx + 1) * BIN * dbu)
                y1 = max(box.yMin(), die.yMin() + by * BIN * dbu)
                y2 = min(box.yMax(), die.yMin() + (by + 1) * BIN * dbu)
                if x2 > x1 and y2 > y1:
                    blocked[(bx, by)] += (x2 - x1) * (y2 - y1) / dbu / dbu
        continue
    name = master.getName()
    if name.startswith("FILLER") or name.startswith("TAPCELL"):
        continue
    key = bin_of((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    cell_area[key] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    unit = inst.getName().split(".")[0].split("/")[0]
    if unit.startswith("u_"):
        units[key][unit] += 1

# VIOLATIONS BY BIN
violations = Counter()
kinds = defaultdict(Counter)
kind = None
pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
unread = 0
with open(drc_report) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "bbox" in line:
            match = pattern.search(line)
            if not match:
                unread += 1
                continue
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            key = bin_of((x1 + x2) / 2 * dbu, (y1 + y2) / 2 * dbu)
            violations[key] += 1
            kinds[key][f"{kind} {match.group(5)}"] += 1
if unread:
    sys.exit(f"{unread} violation boxes could not be read from {drc_report}")
if not violations:
    sys.exit(f"no violations read from {drc_report}")

# DENSITY BANDS
bands = [(0, 50), (50, 60), (60, 70), (70, 80), (80, 90), (90, 101)]
rows = defaultdict(lambda: [0, 0])
bins = set(cell_area) | set(violations)
for key in bins:
    free = BIN * BIN - blocked[key]
    if free < 0.25 * BIN * BIN:
        continue
    density = 100.0 * cell_area[key] / free
    for low, high in bands:
        if low <= density < high:
            rows[(low, high)][0] += 1
            rows[(low, high)][1] += violations[key]
with open(report_file, "w") as out:
    out.write(f"database {database}\nviolations {sum(violations.values())} in {len(violations)} bins of {BIN:.0f} um\n\n")
    out.write("cell density (%)  bins  violations  per bin\n")
    for (low, high), (count, total) in sorted(rows.items()):
        out.write(f"{low:3d} to {min(high, 100):3d}        {count:5d}  {total:10d}  {total / max(count, 1):7.1f}\n")
    out.write("\nworst bins: x_um y_um density_pct violations main_unit main_kinds\n")
    for key, count in violations.most_common(25):
        free = max(BIN * BIN - blocked[key], 1.0)
        unit = units[key].most_common(1)[0][0] if units[key] else "-"
        top = ", ".join(f"{name} {number}" for name, number in kinds[key].most_common(3))
        out.write(f"{key[0] * BIN:6.0f} {key[1] * BIN:6.0f} {100.0 * cell_area[key] / free:5.1f} {count:6d} {unit} {top}\n")
print(open(report_file).read())
