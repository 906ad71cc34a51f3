import random
import re
import sys

rtl_file, netlist_file, removed_file, match_file = sys.argv[1:5]
WIDTH = 512
ONES = (1 << WIDTH) - 1


def read_aig(path):
    data = open(path, "rb").read()
    header_end = data.index(b"\n")
    _, _, inputs, latches, outputs, ands = data[:header_end].split()
    inputs, outputs, ands = int(inputs), int(outputs), int(ands)
    assert int(latches) == 0
    position = header_end + 1
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1
    gates = []
    for index in range(ands):
        deltas = []
        for _ in range(2):
            value, shift = 0, 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if byte < 0x80:
                    break
            deltas.append(value)
        first = 2 * (inputs + index + 1) - deltas[0]
        gates.append((first, first - deltas[1]))
    names = {"i": {}, "o": {}}
    for line in data[position:].split(b"\n"):
        symbol = re.match(rb"([io])(\d+) (.*)", line)
        if symbol:
            names[symbol.group(1).decode()][symbol.group(3).decode()] = int(symbol.group(2))
    return inputs, output_literals, gates, names


def simulate(aig, values):
    inputs, output_literals, gates, names = aig
    nodes = [0] * (inputs + len(gates) + 1)
    for name, index in names["i"].items():
        nodes[index + 1] = values[name]

    def literal(number):
        value = nodes[number >> 1]
        return value ^ ONES if number & 1 else value

    for index, (first, second) in enumerate(gates):
        nodes[inputs + index + 1] = literal(first) & literal(second)
    return {name: literal(output_literals[index]) for name, index in names["o"].items()}


def support(aig, output):
    inputs, output_literals, gates, names = aig
    seen = set()
    found = set()
    stack = [output_literals[names["o"][output]] >> 1]
    while stack:
        node = stack.pop()
        if node in seen or node == 0:
            continue
        seen.add(node)
        if node <= inputs:
            found.add(node - 1)
        else:
            first, second = gates[node - inputs - 1]
            stack += [first >> 1, second >> 1]
    return found


def readers(aig, input_name, limit):
    inputs, output_literals, gates, names = aig
    fanout = {}
    for index, (first, second) in enumerate(gates):
        for node in (first >> 1, second >> 1):
            fanout.setdefault(node, []).append(inputs + index + 1)
    reached = set()
    stack = [names["i"][input_name] + 1]
    while stack:
        node = stack.pop()
        if node not in reached:
            reached.add(node)
            stack += fanout.get(node, [])
    found = [name for name, index in sorted(names["o"].items()) if output_literals[index] >> 1 in reached]
    return found[:limit]


# A removed register's partner is read in the netlist where the RTL reads the removed register, so the
# registers that only the netlist side reads at those outputs narrow the candidates down.
def partners_by_readers(register):
    rtl_inputs = {index: name for name, index in rtl[3]["i"].items()}
    netlist_inputs = {index: name for name, index in netlist[3]["i"].items()}
    narrowed = None
    for output in readers(rtl, f"{register}_reg.QN", 4):
        if output not in netlist[3]["o"]:
            continue
        rtl_names = {rtl_inputs[index] for index in support(rtl, output)}
        netlist_names = {netlist_inputs[index] for index in support(netlist, output)}
        only = {name[:-len("_reg.QN")] for name in netlist_names - rtl_names if name.endswith("_reg.QN")}
        narrowed = only if narrowed is None else narrowed & only
    return narrowed


rtl = read_aig(rtl_file)
netlist = read_aig(netlist_file)

# PATTERNS
# A quarter of the patterns are random. In the rest every register holds and every input carries one
# common bit, in half of them with a sixteenth of the bits flipped, so that wide compares see equal
# operands.
generator = random.Random(1)
common = generator.getrandbits(WIDTH)
random_part = (1 << (WIDTH // 4)) - 1
noisy_part = ((1 << (WIDTH // 2)) - 1) << (WIDTH // 2)
values = {}
for name in sorted(set(rtl[3]["i"]) | set(netlist[3]["i"])):
    shared = common ^ ONES if name.endswith(".QN") else common
    noise = ONES
    for _ in range(4):
        noise &= generator.getrandbits(WIDTH)
    value = generator.getrandbits(WIDTH) & random_part
    value |= shared & ~random_part & ~noisy_part
    value |= (shared ^ noise) & noisy_part
    values[name] = value
netlist_out = simulate(netlist, values)

# PARTNERS
# Each removed register gets a constant that it holds, or else the one netlist register with the same
# input and clock signatures. Matched registers take their partner's value and the search repeats,
# which resolves chains of copies.
pending = [line.strip() for line in open(removed_file) if line.strip()]
matches = {}
while True:
    rtl_out = simulate(rtl, values)
    found = False
    for register in list(pending):
        data = rtl_out[f"{register}_reg.D"]
        clock = rtl_out[f"{register}_reg.CLK"]
        literal = rtl[1][rtl[3]["o"][f"{register}_reg.D"]]
        partner = None
        if literal in (0, 1):
            partner = str(literal)
            values[f"{register}_reg.QN"] = ONES if literal == 0 else 0
        elif data not in (0, ONES):
            # A register that loads a constant or keeps its value holds that constant once loaded.
            for constant in (0, 1):
                trial = dict(values)
                trial[f"{register}_reg.QN"] = ONES if constant == 0 else 0
                if simulate(rtl, trial)[f"{register}_reg.D"] == (ONES if constant else 0):
                    partner = str(constant)
                    values = trial
                    break
        if partner is None:
            candidates = [name[:-len("_reg.D")] for name, signature in netlist_out.items()
                          if name.endswith("_reg.D") and signature == data]
            candidates = [other for other in candidates if netlist_out.get(f"{other}_reg.CLK") == clock]
            if len(candidates) > 1:
                narrowed = partners_by_readers(register)
                if narrowed is not None:
                    candidates = [other for other in candidates if other in narrowed]
            if len(candidates) == 1:
                partner = candidates[0]
                values[f"{register}_reg.QN"] = values[f"{partner}_reg.QN"]
        if partner is not None:
            matches[register] = partner
            pending.remove(register)
            found = True
    if not found:
        break

with open(match_file, "w") as handle:
    for register, partner in matches.items():
        handle.write(f"{register} {partner}\n")
print(f"removed registers matched {len(matches)}, left free {len(pending)}")
