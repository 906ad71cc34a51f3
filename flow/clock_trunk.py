import collections
import os
import sys

import odb
from openroad import Design, Tech

source, target, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()

core = block.getCoreArea()
left, bottom, right, top = core.xMin(), core.yMin(), core.xMax(), core.yMax()
width, height = right - left, top - bottom

# CLOCK BANDS
entry_fraction = None
branch_fractions = []
with open("flow/clock_tracks.txt") as tracks:
    next(tracks)
    for line in tracks:
        layer, fraction, _, use = line.split()
        if layer != "M6":
            sys.exit(f"clock band on {layer}: the trunk runs its branches on M6")
        if use == "entry":
            entry_fraction = float(fraction)
        else:
            branch_fractions.append(float(fraction))
if entry_fraction is None or not branch_fractions:
    sys.exit("clock_tracks.txt needs one entry band and at least one branch")

# CELLS
def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"no cell {name} in the libraries")
    return found

trunk_master = master(os.environ["CLOCK_TRUNK_BUFFER"])
tap_master = master(os.environ["CLOCK_TAP_BUFFER"])
taps_per_branch = int(os.environ["CLOCK_TAPS_PER_BRANCH"])

# BLOCKED AREA
# Trunk buffers are fixed, so they must miss the SRAMs with their halos and the tap cells, which are fixed too.
blocked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        continue
    box = inst.getBBox()
    halo = inst.getHalo()
    if halo is not None:
        blocked.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
    else:
        blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
site = rows[0].getSite().getWidth()
used = []

def free(x_low, y_low, x_high, y_high):
    for box in blocked + used:
        if x_low < box[2] and x_high > box[0] and y_low < box[3] and y_high > box[1]:
            return False
    return True

