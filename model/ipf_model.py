from collections import deque
from dataclasses import dataclass, replace

LINE_BYTES = 64
ADDR_LIMIT = 1 << 48
PAGE_4K = 1 << 12
PAGE_2M = 1 << 21
WALK_LINES = 16
MISS_WINDOW = 8
CONFIRM_PAIRINGS = 3
LEARNED_DESCRIPTORS = (60, 61, 62, 63)
LEARNED_CONTEXTS = (12, 13, 14, 15)

# Timing margins the cases keep to, so that the outcome does not depend on pipeline depth
PACKET_SETTLE = 4
ARM_SETTLE = 16
PAIRING_SPACING = 2 * MISS_WINDOW + 1
MISS_SKEW = 3

KIND_LEAF = 0
KIND_INDEX = 1

OP_WRITE = 1
OP_INVALIDATE = 2
OP_ARM = 3
OP_DISARM = 4
OP_CONTROL = 5


class AmbiguousCase(Exception):
    """The stimulus relies on an outcome that the interface leaves open."""


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def base_table_row(pc_hash, base):
    value = (pc_hash << 46) | (base >> 2)
    row = 0
    for i in range(8):
        row ^= (value >> (7 * i)) & 127
    return row


@dataclass(frozen=True)
class Descriptor:
    index_base: int
    index_bound: int
    target_base: int
    target_bound: int
    shift: int = 0
    elem64: bool = False
    ranged: bool = False
    paged: bool = False
    page_2mb: bool = False
    pc_hash: int = 0
    distance: int = 64
    next_valid: bool = False
    next: int = 0

    @property
    def elem_bytes(self):
        return 8 if self.elem64 else 4

    @property
    def page(self):
        return PAGE_2M if self.page_2mb else PAGE_4K

    @property
    def elements(self):
        return max(0, (self.index_bound - self.index_base) // self.elem_bytes)

    def element_addr(self, k):
        return self.index_base + k * self.elem_bytes

    def encode(self):
        bits = self.index_base
        bits |= self.index_bound << 48
        bits |= self.target_base << 96
        bits |= self.target_bound << 144
        bits |= self.shift << 192
        bits |= int(self.elem64) << 194
        bits |= int(self.ranged) << 195
        bits |= int(self.paged) << 196
        bits |= int(self.page_2mb) << 197
        bits |= self.pc_hash << 198
        bits |= self.distance << 208
        bits |= int(self.next_valid) << 218
        bits |= self.next << 219
        return bits

    @classmethod
    def decode(cls, bits):
        return cls(
            index_base=field(bits, 0, 48),
            index_bound=field(bits, 48, 48),
            target_base=field(bits, 96, 48),
            target_bound=field(bits, 144, 48),
            shift=field(bits, 192, 2),
            elem64=bool(field(bits, 194, 1)),
            ranged=bool(field(bits, 195, 1)),
            paged=bool(field(bits, 196, 1)),
            page_2mb=bool(field(bits, 197, 1)),
            pc_hash=field(bits, 198, 10),
            distance=field(bits, 208, 10),
            next_valid=bool(field(bits, 218, 1)),
            next=field(bits, 219, 6),
        )


# CONFIGURATION PACKETS

def packet_write(number, descriptor):
    return OP_WRITE | (number << 8) | (descriptor.encode() << 16)


def packet_invalidate(number):
    return OP_INVALIDATE | (number << 8)


def packet_arm(context, number, core):
    return OP_ARM | (context << 8) | (number << 16) | (core << 24)


def packet_disarm(context):
    return OP_DISARM | (context << 8)


def packet_control(learning=True, page_2mb=True, distance=64):
    return OP_CONTROL | (int(learning) << 16) | (int(page_2mb) << 17) | (distance << 18)


@dataclass
class Context:
    descriptor: Descriptor
    number: int
    core: int
    fresh: bool = True
    demand: int = 0
    next: int = 0


@dataclass
class Expected:
    maximum: int = 0
    parents: frozenset = frozenset()


class Memory:
    """Memory image that the L2 returns for index lines, zero where nothing is written."""

    def __init__(self):
        self.lines = {}

    def write(self, addr, value, size):
        for i in range(size):
            byte_addr = addr + i
            line = byte_addr >> 6
            data = self.lines.setdefault(line, bytearray(LINE_BYTES))
            data[byte_addr & 63] = (value >> (8 * i)) & 0xFF

    def write_array(self, base, values, size):
        for k, value in enumerate(values):
            self.write(base + k * size, value & ((1 << (8 * size)) - 1), size)

    def read(self, addr, size):
        data = self.lines.get(addr >> 6)
        if data is None:
            return 0
        offset = addr & 63
        return int.from_bytes(data[offset:offset + size], "little")

    def line_data(self, line):
        return bytes(self.lines.get(line, bytes(LINE_BYTES)))


class Model:
    def __init__(self, memory):
        self.memory = memory
        self.phase = 0
        self.expected = {}
        self.lost_lines = set()
        self.confirmations = []
        self.asks = {}
        self.producers = {}
        self.productions = {}
        self._sink = None
        self.now = 0
        self.reset()

    # STATE

    def reset(self):
        self.table = [None] * 64
        self.rows = [None] * 64
        self.contexts = [None] * 16
        self.learning = True
        self.page_2mb = True
        self.learned_distance = 64
        self.windows = [deque(maxlen=MISS_WINDOW) for _ in range(4)]
        self.base_rows = [{} for _ in range(4)]
        self.last_pairing = None
        self.last_pairing_of = {}
        self.turn = 0
        self.settle = {}
        self.confirmed_pcs = {}
        self.invalidated = {}

    def set_phase(self, phase):
        self.phase = phase
        self.expected.setdefault(phase, {})

    def lose_first_request(self, line):
        self.lost_lines.add(line)

    # CONFIGURATION

    def packet(self, t, data):
        op = field(data, 0, 8)
        if op == OP_WRITE:
            self.table[field(data, 8, 6)] = Descriptor.decode(field(data, 16, 256))
            self.rows[field(data, 8, 6)] = self.table[field(data, 8, 6)]
            self.invalidated.pop(field(data, 8, 6), None)
        elif op == OP_INVALIDATE:
            self.table[field(data, 8, 6)] = None
            self.invalidated[field(data, 8, 6)] = t
        elif op == OP_ARM:
            number = field(data, 16, 6)
            context = field(data, 8, 4)
            self._arm(t, context, number, field(data, 24, 2))
        elif op == OP_DISARM:
            context = field(data, 8, 4)
            self._unsettled(t, context, PACKET_SETTLE)
            self.contexts[context] = None
        elif op == OP_CONTROL:
            self.learning = bool(field(data, 16, 1))
            self.page_2mb = bool(field(data, 17, 1))
            self.learned_distance = field(data, 18, 10)

    def _arm(self, t, context, number, core, settle=PACKET_SETTLE):
        self._unsettled(t, context, settle)
        descriptor = self.table[number]
        self.contexts[context] = Context(descriptor, number, core) if descriptor else None
        if descriptor:
            self.settle[context].append(descriptor)

    def _unsettled(self, t, context, settle):
        old = self.contexts[context]
        self.settle[context] = [t + settle] + ([old.descriptor] if old else [])

    # OBSERVES

    def observe_cycle(self, t, loads):
        """loads: (port, pc_hash, size, addr, value) sampled at one edge."""
        self.now = t
        loads = sorted(loads)
        self._check_settled(t, loads)
        for context in self.contexts:
            if context is None:
                continue
            for port, pc_hash, size, addr, value in loads:
                if port == context.core and self._follows(context.descriptor, pc_hash, addr):
                    self._advance(context, addr)
        eligible = [load for load in loads if self._learns(load)]
        if len(eligible) > 1:
            raise AmbiguousCase(f"cycle {t}: two loads for the detector in one cycle")
        for port, pc_hash, size, addr, value in eligible:
            self._pair(t, port, pc_hash, size, addr, value)

    def _check_settled(self, t, loads):
        for number, (until, *descriptors) in self.settle.items():
            if t > until:
                continue
            for port, pc_hash, size, addr, value in loads:
                if any(d.pc_hash == pc_hash for d in descriptors):
                    raise AmbiguousCase(f"cycle {t}: load of PC hash {pc_hash:#x} while context {number} changes")

    @staticmethod
    def _follows(d, pc_hash, addr):
        return pc_hash == d.pc_hash and d.index_base <= addr < d.index_bound

    def _advance(self, context, addr):
        d = context.descriptor
        e = (addr - d.index_base) // d.elem_bytes
        if context.fresh or e < context.demand or e >= context.next:
            context.next = e + 1
        context.fresh = False
        context.demand = e
        last = min(context.demand + d.distance, d.elements - 1)
        while context.next <= last:
            line = d.element_addr(context.next) >> 6
            offsets = []
            while context.next <= last and d.element_addr(context.next) >> 6 == line:
                offsets.append(d.element_addr(context.next) & 63)
                context.next += 1
            # The tracker entry reads the row when it is allocated, valid or not, so a rewrite reaches the
            # context's later lines and an invalidation does not stop them.
            self._ask(line, self.rows[context.number], 0, offsets)

    # EXTRACTION

    def _ask(self, line, descriptor, level, offsets, carry=None):
        """One index-line request, and what each element of it yields. Every ask keeps, for each element, the
        requests that the element yields, so that fills whose first request can be timed are known."""
        self._expect(KIND_INDEX, line, None)
        ask = len(self.producers)
        self.producers[ask] = line
        elements = self.asks.setdefault(line, {}).setdefault(ask, [])
        if line in self.lost_lines:
            self.lost_lines.discard(line)
            elements.append([])
            return
        size = descriptor.elem_bytes
        outer = self._sink
        for offset in sorted(set(offsets)):
            self._sink = (ask, [])
            addr = (line << 6) + offset
            value = self.memory.read(addr, size)
            if not descriptor.ranged:
                self._target(descriptor, level, self._scaled_target(descriptor, value), line)
            elif offset + size < LINE_BYTES:
                self._walk(descriptor, level, value, self.memory.read(addr + size, size), line)
            else:
                self._expect(KIND_INDEX, line + 1, line, count=False)
                self._ask(line + 1, descriptor, level, [], carry=value)
            elements.append(self._sink[1])
        if carry is not None:
            self._sink = (ask, [])
            self._walk(descriptor, level, carry, self.memory.read((line << 6), size), line)
            elements.append(self._sink[1])
        self._sink = outer

    @staticmethod
    def _scaled_target(descriptor, value):
        """Target of a single-valued index, or None where the scaled index reaches 2^48. A paged descriptor
        wraps its sum modulo 2^48, since a learned base can lie below the array's offset."""
        scaled = value << descriptor.shift
        if scaled >= ADDR_LIMIT:
            return None
        target = descriptor.target_base + scaled
        return target % ADDR_LIMIT if descriptor.paged else target

    def _dropped(self, descriptor, target):
        if target is None or target >= ADDR_LIMIT or target >= descriptor.target_bound:
            return True
        return descriptor.paged and target < descriptor.target_bound - descriptor.page

    def _next_level(self, descriptor, level):
        if not descriptor.next_valid or level >= 2:
            return None
        following = self.table[descriptor.next]
        if following is None:
            raise AmbiguousCase(f"next level descriptor {descriptor.next} is not valid")
        return following

    def _unfollowed(self, descriptor, level):
        """A next level whose descriptor was invalidated, settled before the load that asks for its parent line, is
        not followed, so its targets give no request."""
        if not descriptor.next_valid or level >= 2 or self.table[descriptor.next] is not None:
            return False
        invalidated = self.invalidated.get(descriptor.next)
        return invalidated is not None and self.now - invalidated > PACKET_SETTLE

    def _target(self, descriptor, level, target, parent):
        if self._dropped(descriptor, target):
            return
        if self._unfollowed(descriptor, level):
            return
        following = self._next_level(descriptor, level)
        if following is None:
            self._expect(KIND_LEAF, target >> 6, parent)
            return
        if target % following.elem_bytes:
            raise AmbiguousCase(f"target {target:#x} is not aligned to its element")
        self._expect(KIND_INDEX, target >> 6, parent, count=False)
        self._ask(target >> 6, following, level + 1, [target & 63])

    def _walk(self, descriptor, level, first, last, parent):
        if last <= first:
            return
        if self._unfollowed(descriptor, level):
            return
        start = descriptor.target_base + (first << descriptor.shift)
        end = descriptor.target_base + (last << descriptor.shift)
        following = self._next_level(descriptor, level)
        first_line = start >> 6
        last_line = min((end - 1) >> 6, first_line + WALK_LINES - 1)
        for line in range(first_line, last_line + 1):
            low = max(start, line << 6)
            if self._dropped(descriptor, low):
                continue
            if following is None:
                self._expect(KIND_LEAF, line, parent)
                continue
            size = following.elem_bytes
            if start % size or end % size:
                raise AmbiguousCase(f"walk {start:#x} to {end:#x} is not aligned to its elements")
            high = min(end, (line + 1) << 6)
            self._expect(KIND_INDEX, line, parent, count=False)
            self._ask(line, following, level + 1, [a & 63 for a in range(low, high, size)])

    def _expect(self, kind, line, parent, count=True):
        entries = self.expected.setdefault(self.phase, {})
        entry = entries.setdefault((kind, line), Expected())
        if count:
            entry.maximum += 1
        if parent is not None:
            entry.parents = entry.parents | {parent}
            if self._sink is not None:
                self._sink[1].append((kind, line))
                self.productions.setdefault((kind, line), set()).add(self._sink[0])

    # LEARNING

    def miss(self, t, core, addr):
        if self.last_pairing_of.get(core) is not None and t - self.last_pairing_of[core] < MISS_SKEW:
            raise AmbiguousCase(f"cycle {t}: miss of core {core} too close after a pairing")
        self.windows[core].append((t, addr))

    def _learns(self, load):
        port, pc_hash, size, addr, value = load
        if not self.learning or size not in (2, 3):
            return False
        held = any(c is not None and c.core == port and c.descriptor.pc_hash == pc_hash for c in self.contexts)
        if held:
            return False
        if (port, pc_hash) in self.confirmed_pcs:
            raise AmbiguousCase(f"load of PC hash {pc_hash:#x} reaches the detector after its confirmation")
        return True

    def _pair(self, t, port, pc_hash, size, addr, value):
        if self.last_pairing is not None:
            gap = t - self.last_pairing
            if gap == 1:
                return
            if gap < PAIRING_SPACING:
                raise AmbiguousCase(f"cycle {t}: load {gap} cycles after a pairing")
        self.last_pairing = t
        self.last_pairing_of[port] = t
        addresses = [miss_addr for _, miss_addr in self.windows[port]]
        if len(set(addresses)) != len(addresses):
            raise AmbiguousCase(f"cycle {t}: one miss address twice in the window of core {port}")
        confirmed = []
        for miss_time, miss_addr in self.windows[port]:
            if t - miss_time < MISS_SKEW:
                raise AmbiguousCase(f"cycle {t}: miss of core {port} too close to the load")
            for shift in range(4):
                scaled = value << shift
                if scaled >= ADDR_LIMIT:
                    continue
                base = (miss_addr - scaled) % ADDR_LIMIT
                row = base_table_row(pc_hash, base)
                held = self.base_rows[shift].get(row)
                count = 1
                if held is not None and held[:2] == (pc_hash, base):
                    if held[2] >= CONFIRM_PAIRINGS:
                        raise AmbiguousCase(f"cycle {t}: a confirmed base of PC hash {pc_hash:#x} is seen again")
                    count = held[2] + 1
                self.base_rows[shift][row] = (pc_hash, base, count)
                if count == CONFIRM_PAIRINGS:
                    confirmed.append((shift, base, miss_addr))
        if not confirmed:
            return
        confirmed.sort()
        if len(confirmed) > 1 and confirmed[0][0] == confirmed[1][0]:
            raise AmbiguousCase(f"cycle {t}: two bases confirm at one shift")
        shift, base, miss_addr = confirmed[0]
        page = PAGE_2M if self.page_2mb else PAGE_4K
        index_base = addr & ~(page - 1)
        descriptor = Descriptor(
            index_base=index_base,
            index_bound=index_base + page,
            target_base=base,
            target_bound=(miss_addr & ~(page - 1)) + page,
            shift=shift,
            elem64=(size == 3),
            paged=True,
            page_2mb=self.page_2mb,
            pc_hash=pc_hash,
            distance=self.learned_distance,
        )
        number = LEARNED_DESCRIPTORS[self.turn]
        context = LEARNED_CONTEXTS[self.turn]
        self.turn = (self.turn + 1) % len(LEARNED_CONTEXTS)
        self.table[number] = descriptor
        self.rows[number] = descriptor
        self._arm(t, context, number, port, settle=ARM_SETTLE)
        self.confirmed_pcs[(port, pc_hash)] = t
        self.confirmations.append((t, pc_hash, descriptor))
