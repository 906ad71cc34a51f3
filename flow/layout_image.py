import re
import struct
import sys
import zlib

from openroad import Design, Tech

# Usage: layout_image.py DATABASE IMAGE [DRC_REPORT]. With the detailed router's DRC report, each
# violation's box is marked in red over the cells.
database, image = sys.argv[1:3]
drc_report = sys.argv[3] if len(sys.argv) > 3 else None
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Three pixels a micron keeps the picture under 1,000 pixels high at the planned size.
scale = 3.0 / dbu
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

def fill(x1, y1, x2, y2, colour):
    left, right = int((x1 - die.xMin()) * scale), int((x2 - die.xMin()) * scale)
    low, high = int((y1 - die.yMin()) * scale), int((y2 - die.yMin()) * scale)
    for y in range(max(low, 0), min(high + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(left, 0), min(right + 1, width)):
            row[3 * x:3 * x + 3] = colour

# UNITS
# Flops keep their RTL names, so they show where each unit was placed. Other cells are grey.
colours = {
    "u_fill_in": b"\xd0\x30\x30", "u_tracker": b"\xe0\x80\x00", "u_line_buffer": b"\x30\x90\x30",
    "u_extract": b"\x20\x70\xd0", "u_desc_table": b"\x80\x40\xc0", "u_context": b"\x00\xa0\xa0",
    "u_detector": b"\xa0\x60\x30", "u_filter": b"\xc0\x30\x90", "u_request": b"\x60\x60\x00",
    "u_observe_in": b"\x00\x60\x80",
}
fill(*[getattr(block.getCoreArea(), side)() for side in ("xMin", "yMin", "xMax", "yMax")], b"\xf0\xf0\xf0")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getName().startswith("FILLER"):
        continue
    box = inst.getBBox()
    unit = re.match(r"(u_\w+)", inst.getName())
    colour = b"\xb8\xb8\xb8"
    if master.isSequential() and unit and unit.group(1) in colours:
        colour = colours[unit.group(1)]
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

# SRAMS AND PINS
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), b"\x30\x30\x50")
        fill(box.xMin() + 60, box.yMin() + 60, box.xMax() - 60, box.yMax() - 60, b"\x60\x60\x90")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            colour = b"\xff\x00\x00" if bterm.getName() == "clk" else b"\x00\x00\x00"
            fill(box.xMin(), box.yMin(), box.xMin() + 1000, box.yMax(), colour)

# ROUTER VIOLATIONS
# Each box of the report is drawn as it is, at least one pixel wide, so that single violations show.
if drc_report:
    marked = 0
    with open(drc_report) as report:
        for line in report:
            found = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if not found:
                continue
            x1, y1, x2, y2 = (float(value) * dbu for value in found.groups())
            fill(x1, y1, max(x2, x1 + dbu / 3), max(y2, y1 + dbu / 3), b"\xff\x00\x00")
            marked += 1
    print(f"router violations marked: {marked}")

# PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

with open(image, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{image}: {width} x {height} pixels")
