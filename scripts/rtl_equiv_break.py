import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Nets on a flop's D pin
flop = re.compile(r"^  DFF\w+ (\S+)\s*\((.*?)\);", re.M | re.S)
d_nets = {}
for match in flop.finditer(text):
    pin = re.search(r"\.D\((.*?)\)", match.group(2))
    d_nets.setdefault(pin.group(1).strip(), match.group(1))

# The first two-input AND in file order that drives one of them becomes an OR.
gate = re.compile(r"^  AND2x2_ASAP7_75t_L (\S+)\s*\((.*?)\);", re.M | re.S)
for match in gate.finditer(text):
    output = re.search(r"\.Y\((.*?)\)", match.group(2)).group(1).strip()
    if output in d_nets:
        start = match.start() + len("  ")
        text = text[:start] + "OR2x2_ASAP7_75t_L" + text[start + len("AND2x2_ASAP7_75t_L"):]
        print(f"{match.group(1)} AND2x2 -> OR2x2 on {d_nets[output].lstrip(chr(92))}.D")
        break
else:
    sys.exit("no AND2 drives a flop input")

open(target, "w").write(text)
