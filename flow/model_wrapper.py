import re
import sys

model_file, wrapper_file = sys.argv[1:3]

# PORTS OF THE MODEL
# Buses and single-bit pins at the cell's level; the supplies are pg_pin groups and stay out.
with open(model_file) as model:
    text = model.read()
widths = {name: (int(high), int(low)) for name, high, low in
          re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
ports = []
for kind, name, direction in re.findall(r'^    (bus|pin)\("(\w+)"\) \{\n(?:.*\n)*?\s*direction : (\w+);', text, re.M):
    if kind == "bus" and name not in widths:
        sys.exit(f"{model_file}: bus {name} has no type with its bit range")
    ports.append((name, direction, widths.get(name) if kind == "bus" else None))
if not ports:
    sys.exit(f"{model_file}: no pins found")
cells = re.findall(r'^  cell \("(\w+)"\)', text, re.M)
if len(cells) != 1:
    sys.exit(f"{model_file}: expected one cell, found {cells}")

# WRAPPER
lines = [f"module handoff_top ({', '.join(name for name, _, _ in ports)});"]
for name, direction, bits in ports:
    span = f" [{bits[0]}:{bits[1]}]" if bits else ""
    lines.append(f"  {direction}{span} {name};")
connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
lines.append(f"  {cells[0]} u_block ({connections});")
lines.append("endmodule")
with open(wrapper_file, "w") as wrapper:
    wrapper.write("\n".join(lines) + "\n")
print(f"{wrapper_file}: {len(ports)} ports of {cells[0]}")
