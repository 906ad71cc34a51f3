import sys

import odb
from openroad import Design, Tech

source, target, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
chains = 8

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if not flops:
    sys.exit("no scan flops: the swap has not run")
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    sys.exit(f"{len(unplaced)} scan flops are not placed, such as {unplaced[0]}")

def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

def distance(inst, port):
    (x, y), box = centre(inst), port.getBBox()
    return abs(x - (box.xMin() + box.xMax()) // 2) + abs(y - (box.yMin() + box.yMax()) // 2)

# LAST FLOPS
# In the functional mode scan_out carries an output delay, so the last QN of a chain is a timed path to
# its pin. Every scan pin sits at the top of the left edge, so each chain ends on a flop taken from
# beside its own scan_out pin, and the long link up the edge lands on the shift path instead. A chain
# must not end on an output register, whose QN net already carries a functional port.
def drives_port(inst):
    net = inst.findITerm("QN").getNet()
    return net is not None and bool(list(net.getBTerms()))

free = [inst for inst in flops if not drives_port(inst)]
last = []
for chain in range(chains):
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_out is None or not scan_out.getBPins():
        sys.exit(f"scan_out[{chain}] is not a placed port")
    taken = {inst.getId() for inst in last}
    last.append(min((inst for inst in free if inst.getId() not in taken),
                    key=lambda inst: (distance(inst, scan_out), inst.getName())))

# ORDER BY LOCATION
# The other flops are cut into eight horizontal bands of equal count, one chain each. Within a band the
# chain runs along an even number of strips, left to right and back, so it starts and ends at the pin edge.
taken = {inst.getId() for inst in last}
flops = [inst for inst in flops if inst.getId() not in taken]
flops.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0], inst.getName()))
ordered = []
for chain in range(chains):
    band = flops[chain * len(flops) // chains:(chain + 1) * len(flops) // chains]
    low, high = centre(band[0])[1], centre(band[-1])[1]
    strips = 2 * max(1, round((high - low) / (10 * dbu) / 2))
    height = (high - low) / strips or 1
    path = []
    for strip in range(strips):
        members = [inst for inst in band if min(int((centre(inst)[1] - low) / height), strips - 1) == strip]
        members.sort(key=lambda inst: (centre(inst)[0], inst.getName()), reverse=strip % 2 == 1)
        path += members
    ordered.append(path + [last[chain]])

# STITCH
def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net

# The RTL ties scan_out low. Each tie is removed here, and the port takes its chain's last QN instead.
def free_output(port):
    net = port.getNet()
    port.disconnect()
    if net is None:
        return
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if any(not iterm.getInst().getMaster().getName().startswith("TIELO") for iterm in drivers):
        sys.exit(f"{port.getName()} is driven by logic, not by a tie")
    if len(list(net.getITerms())) == len(drivers) and not list(net.getBTerms()):
        for iterm in drivers:
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(net)

lines = []
for chain, path in enumerate(ordered):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"scan_in[{chain}] or scan_out[{chain}] is not a port")
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet_create(block, f"scan_in[{chain}]")
        scan_in.connect(previous)
    for inst in path:
        inst.findITerm("SI").connect(previous)
        previous = net_of(inst.findITerm("QN"), f"scan_chain_{chain}_{inst.getName()}_QN")
    free_output(scan_out)
    scan_out.connect(previous)
    first, last = path[0].getName(), path[-1].getName()
    lines.append(f"chain {chain} flops {len(path)} first {first} last {last}")

# SDFH has only QN, so every stage inverts: a bit shifted in arrives at scan_out inverted when the chain
# length is odd and true when it is even.
with open(report_file, "w") as report:
    for line in lines:
        report.write(line + "\n")
    report.write("every stage inverts (SDFH drives QN only)\n")
lengths = [len(path) for path in ordered]
print(f"chains {chains}, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops")
design.writeDb(target)
