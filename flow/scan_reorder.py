import sys

import odb
from openroad import Design, Tech

source, target, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
chains = 8


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def is_scan_out(bterm):
    return bterm.getName().startswith("scan_out[")


# SCAN PATHS THROUGH BUFFERS
# Placement buffered the ports and some QN nets, so a scan path can pass buffers on its way to the next SI
# pin. The path ends at that SI pin, or at the input of the port buffer ahead of scan_out.
def scan_pins(net):
    found = [bterm for bterm in net.getBTerms() if is_scan_out(bterm)]
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_flop(inst) and pin == "SI":
                found.append(iterm)
            elif is_buffer(inst) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is None:
                    continue
                if any(is_scan_out(bterm) for bterm in output.getBTerms()):
                    found.append(iterm)
                else:
                    pending.append(output)
    return found


def drives_port(inst):
    pending = [inst.findITerm("QN").getNet()]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        if any(not is_scan_out(bterm) for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            if is_buffer(iterm.getInst()) and iterm.getMTerm().getName() == "A":
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return False


def next_pin(net, chain):
    if net is None:
        sys.exit(f"chain {chain} is open: a scan path has no net")
    pins = scan_pins(net)
    if len(pins) != 1:
        sys.exit(f"chain {chain}: net {net.getName()} reaches {len(pins)} scan pins")
    return pins[0]


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        sys.exit(f"{inst.getName()} has no clock net")
    return net


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(inst, port):
    (x, y), box = centre(inst), port.getBBox()
    return abs(x - (box.xMin() + box.xMax()) // 2) + abs(y - (box.yMin() + box.yMax()) // 2)


def links(paths):
    same = 0
    length = 0
    for path in paths:
        for previous, inst in zip(path, path[1:]):
            same += clock_net(previous).getId() == clock_net(inst).getId()
            (x1, y1), (x2, y2) = centre(previous), centre(inst)
            length += abs(x1 - x2) + abs(y1 - y2)
    return same, length / block.getDbUnitsPerMicron()


# CURRENT CHAINS
flop_count = sum(1 for inst in block.getInsts() if is_flop(inst))
old_paths = []
heads = []
tails = []
for chain in range(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    if scan_in is None or block.findBTerm(f"scan_out[{chain}]") is None:
        sys.exit(f"scan_in[{chain}] or scan_out[{chain}] is not a port")
    pin = next_pin(scan_in.getNet(), chain)
    path = []
    while isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SI":
        path.append(pin.getInst())
        if len(path) > flop_count:
            sys.exit(f"chain {chain} does not end")
        pin = next_pin(path[-1].findITerm("QN").getNet(), chain)
    if isinstance(pin, odb.dbITerm):
        ending = pin.getInst().findITerm("Y").getNet().getBTerms()
    else:
        ending = [pin]
    if not path or [bterm.getName() for bterm in ending if is_scan_out(bterm)] != [f"scan_out[{chain}]"]:
        sys.exit(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    old_paths.append(path)
    heads.append(path[0].findITerm("SI").getNet())
    tails.append(pin)

# ORDER BY LEAF CLOCK NET
new_paths = []
for chain, path in enumerate(old_paths):
    groups = {}
    for inst in path:
        groups.setdefault(clock_net(inst).getId(), []).append(inst)
    order = list(groups.values())

    # The last QN drives scan_out, which has an output delay in the functional mode, so the chain ends on
    # its flop nearest that pin. Its group goes to the end with that flop last, so that no group is split.
    # A chain must not end on an output register, whose QN net already carries a functional port.
    free = [inst for inst in path if not drives_port(inst)]
    if not free:
        sys.exit(f"every flop of chain {chain} drives a port")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    last = min(free, key=lambda inst: (distance(inst, scan_out), inst.getName()))
    group = next(group for group in order if last in group)
    order.remove(group)
    group.remove(last)
    order.append(group + [last])
    new_paths.append([inst for group in order for inst in group])

# RECONNECT
# QN nets carry functional loads, so only the SI pins and the scan_out port buffers' inputs move, and only
# where the predecessor changes. A pin that stays keeps any buffer that placement put on its path.
def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def move(pin, net, left):
    if pin.getNet() is not None:
        left.append((pin.getNet().getId(), pin.getNet()))
    pin.disconnect()
    pin.connect(net)


left = []
moved = 0
for chain, (old_path, new_path) in enumerate(zip(old_paths, new_paths)):
    # current predecessors
    old_previous = {}
    previous_id = None
    for inst in old_path:
        old_previous[inst.getId()] = previous_id
        previous_id = inst.getId()

    # new order
    previous_id = None
    previous = heads[chain]
    for inst in new_path:
        if old_previous[inst.getId()] != previous_id:
            move(inst.findITerm("SI"), previous, left)
            moved += 1
        previous_id = inst.getId()
        previous = net_of(inst.findITerm("QN"), f"scan_chain_{chain}_{inst.getName()}_QN")
    if new_path[-1].getId() != old_path[-1].getId():
        move(tails[chain], previous, left)
        moved += 1

# UNLOADED NETS
# A buffer whose only load was a moved pin now drives nothing. It is removed with its net, and so is a net
# that existed only for scan.
def unloaded(net):
    if list(net.getBTerms()):
        return False
    return all(iterm.isOutputSignal() for iterm in net.getITerms())


removed_buffers = 0
removed_nets = 0
# Nets are held with their ids, because a destroyed net may still be listed and must not be read.
destroyed = set()
while left:
    net_id, net = left.pop()
    if net_id in destroyed or not unloaded(net):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) == 1 and is_buffer(drivers[0]):
        input_net = drivers[0].findITerm("A").getNet()
        odb.dbInst_destroy(drivers[0])
        odb.dbNet_destroy(net)
        destroyed.add(net_id)
        removed_buffers += 1
        removed_nets += 1
        if input_net is not None:
            left.append((input_net.getId(), input_net))
    elif net.getName().startswith("scan_chain_"):
        odb.dbNet_destroy(net)
        destroyed.add(net_id)
        removed_nets += 1

# REPORT
lines = []
dbu = block.getDbUnitsPerMicron()
for chain, path in enumerate(new_paths):
    lines.append(f"chain {chain} flops {len(path)} first {path[0].getName()} last {path[-1].getName()}")
    before = distance(old_paths[chain][-1], block.findBTerm(f"scan_out[{chain}]")) / dbu
    after = distance(path[-1], block.findBTerm(f"scan_out[{chain}]")) / dbu
    print(f"chain {chain} last flop {after:.1f} um from scan_out[{chain}], {before:.1f} um before")
with open(report_file, "w") as report:
    for line in lines:
        report.write(line + "\n")
    report.write("every stage inverts (SDFH drives QN only)\n")

# summary
lengths = [len(path) for path in new_paths]
if lengths != [len(path) for path in old_paths]:
    sys.exit("a chain changed its length")
link_count = sum(length - 1 for length in lengths)
same_before, wire_before = links(old_paths)
same_after, wire_after = links(new_paths)
print(f"chains {chains}, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops, "
      f"same-clock SI links {same_before} before and {same_after} after of {link_count}, "
      f"{moved} pins moved, {removed_buffers} buffers and {removed_nets} nets removed, "
      f"scan wire {wire_before:.0f} to {wire_after:.0f} um")
design.writeDb(target)
