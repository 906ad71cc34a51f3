import math
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

def micron(name):
    return round(float(os.environ[name]) * dbu)

halo = micron("MACRO_HALO_UM")
core = block.getCoreArea()
left, bottom, right, top = core.xMin(), core.yMin(), core.xMax(), core.yMax()
site = block.getRows()[0].getSite().getWidth()

# Macros sit on the site grid in x and on a 2.16 um grid in y, which is a whole number of rows and of M4 tracks,
# so every SRAM pin lies on an M4 track.
row_step = round(2.16 * dbu)

def snap_x(x, up=False):
    steps = (x - left) / site
    return left + site * (math.ceil(steps) if up else math.floor(steps))

def snap_y(y, up=False):
    steps = y / row_step
    return row_step * (math.ceil(steps) if up else math.floor(steps))

# FIND THE SRAMS
def find(pattern, master):
    found = {}
    for inst in block.getInsts():
        # Verilog escapes survive in the database's names (gen_bank\[0\]).
        match = re.fullmatch(pattern, inst.getName().replace("\\", ""))
        if match:
            if inst.getMaster().getName() != master:
                sys.exit(f"{inst.getName()} is a {inst.getMaster().getName()}, not a {master}")
            found[int(match.group(1)) if match.groups() else 0] = inst
    return [found[key] for key in sorted(found)]

line_buffer = find(r"u_line_buffer\.gen_bank\[(\d)\]\.u_sram\.u_macro", "fakeram7_128x64")
descriptors = find(r"u_desc_table\.u_sram\.u_macro", "fakeram7_64x256")
filters = find(r"u_filter\.gen_bank\[(\d)\]\.u_sram\.u_macro", "fakeram7_256x34")
base_table = find(r"u_detector\.gen_bank\[(\d)\]\.u_sram\.u_macro", "fakeram7_128x64")
counts = (len(line_buffer), len(descriptors), len(filters), len(base_table))
if counts != (8, 1, 2, 4):
    sys.exit(f"expected 8, 1, 2 and 4 SRAMs, found {counts}")
others = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()
          and inst not in line_buffer + descriptors + filters + base_table]
if others:
    sys.exit(f"SRAMs without a place in the plan: {others}")

placed = []

def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    # A halo is stored as its widths on the four sides, not as a box.
    odb.dbBox_create(inst, halo, halo, halo, halo)
    placed.append(inst)
    return box

def size(inst):
    master = inst.getMaster()
    return master.getWidth(), master.getHeight()

# LINE BUFFER
# Two columns of four from the bottom edge, pins facing the shared channel. Banks 2j and 2j+1 form row j,
# beside byte lanes 16j to 16j+15 of the fill pins.
width, height = size(line_buffer[0])
column_left = snap_x(left + micron("LINE_BUFFER_EDGE_UM"))
column_right = snap_x(column_left + width + micron("LINE_BUFFER_CHANNEL_UM"), up=True)
# Fakeram blocks M1 to M4, so only M6 crosses a column of abutting SRAMs from side to side. A gap between
# the rows (LINE_BUFFER_ROW_GAP_UM, on the 2.16 um grid) lets M2 and M4 cross too.
row_gap = snap_y(micron("LINE_BUFFER_ROW_GAP_UM"), up=True)
for bank, inst in enumerate(line_buffer):
    row, column = divmod(bank, 2)
    y = bottom + row * (height + row_gap)
    if column == 0:
        place(inst, column_left, y, "MY")
    else:
        place(inst, column_right, y, "R0")

# DESCRIPTOR TABLE
# Flush with the right edge at mid-height, pins toward the extraction lanes.
width, height = size(descriptors[0])
descriptor_box = place(descriptors[0], snap_x(right - width), snap_y((bottom + top - height) // 2), "R0")

# FILTER BANKS
# Side by side below the descriptor table, both with pins to the left, beside the request stage whose port
# queues feed their lookups. Bank 1 is flush with the right edge. The gap to the table is a full channel,
# because a narrower one leaves rails that the grid can't reach.
width, height = size(filters[0])
filter_y = snap_y(descriptor_box.yMin() - micron("MACRO_EDGE_MIN_UM") - height)
filter_right = snap_x(right - width)
filter_left = snap_x(filter_right - micron("FILTER_CHANNEL_UM") - width)
place(filters[1], filter_right, filter_y, "R0")
place(filters[0], filter_left, filter_y, "R0")
filter_channel = (filter_left + width, filter_y, filter_right, filter_y + height)

# BASE TABLE
# Two by two in the upper half, one channel left of the filter banks' column, pins facing a shared channel.
width, height = size(base_table[0])
table_right = snap_x(filter_left - micron("FILTER_CHANNEL_UM") - width)
table_left = snap_x(table_right - micron("BASE_TABLE_CHANNEL_UM") - width)
table_y = snap_y(bottom + 3 * (top - bottom) // 4 - height)
for bank, inst in enumerate(base_table):
    row, column = divmod(bank, 2)
    y = table_y + row * height
    if column == 0:
        place(inst, table_left, y, "MY")
    else:
        place(inst, table_right, y, "R0")
table_channel = (table_left + width, table_y, table_right, table_y + 2 * height)

# SOFT BLOCKAGES
# Narrow channels are left to the pin escape and repair buffers: the placer would otherwise pack them with logic.
for x1, y1, x2, y2 in (filter_channel, table_channel):
    blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
    blockage.setSoft()

# LEGALITY
edge_min = micron("MACRO_EDGE_MIN_UM")
for inst in placed:
    box = inst.getBBox()
    gaps = (box.xMin() - left, box.yMin() - bottom, right - box.xMax(), top - box.yMax())
    if any(gap < 0 or (site <= gap < edge_min) for gap in gaps):
        sys.exit(f"{inst.getName()} is {[gap / dbu for gap in gaps]} um from the core edges")
    for other in placed:
        near = other.getBBox()
        apart = (box.xMax() <= near.xMin() or near.xMax() <= box.xMin()
                 or box.yMax() <= near.yMin() or near.yMax() <= box.yMin())
        if other is not inst and not apart:
            sys.exit(f"{inst.getName()} overlaps {other.getName()}")
    print(f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")

design.writeDb(target)
