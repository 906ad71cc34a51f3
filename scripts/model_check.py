import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flat")
parser.add_argument("handoff")
parser.add_argument("tool")
parser.add_argument("report")
parser.add_argument("--corner", required=True)
arguments = parser.parse_args()

INTERFACES = [
    ("fill", r"fill_"),
    ("miss", r"miss_"),
    ("observe", r"obs\d_"),
    ("credits", r"req\d_credit$"),
    ("requests", r"req\d_(valid|addr|data)"),
    ("scan", r"scan_"),
    ("reset", r"rst_n$"),
]


def interface(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    sys.exit(f"{name} belongs to no interface")


def number(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read(path, columns):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < columns:
                sys.exit(f"{path}: unparsed line {line.strip()}")
            name, direction, transition = fields[:3]
            rows[name, transition] = (direction, [number(value) for value in fields[3:7]])
    if not rows:
        sys.exit(f"{path}: no ports")
    return rows


flat = read(arguments.flat, 10)
handoff = read(arguments.handoff, 7)
tool = read(arguments.tool, 7)
for label, rows in (("hand-off", handoff), ("tool", tool)):
    if set(rows) != set(flat):
        sys.exit(f"the {label} model's check and the flat figures list different ports")

# WORST OF RISE AND FALL
# Each row: arrival max and min, slack max and min. An output's arrivals are its clock-to-output.
ports = {}
for (name, transition), (direction, values) in flat.items():
    entry = ports.setdefault(name, {"direction": direction})
    for label, rows in (("flat", flat), ("handoff", handoff), ("tool", tool)):
        arrival_max, arrival_min, slack_max, slack_min = rows[name, transition][1]
        for key, value, pick in (("setup", slack_max, min), ("hold", slack_min, min),
                                 ("late", arrival_max, max), ("early", arrival_min, min)):
            if value is None:
                continue
            old = entry.get((label, key))
            entry[label, key] = value if old is None else pick(old, value)

timed = {name: entry for name, entry in ports.items() if ("flat", "setup") in entry or ("flat", "hold") in entry}
if not timed:
    sys.exit("no timed ports")
for name, entry in timed.items():
    for label in ("handoff", "tool"):
        for key in ("setup", "hold"):
            if (("flat", key) in entry) != ((label, key) in entry):
                sys.exit(f"{name}: {key} is timed in one view and not in the other ({label})")


def difference(entry, label, key):
    if ("flat", key) not in entry:
        return None
    return entry[label, key] - entry["flat", key]


# SUMMARY BY INTERFACE
# A positive difference is a model slack above the flat slack, which is optimistic.
lines = [f"Model against flat timing at {arguments.corner}, slack in ps, difference = model - flat", ""]
header = f"{'interface':10s} {'ports':>5s} {'setup, hand-off':>22s} {'hold, hand-off':>22s} {'setup, tool':>22s} {'hold, tool':>22s}"
lines += [header, "-" * len(header)]
for label, _ in INTERFACES:
    members = [entry for name, entry in timed.items() if interface(name) == label]
    if not members:
        lines.append(f"{label:10s} {0:5d} (no timed port)")
        continue
    cells = []
    for view in ("handoff", "tool"):
        for key in ("setup", "hold"):
            spread = [difference(entry, view, key) for entry in members]
            spread = [value for value in spread if value is not None]
            cells.append(f"{min(spread):+8.1f} to {max(spread):+8.1f}" if spread else "not timed")
    lines.append(f"{label:10s} {len(members):5d} " + " ".join(f"{cell:>22s}" for cell in cells))

# SAMPLE PORTS
# Per interface, the ports with the worst flat setup and hold slack.
lines += ["", f"{'port':20s} {'check':6s} {'flat':>8s} {'hand-off':>9s} {'tool':>8s}   clock-to-output late/early (flat, hand-off)"]
for label, _ in INTERFACES:
    members = {name: entry for name, entry in timed.items() if interface(name) == label}
    picks = []
    for key in ("setup", "hold"):
        candidates = [name for name, entry in members.items() if ("flat", key) in entry]
        if candidates:
            picks.append(min(candidates, key=lambda name: members[name]["flat", key]))
    for name in dict.fromkeys(picks):
        entry = members[name]
        for key in ("setup", "hold"):
            if ("flat", key) not in entry:
                continue
            extra = ""
            if entry["direction"] == "output":
                extra = (f"   {entry['flat', 'late']:.1f}/{entry['flat', 'early']:.1f}, "
                         f"{entry['handoff', 'late']:.1f}/{entry['handoff', 'early']:.1f}")
            lines.append(f"{name:20s} {key:6s} {entry['flat', key]:8.1f} {entry['handoff', key]:9.1f} "
                         f"{entry['tool', key]:8.1f}{extra}")

with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
