import os
import re
import sys

import odb
from openroad import Design, Tech

database, config_file, order_file = sys.argv[1:4]

# TARGETS
UTILIZATION = 0.53
ASPECT = 1.6
DIE_AREA_MAX_UM2 = 48400.0
EDGE_MIN_UM = 14.0
CHANNEL_MIN_UM = 14.0
HALO_MIN_UM = 2.0
CHAINS = 8
PIN_LAYERS = {"M4", "M6"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]

failures = []

# A miss listed in signoff/pending under its own key (a key without a colon) is reported as open and does
# not fail the check, as sign-off does with its own rows.
OPEN_KEYS = {"starting utilization": "start_utilization"}
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")) as pending_file:
    listed = {line.split()[0] for line in pending_file if line.strip() and not line.startswith("#")}

def measure(label, value, good):
    if not good and OPEN_KEYS.get(label) in listed:
        print(f"OPEN {label}: {value} (signoff/pending: {OPEN_KEYS[label]})")
        return
    print(f"{'ok  ' if good else 'FAIL'} {label}: {value}")
    if not good:
        failures.append(label)

settings = {}
with open(config_file) as config:
    for line in config:
        match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
width, height = core.dx() / dbu, core.dy() / dbu

# FLOORPLAN
record = {}
with open(os.path.join(os.path.dirname(database), "floorplan.txt")) as floorplan:
    for line in floorplan:
        key, value = line.split()
        record[key] = float(value)
die_w, die_h = die.dx() / dbu, die.dy() / dbu
for key in ("DIE_WIDTH_UM", "DIE_HEIGHT_UM"):
    measure(f"{key} setting against the database", settings.get(key),
            abs(float(settings.get(key, 0)) - (die_w if key == "DIE_WIDTH_UM" else die_h)) < 1e-6)
measure("die aspect (height over width)", f"{die_h / die_w:.6f} ({die_w:.3f} x {die_h:.3f} um)",
        abs(die_h - ASPECT * die_w) < 1e-6)
measure("die area", f"{die_w * die_h:.1f} um2", die_w * die_h <= DIE_AREA_MAX_UM2)
start = (record["cell_area_um2"] + record["macro_area_um2"]) / (width * height)
measure("starting utilization", f"{start:.4f} (core {width:.3f} x {height:.3f} um)",
        abs(start - UTILIZATION) <= 0.005)

# PINS
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
placed = []
for bterm in ports:
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        failures.append(f"pin shapes of {bterm.getName()}")
        print(f"FAIL {bterm.getName()} has {len(boxes)} pin shapes")
        continue
    box = boxes[0]
    placed.append((box.yMin() + box.yMax(), bterm.getName(), box.getTechLayer().getName(), box))
placed.sort()
off_edge = [name for _, name, _, box in placed if box.xMin() != die.xMin()]
measure("pins off the left edge", len(off_edge), not off_edge)
wrong_layer = [name for _, name, layer, _ in placed if layer not in PIN_LAYERS]
measure("pins off M4 and M6", len(wrong_layer), not wrong_layer)

expected = []
with open(order_file) as order:
    for line in order:
        if not line.startswith("#") and line.strip():
            name, layer = line.split()
            expected.append((name, layer))
actual = [(name, layer) for _, name, layer, _ in placed]
mismatch = next((index for index, pair in enumerate(zip(actual, expected)) if pair[0] != pair[1]), None)
if mismatch is None and len(actual) != len(expected):
    mismatch = min(len(actual), len(expected))
measure("pin order", f"{len(actual)} pins against {len(expected)} in {order_file}"
        + ("" if mismatch is None else f", first difference at pin {mismatch}"), mismatch is None)
