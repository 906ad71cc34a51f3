import re
import sys

order_file, lef_file = sys.argv[1:3]
TOLERANCE_UM = 0.001

failures = []


def measure(label, value, good):
    print(f"{'ok  ' if good else 'FAIL'} {label}: {value}")
    if not good:
        failures.append(label)


# PIN ORDER FILE
order = []
with open(order_file) as listed:
    for number, line in enumerate(listed, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"FAIL {order_file} line {number} is not 'name layer y': {line.strip()}")
        order.append((fields[0], fields[1], float(fields[2])))

# LEF PINS
# Each signal pin of the abstract is one rectangle on one layer.
with open(lef_file) as lef:
    text = lef.read()
macros = re.findall(r"^MACRO (\S+)", text, re.M)
if len(macros) != 1:
    sys.exit(f"FAIL {lef_file} holds {len(macros)} macros, not one")
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    use = re.search(r"USE (\w+) ;", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if len(shapes) != 1:
        sys.exit(f"FAIL {lef_file} pin {name} has {len(shapes)} rectangles, not one")
    layer, x_low, y_low, x_high, y_high = shapes[0]
    pins[name] = (layer, float(x_low), (float(y_low) + float(y_high)) / 2)
if not pins:
    sys.exit(f"FAIL no signal pins in {lef_file}")

# COMPARISON
listed_names = [name for name, _, _ in order]
measure("pins", f"{len(order)} in {order_file}, {len(pins)} in {lef_file}",
        sorted(listed_names) == sorted(pins) and len(set(listed_names)) == len(listed_names))
edge = min(x for _, x, _ in pins.values())
off_edge = [name for name, (_, x, _) in pins.items() if x != edge]
measure("pins off the abstract's left edge", len(off_edge), not off_edge)

by_height = [name for name, _ in sorted(pins.items(), key=lambda item: item[1][2])]
difference = next((index for index, pair in enumerate(zip(listed_names, by_height)) if pair[0] != pair[1]), None)
measure("pin order", "the abstract's order from the bottom" if difference is None else
        f"pin {difference} is {listed_names[difference]} in the file and {by_height[difference]} in the abstract",
        difference is None and len(listed_names) == len(by_height))
wrong_layer = [name for name, layer, _ in order if name in pins and pins[name][0] != layer]
measure("pin layers", f"{len(wrong_layer)} differ" + (f", such as {wrong_layer[0]}" if wrong_layer else ""), not wrong_layer)
moved = [name for name, _, y in order if name in pins and abs(pins[name][2] - y) > TOLERANCE_UM]
measure("pin heights", f"{len(moved)} differ by more than {TOLERANCE_UM} um" + (f", such as {moved[0]}" if moved else ""),
        not moved)

if failures:
    print(f"FAIL {len(failures)} of the comparisons")
    sys.exit(1)
print(f"PASS {order_file} matches {lef_file}")
