import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tool_model")
parser.add_argument("figures")
parser.add_argument("tool_check")
parser.add_argument("latency")
parser.add_argument("model")
parser.add_argument("--library", required=True)
parser.add_argument("--comment", required=True)
# The early view carries the earliest clock-to-output, for hold at the top: Liberty holds one delay an
# arc, and the tool writes the latest.
parser.add_argument("--early", action="store_true")
arguments = parser.parse_args()

# FIGURES
setup, hold, arrival = {}, {}, {}
with open(arguments.figures) as figures:
    for line in figures:
        if line.startswith("#"):
            continue
        name, direction, transition, arrival_max, arrival_min, _, _, setup_ps, hold_ps, _ = line.rstrip("\n").split("\t")
        if setup_ps != "-":
            setup[name, transition] = float(setup_ps)
        if hold_ps != "-":
            hold[name, transition] = float(hold_ps)
        if direction == "output":
            arrival[name, transition] = float(arrival_min if arguments.early else arrival_max)

# The tool's clock-to-output tables are moved so that the timer, reading them back at the flat load
# (flow/model_check.tcl), gives the derated flat arrival there.
offset = {}
with open(arguments.tool_check) as tool_check:
    for line in tool_check:
        if line.startswith("#"):
            continue
        name, direction, transition, arrival_max = line.rstrip("\n").split("\t")[:4]
        if direction == "output":
            offset[name, transition] = arrival[name, transition] - float(arrival_max)
if set(offset) != set(arrival):
    sys.exit(f"{arguments.tool_check} and {arguments.figures} list different outputs")

latency = {}
edge = None
with open(arguments.latency) as report:
    for line in report:
        heading = re.match(r"^(rise|fall) -> (rise|fall)$", line.strip())
        if heading:
            edge = heading.group(2)
        total = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
        if total and edge:
            latency["min", edge] = float(total.group(1))
            latency["max", edge] = float(total.group(2))
if len(latency) != 4:
    sys.exit(f"clock latency report {arguments.latency}: found {sorted(latency)}, not min and max of both edges")

# REWRITE
# The tool's layout is one attribute or group opening a line, so the text is edited line by line.
with open(arguments.tool_model) as tool_model:
    lines = tool_model.read().split("\n")

output = []
pin = None
kind = None
table = None
patched = {"setup": set(), "hold": set(), "clock_to_output": set(), "clock_tree": set()}


def values(line, numbers):
    text = ", ".join(f"{number:.5f}" for number in numbers)
    return re.sub(r'values\("[^"]*"\)', f'values("{text}")', line)


def figure(table_kind, transition):
    key = (pin, transition)
    if table_kind == "setup":
        source = setup
    elif table_kind == "hold":
        source = hold
    else:
        source = offset
    if key not in source:
        sys.exit(f"{arguments.tool_model}: {pin} has a {table_kind} arc but no figure for its {transition} transition")
    patched[table_kind].add(key)
    return source[key]


index = 0
while index < len(lines):
    line = lines[index]
    stripped = line.strip()
    index += 1

    if stripped.startswith("library ("):
        output.append(f"library ({arguments.library}) {{")
        continue
    if stripped.startswith("comment"):
        output.append(re.sub(r'".*"', f'"{arguments.comment}"', line))
        continue
    if stripped.startswith("nom_voltage"):
        voltage = float(stripped.split(":")[1].strip(" ;"))
        output.append(line)
        output.append(f"  voltage_map (VDD, {voltage});")
        output.append("  voltage_map (VSS, 0.0);")
        continue

    # SUPPLY PINS
    # The tool writes the supplies as plain inputs, which a top would take for unconstrained ports.
    supply = re.match(r'^(\s*)pin\("(VDD|VSS)"\) \{$', line)
    if supply:
        indent, name = supply.groups()
        while lines[index].strip() != "}":
            index += 1
        index += 1
        output.append(f'{indent}pg_pin("{name}") {{')
        output.append(f"{indent}  voltage_name : {name};")
        output.append(f"{indent}  pg_type : {'primary_power' if name == 'VDD' else 'primary_ground'};")
        output.append(f"{indent}}}")
        continue

    opening = re.match(r'^\s*pin\("([^"]+)"\) \{$', line)
    if opening:
        pin = opening.group(1)
    if stripped == "timing() {":
        kind = None
    timing_type = re.match(r"^timing_type : (\w+);$", stripped)
    if timing_type:
        kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
                "min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(timing_type.group(1))
        if kind is None:
            sys.exit(f"{arguments.tool_model}: {pin} has a timing type {timing_type.group(1)} that is not handled")
    group = re.match(r"^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
    if group:
        table = group.group(1)

    if stripped.startswith("values(") and kind and table:
        numbers = [float(number) for number in re.search(r'values\("([^"]*)"\)', stripped).group(1).split(",")]
        transition = "rise" if "rise" in table else "fall"
        if kind in ("setup", "hold") and table.endswith("constraint"):
            line = values(line, [figure(kind, transition)])
        elif kind == "clock_to_output" and table.startswith("cell_"):
            shift = figure(kind, transition)
            line = values(line, [number + shift for number in numbers])
        elif kind in ("min", "max") and table.startswith("cell_"):
            line = values(line, [latency[kind, transition]])
            patched["clock_tree"].add((kind, transition))
        table = None
    output.append(line)

# COMPLETENESS
# Every figure must have found its arc and every arc its figure.
problems = []
for table_kind, source in (("setup", setup), ("hold", hold), ("clock_to_output", offset)):
    left = sorted(set(source) - patched[table_kind])
    if left:
        problems.append(f"{len(left)} {table_kind} figures without an arc, such as {left[0]}")
if len(patched["clock_tree"]) != 4:
    problems.append(f"clock tree arcs patched: {sorted(patched['clock_tree'])}")
if problems:
    sys.exit(f"{arguments.tool_model}: " + "; ".join(problems))

with open(arguments.model, "w") as model:
    model.write("\n".join(output))
print(f"{arguments.model}: {'early' if arguments.early else 'late'} view, {len(patched['setup'])} setup, {len(patched['hold'])} hold and "
      f"{len(patched['clock_to_output'])} clock-to-output values derated, clock latency "
      f"{latency['min', 'rise']:.1f} to {latency['max', 'rise']:.1f} ps")