# The rows nearest the point take the buffer, at the nearest free site, so the buffer's pins stay on the
# band. A point over an SRAM moves sideways to the SRAM's edge. Rows are cut at the SRAMs, so each piece
# is tried on its own.
def nearest_free(row, x, cell_width):
    box = row.getBBox()
    start = box.xMin() + round((x - cell_width // 2 - box.xMin()) / site) * site
    start = min(max(start, box.xMin()), box.xMax() - cell_width)
    for step in range(0, (box.xMax() - box.xMin()) // site + 1):
        for candidate in (start + step * site, start - step * site):
            if candidate < box.xMin() or candidate + cell_width > box.xMax():
                continue
            if free(candidate, box.yMin(), candidate + cell_width, box.yMax()):
                return candidate
    return None

def place(inst, x, y):
    cell_width = inst.getMaster().getWidth()
    row_height = rows[0].getBBox().yMax() - rows[0].getBBox().yMin()
    best = None
    for row in rows:
        box = row.getBBox()
        middle = (box.yMin() + box.yMax()) // 2
        if abs(middle - y) > 3 * row_height:
            continue
        candidate = nearest_free(row, x, cell_width)
        if candidate is None:
            continue
        distance = abs(candidate + cell_width // 2 - x) + abs(middle - y)
        if best is None or distance < best[0]:
            best = (distance, candidate, row)
    if best is None:
        sys.exit(f"no free site for {inst.getName()} near ({x / dbu:.2f}, {y / dbu:.2f}) um")
    _, candidate, row = best
    box = row.getBBox()
    inst.setOrient(row.getOrient())
    inst.setLocation(candidate, box.yMin())
    inst.setPlacementStatus("FIRM")
    used.append((candidate, box.yMin(), candidate + cell_width, box.yMax()))

def buffer(name, cell, x, y, input_net):
    inst = odb.dbInst_create(block, cell, name)
    place(inst, x, y)
    output = odb.dbNet_create(block, name)
    output.setSigType("CLOCK")
    inst.findITerm("A").connect(input_net)
    inst.findITerm("Y").connect(output)
    inst.setSourceType("TIMING")
    return inst, output

def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

# CLOCK GATES
# A gate drives the root buffer of its tree, which the tree builder puts among the gate's registers, often
# tens of microns away, so every gate is sized up from x1.
gate_master = master(os.environ["CLOCK_GATE_CELL"])
resized = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG") and inst.getMaster() != gate_master:
        inst.swapMaster(gate_master)
        resized += 1

# GATE COPIES
# A gate above a tree of its own is clocked a whole tree earlier than its flops, and the enable loses that
# time (160 ps at SS in run 36). Each gate's flops are therefore cut into parts of at most
# CLOCK_GATE_PART_REGISTERS within CLOCK_GATE_PART_UM in x and in y, by halving the longer side of their
# bounding box. The gate takes the first part and a copy with the same enable and test enable takes each
# other one, placed at the centre of its flops. Every gate then drives its flops without a tree and is a
# sink of the register taps, one cell above its flops.
part_registers = int(os.environ["CLOCK_GATE_PART_REGISTERS"])
part_span = round(float(os.environ["CLOCK_GATE_PART_UM"]) * dbu)

def parts(points):
    xs = [x for _, x, _ in points]
    ys = [y for _, _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if len(points) <= part_registers and width <= part_span and height <= part_span:
        return [points]
    axis = 1 if width >= height else 2
    points = sorted(points, key=lambda point: point[axis])
    middle = len(points) // 2
    return parts(points[:middle]) + parts(points[middle:])

def move_to(inst, points):
    x = sum(point[1] for point in points) // len(points)
    y = sum(point[2] for point in points) // len(points)
    inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")

copies = 0
split_gates = 0
for gate in [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]:
    output = gate.findITerm("GCLK").getNet()
    flops = []
    for iterm in output.getITerms():
        cell = iterm.getInst().getMaster()
        if iterm.isInputSignal() and cell.isSequential() and not cell.isBlock():
            found, x, y = iterm.getAvgXY()
            if not found:
                x, y = center(iterm.getInst())
            flops.append((iterm, x, y))
    if not flops:
        continue
    groups = parts(flops)
    move_to(gate, groups[0])
    if len(groups) > 1:
        split_gates += 1
    for index, group in enumerate(groups[1:], start=1):
        copy = odb.dbInst_create(block, gate_master, f"{gate.getName()}_copy_{index}")
        for pin in ("CLK", "ENA", "SE"):
            copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
        copy_net = odb.dbNet_create(block, f"{output.getName()}_copy_{index}")
        copy_net.setSigType("CLOCK")
        copy.findITerm("GCLK").connect(copy_net)
        copy.setSourceType("TIMING")
        for iterm, _, _ in group:
            iterm.disconnect()
            iterm.connect(copy_net)
        move_to(copy, group)
        copies += 1

# SINKS
clock_net = block.findBTerm("clk").getNet()
sinks = [iterm for iterm in clock_net.getITerms() if iterm.isInputSignal() or iterm.getSigType() == "CLOCK"]
if len(sinks) != len(list(clock_net.getITerms())):
    sys.exit("clk drives a pin that is not an input")
kinds = collections.Counter()
for iterm in sinks:
    cell = iterm.getInst().getMaster()
    if cell.isBlock():
        kinds["SRAM"] += 1
    elif cell.getName().startswith("ICG"):
        kinds["clock gate"] += 1
    elif cell.isSequential():
        kinds["flop"] += 1
    else:
        sys.exit(f"clk reaches {iterm.getInst().getName()} ({cell.getName()}), which is no register, gate or SRAM")
for iterm in sinks:
    iterm.disconnect()
clock_net.setSigType("CLOCK")

# ENTRY
spine_x = left + width // 2
entry_y = bottom + round(entry_fraction * height)
entry, entry_net = buffer("clock_entry", trunk_master, left, entry_y, clock_net)
spine, spine_net = buffer("clock_spine", trunk_master, spine_x, entry_y, entry_net)

# SPINE HALVES
# Each half of the spine gets its own driver at the middle of its branches, so the branches are at most a
# quarter of the core's height away from a driver and the two halves are alike.
trunk = [entry, spine]
branch_nets = []
for side, members in (("low", [f for f in branch_fractions if f < entry_fraction]),
                      ("high", [f for f in branch_fractions if f > entry_fraction])):
    if not members:
        continue
    half_y = bottom + round(sum(members) / len(members) * height)
    half, half_net = buffer(f"clock_spine_{side}", trunk_master, spine_x, half_y, spine_net)
    trunk.append(half)
    for fraction in members:
        index = branch_fractions.index(fraction)
        branch, branch_net = buffer(f"clock_branch_{index}", trunk_master, spine_x,
                                    bottom + round(fraction * height), half_net)
        trunk.append(branch)
        branch_nets.append((index, fraction, branch_net))

# TAPS
taps = []
for index, fraction, branch_net in sorted(branch_nets, key=lambda item: item[0]):
    y = bottom + round(fraction * height)
    for column in range(taps_per_branch):
        x = left + round((column + 0.5) * width / taps_per_branch)
        tap, tap_net = buffer(f"clock_tap_{index}_{column}", tap_master, x, y, branch_net)
        taps.append((tap, tap_net))

# SINKS TO TAPS
# Every register, clock gate and SRAM on clk goes to the tap nearest its clock pin. A tap left with only a
# few sinks would get a much shallower tree than its neighbours, so the smallest such tap is taken out and
# its sinks go to their next nearest tap, until every tap has at least the set minimum.
minimum = int(os.environ["CLOCK_TAP_MIN_SINKS"])
sink_points = []
for iterm in sinks:
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = center(iterm.getInst())
    sink_points.append((iterm, x, y))

active = {tap_net.getName(): center(tap) for tap, tap_net in taps}
while True:
    assignment = {}
    for iterm, x, y in sink_points:
        assignment[iterm] = min(active, key=lambda name: abs(active[name][0] - x) + abs(active[name][1] - y))
    loads = collections.Counter(assignment.values())
    small = [name for name in active if loads[name] < minimum]
    if not small or len(active) == 1:
        break
    del active[min(small, key=lambda name: loads[name])]

# Gates, flops and SRAMs share the register taps, so the tree below each tap puts the gates among the
# leaves of the free flops.
nets = {tap_net.getName(): tap_net for _, tap_net in taps}
loads = collections.Counter()
for iterm, name in assignment.items():
    iterm.connect(nets[name])
    loads[name] += 1

# Taps over an SRAM, in a corner with no sink near them, or merged above are taken out again.
empty = [(tap, tap_net) for tap, tap_net in taps if loads[tap_net.getName()] == 0]
for tap, tap_net in empty:
    taps.remove((tap, tap_net))
    odb.dbInst_destroy(tap)
    odb.dbNet_destroy(tap_net)

for index, _, branch_net in branch_nets:
    if len(list(branch_net.getITerms())) < 2:
        sys.exit(f"branch {index} has no tap left")

# Repair must leave the trunk as it is.
for inst in trunk:
    inst.setDoNotTouch(True)
for net in [entry_net, spine_net] + [net for _, _, net in branch_nets]:
    net.setDoNotTouch(True)

# REPORT
with open(report_file, "w") as report:
    report.write("# Generated by flow/clock_trunk.py: the trunk buffers and the clock sinks on each tap.\n")
    report.write(f"sinks {len(sinks)}: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)) + "\n")
    report.write(f"clock gates resized to {gate_master.getName()}: {resized}\n")
    report.write(f"gates split {split_gates}, copies added {copies}\n")
    report.write(f"spine x {spine_x / dbu:.2f} um, entry y {entry_y / dbu:.2f} um\n")
    report.write("buffer cell x_um y_um loads\n")
    for inst in trunk + [tap for tap, _ in taps]:
        x, y = center(inst)
        output = inst.findITerm("Y").getNet()
        count = len(list(output.getITerms())) - 1
        report.write(f"{inst.getName()} {inst.getMaster().getName()} {x / dbu:.2f} {y / dbu:.2f} {count}\n")
print(f"trunk {len(trunk)} buffers, {len(taps)} register taps, {len(sinks)} sinks, {copies} gate copies, "
      f"{len(empty)} taps removed")
design.writeDb(target)