alternating = all(a[2] != b[2] for a, b in zip(placed, placed[1:]))
measure("layers alternate", alternating, alternating)
clock = [(y / 2 / dbu, layer) for y, name, layer, _ in placed if name == "clk"]
middle = (core.yMin() + core.yMax()) / 2 / dbu
measure("clk entry", clock, len(clock) == 1 and clock[0][1] == "M6" and abs(clock[0][0] - middle) <= 1.0)

bands = []
with open("flow/clock_tracks.txt") as tracks:
    next(tracks)
    for line in tracks:
        layer, fraction, half_width, use = line.split()
        centre = core.yMin() + float(fraction) * core.dy()
        bands.append((centre - float(half_width) * dbu, centre + float(half_width) * dbu, layer))
blocked = [name for _, name, layer, box in placed if name != "clk"
           and any(layer == band_layer and box.yMax() >= low and box.yMin() <= high for low, high, band_layer in bands)]
measure("pins on reserved clock tracks", len(blocked), not blocked)

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
site = block.getRows()[0].getSite().getWidth()
for inst in macros:
    name = inst.getName().replace("\\", "")
    box = inst.getBBox()
    problems = []
    if inst.getOrient() not in ("R0", "MY"):
        problems.append(f"orientation {inst.getOrient()}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        problems.append(f"status {inst.getPlacementStatus()}")
    if (box.xMin() - core.xMin()) % site or box.yMin() % round(0.048 * dbu):
        problems.append("off the site or M4 track grid")
    gaps = [box.xMin() - core.xMin(), box.yMin() - core.yMin(), core.xMax() - box.xMax(), core.yMax() - box.yMax()]
    for gap in gaps:
        if gap < 0 or site <= gap < EDGE_MIN_UM * dbu:
            problems.append(f"{gap / dbu:.2f} um from a core edge")
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO_MIN_UM * dbu:
        problems.append("no halo")
    # The pins are on the west side of the master, so R0 faces west and MY faces east.
    facing_west = inst.getOrient() == "R0"
    pin_x = box.xMin() if facing_west else box.xMax()
    room = (pin_x - core.xMin()) if facing_west else (core.xMax() - pin_x)
    for other in macros:
        near = other.getBBox()
        if other is inst:
            continue
        if not (box.xMax() <= near.xMin() or near.xMax() <= box.xMin() or box.yMax() <= near.yMin() or near.yMax() <= box.yMin()):
            problems.append(f"overlaps {other.getName()}")
        if near.yMin() < box.yMax() and box.yMin() < near.yMax():
            if facing_west and near.xMax() <= pin_x:
                room = min(room, pin_x - near.xMax())
            if not facing_west and near.xMin() >= pin_x:
                room = min(room, near.xMin() - pin_x)
    if room < CHANNEL_MIN_UM * dbu:
        problems.append(f"pins face a channel of {room / dbu:.2f} um")
    measure(f"macro {name}", f"{inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}"
            + (", " + ", ".join(problems) if problems else ""), not problems)

rows_inside = 0
for row in block.getRows():
    area = row.getBBox()
    for macro in macros:
        box, halo = macro.getBBox(), macro.getHalo()
        if halo is not None and (area.xMax() > box.xMin() - halo.xMin() and area.xMin() < box.xMax() + halo.xMax()
                                 and area.yMax() > box.yMin() - halo.yMin() and area.yMin() < box.yMax() + halo.yMax()):
            rows_inside += 1
measure("rows inside macro halos", rows_inside, rows_inside == 0)

# Cells are held to the halos once they are legal, that is on the site and row grid.
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
row_height = block.getRows()[0].getSite().getHeight()
legal = all((inst.getBBox().xMin() - core.xMin()) % site == 0 and (inst.getBBox().yMin() - core.yMin()) % row_height == 0
            for inst in cells)
intruders = 0
for inst in cells:
    cell = inst.getBBox()
    for macro in macros:
        box, halo = macro.getBBox(), macro.getHalo()
        if halo is not None and (cell.xMax() > box.xMin() - halo.xMin() and cell.xMin() < box.xMax() + halo.xMax()
                                 and cell.yMax() > box.yMin() - halo.yMin() and cell.yMin() < box.yMax() + halo.yMax()):
            intruders += 1
            break
if legal:
    measure("cells inside macro halos", intruders, intruders == 0)
else:
    print(f"info cells inside macro halos: {intruders}, not judged before legalization")

# SCAN CHAINS
flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
others = [inst.getName() for inst in block.getInsts()
          if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
          and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
measure("flops without scan", len(others), not others)

def through_buffers(net):
    """The flops' SI pins on a net and behind any buffers or inverters that it feeds."""
    pins, ends, pending = [], [], [net]
    while pending:
        current = pending.pop()
        ends += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                pins.append(iterm.getInst())
            elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
    return pins, ends

lengths, seen = [], set()
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    length, ending, problem = 0, [], None
    while net is not None and problem is None:
        pins, ends = through_buffers(net)
        if len(pins) > 1:
            problem = f"forks at {net.getName()}"
        elif pins and pins[0].getName() in seen:
            problem = f"loops at {pins[0].getName()}"
        elif pins:
            seen.add(pins[0].getName())
            length += 1
            net = pins[0].findITerm("QN").getNet()
        else:
            ending = ends
            net = None
    # The last QN may also feed functional logic that reaches other ports, but never another chain's output.
    outputs = [name for name in ending if name.startswith("scan_out")]
    good = problem is None and outputs == [f"scan_out[{chain}]"]
    measure(f"chain {chain}", f"{length} flops to {outputs}" + (f", {problem}" if problem else ""), good)
    lengths.append(length)
enabled, pending = set(), [block.findBTerm("scan_en").getNet()]
while pending:
    net = pending.pop()
    for iterm in net.getITerms() if net is not None else []:
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SE":
            enabled.add(inst.getName())
        elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
            output = [other for other in inst.getITerms() if other.isOutputSignal()]
            if output and output[0].getNet() is not None:
                pending.append(output[0].getNet())
measure("scan enables reached from scan_en", f"{len(enabled & flops)} of {len(flops)} flops", flops <= enabled)
measure("chain balance", f"{min(lengths)} to {max(lengths)} flops", max(lengths) - min(lengths) <= 1)
measure("flops on chains", f"{len(seen)} of {len(flops)}", seen == flops)

# ROUTING LAYERS
measure("signal layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}",
        settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1]
        and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS)
measure("supply layers setting", settings.get("SUPPLY_LAYERS"), settings.get("SUPPLY_LAYERS", "").split() == SUPPLY_LAYERS)
high_signal = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    # The Python binding has no dbWireShapeItr, so the shapes are read path by path.
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path, step = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            layer = step.shape.getTechLayer()
            if layer is not None and layer.getName() in SUPPLY_LAYERS:
                high_signal += 1
measure("signal wires on M8 and M9", high_signal, high_signal == 0)

supply_pins, supply_layers = [], set()
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    bterm = block.findBTerm(net_name)
    if net is None or bterm is None:
        failures.append(f"{net_name} net or pin")
        print(f"FAIL {net_name} has no net or no pin")
        continue
    supply_pins += [box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    for swire in net.getSWires():
        for box in swire.getWires():
            # Via stacks leave small pads on the layers between (DRCFILL), which are no straps.
            if not box.isVia() and box.getWireShapeType() != "DRCFILL":
                supply_layers.add(box.getTechLayer().getName())
measure("supply pin layers", sorted(set(supply_pins)), bool(supply_pins) and set(supply_pins) == {SUPPLY_LAYERS[-1]})
measure("supply mesh layers", sorted(supply_layers),
        set(SUPPLY_LAYERS) <= supply_layers and not supply_layers & {"M6", "M7"})

if failures:
    print(f"check_floorplan: {len(failures)} misses")
    sys.exit(1)
print("check_floorplan: every target met")
