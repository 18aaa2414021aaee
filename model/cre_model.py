import math
import sys
from bisect import bisect_right
from dataclasses import dataclass, field
from itertools import product

# OPERATION KINDS
END = 0
LOOKUP = 1
DMA = 2
FILL = 3
TIMER = 4
IDLE = 5
REGISTER_WRITE = 6

TIMER_SLOTS = 48
PIN_ENTRIES = 32
CONTROL_RESET = 0x2A
TIMER_DEADLINE = 0x1000
INSERT_BY_COUNTER = (7, 6, 4, 2)

# A pin or arm accepted up to PIN_REACH edges after a miss protects it. An unpin, disarm or fill
# clear accepted within the next four edges may or may not reach it, and a change of the pin
# overflow is given a wider margin because the specification states no edge for it.
PIN_REACH = 3
RELEASE_REACH = 4
FILL_UNCERTAIN = range(1, 5)
OVERFLOW_UNCERTAIN = range(-6, 5)


class CaseError(Exception):
    pass


# WORD PACKING
def lookup_word(set_index, hit, way, conn, conn_class, length):
    return set_index | hit << 9 | way << 10 | conn << 13 | conn_class << 37 | length << 41


def dma_word(set_index, way, pin, engine=0):
    return set_index | way << 9 | pin << 12 | engine << 13


def fill_word(set_index, way, ok, rrpv):
    return set_index | way << 9 | ok << 12 | rrpv << 13


def timer_word(deadline, slot, arm, set_index, way, window=0, always=1):
    return deadline | slot << 16 | arm << 24 | set_index << 25 | way << 34 | window << 37 | always << 39


def victim_word(set_index, way, none, insert):
    return set_index | way << 9 | none << 12 | insert << 13


def operation(kind, payload=0):
    return kind << 60 | payload


def idle(count):
    return operation(IDLE, count)


def register_write(address, data):
    return operation(REGISTER_WRITE, address << 32 | data)


@dataclass
class Lookup:
    set: int
    hit: int
    way: int
    conn: int
    conn_class: int
    length: int


def decode_lookup(word):
    return Lookup(word & 0x1FF, word >> 9 & 1, word >> 10 & 7, word >> 13 & 0xFFFFFF,
                  word >> 37 & 0xF, word >> 41 & 0x7F)


def decode_dma(word):
    return word & 0x1FF, word >> 9 & 7, word >> 12 & 1, word >> 13 & 7


def decode_fill(word):
    return word & 0x1FF, word >> 9 & 7, word >> 12 & 1, word >> 13 & 7


def decode_timer(word):
    return dict(deadline=word & 0xFFFF, slot=word >> 16 & 0xFF, arm=word >> 24 & 1,
                set=word >> 25 & 0x1FF, way=word >> 34 & 7, window=word >> 37 & 3,
                always=word >> 39 & 1)


# ESTIMATOR ARITHMETIC
def estimate_location(conn):
    index = (conn & 0xFFF) ^ (conn >> 12)
    return index & 3, index >> 2 & 0xFF, index >> 10, conn >> 16 & 0xFF


def connection(index, tag, alias=0):
    """Connection number with the given estimate index and tag, alias choosing among equal pairs."""
    high = tag << 4 | alias
    return tag << 16 | alias << 12 | (index ^ high) & 0xFFF


def saturate_byte(value):
    return min(max(value, 0), 255)


def epoch_distance(epoch, stamp):
    return min((epoch - stamp) % 256, 31)


def reuse_step(estimate, distance):
    difference = 8 * distance - estimate + 2
    assert -512 <= difference < 512
    return saturate_byte(estimate + (difference >> 2))


def traffic_step(estimate, length):
    difference = min(2 * length, 255) - estimate + 4
    assert -512 <= difference < 512
    return saturate_byte(estimate + (difference >> 3))


def pack_entry(tag, stamp, reuse, traffic):
    return tag | stamp << 8 | reuse << 16 | traffic << 24


def unpack_entry(entry):
    return entry & 0xFF, entry >> 8 & 0xFF, entry >> 16 & 0xFF, entry >> 24 & 0xFF


# PREDICTOR AND SAMPLER
def signature(conn_class, reuse, traffic):
    return conn_class << 10 | (reuse >> 3) << 5 | traffic >> 3


def predictor_location(sig):
    return sig & 1, sig >> 1 & 0xFF, sig >> 9


def sampled(set_index):
    return set_index & 0xF == 0


def sampler_location(set_index, way):
    return (set_index >> 4) << 1 | way >> 2, way & 3


# SET STATE
def rrpv(byte):
    return byte & 7


def is_valid(byte):
    return byte >> 3 & 1


def is_pending(byte):
    return byte >> 5 & 1


def hit_byte(byte):
    hits = min((byte >> 6) + 1, 3)
    return (byte & 0x28) | 0x10 | hits << 6


def choose_victim(row, mask, insert):
    """Return (way or None, new row) for a miss on a row of eight set-state bytes."""
    open_ways = [way for way in range(8) if not (mask >> way & 1) and not is_pending(row[way])]
    if not open_ways:
        return None, list(row)
    empty = [way for way in open_ways if not is_valid(row[way])]
    new_row = list(row)
    if empty:
        way = empty[0]
    else:
        most = max(rrpv(row[way]) for way in open_ways)
        way = next(way for way in open_ways if rrpv(row[way]) == most)
        step = 7 - most
        new_row = [(byte & 0xF8) | min(rrpv(byte) + step, 7) for byte in row]
    new_row[way] = 0x20 | insert
    return way, new_row


# ENGINE STATE
class Engine:
    """Memories, control and counters, updated one accepted operation at a time."""

    def __init__(self):
        self.estimates = [[[0] * 4 for _ in range(256)] for _ in range(4)]
        self.set_state = [[[7] * 8 for _ in range(128)] for _ in range(4)]
        self.predictor = [[[1] * 32 for _ in range(256)] for _ in range(2)]
        self.sampler = [[0] * 4 for _ in range(64)]
        self.control = CONTROL_RESET
        self.indirect_address = 0
        self.indirect_data = [0] * 4
        self.lookups = 0
        self.misses = 0
        self.no_victims = 0
        self.issued = {}

    @property
    def hold(self):
        return self.control & 1

    def epoch(self):
        return self.lookups // 64 % 256

    def row(self, set_index):
        return self.set_state[set_index & 3][set_index >> 2]

    def estimate(self, conn, length, epoch):
        bank, row, entry, tag = estimate_location(conn)
        old_tag, stamp, reuse, traffic = unpack_entry(self.estimates[bank][row][entry])
        if old_tag == tag:
            reuse = reuse_step(reuse, epoch_distance(epoch, stamp))
            traffic = traffic_step(traffic, length)
        else:
            reuse = 248
            traffic = min(2 * length, 255)
        self.estimates[bank][row][entry] = pack_entry(tag, epoch, reuse, traffic)
        return reuse, traffic

    def counter(self, sig):
        bank, row, index = predictor_location(sig)
        return self.predictor[bank][row][index]

    def train(self, sig, step):
        bank, row, index = predictor_location(sig)
        self.predictor[bank][row][index] = min(max(self.predictor[bank][row][index] + step, 0), 3)

    def insertion(self, sig):
        if self.control >> 1 & 1:
            return INSERT_BY_COUNTER[self.counter(sig)]
        return self.control >> 2 & 7

    def lookup(self, lookup, masks, overflow):
        """Apply one lookup. masks lists every pin mask the block may see. Returns the victim word or None."""
        if self.hold:
            raise CaseError("lookup offered while CTRL.hold is set")
        epoch = self.epoch()
        self.lookups += 1
        reuse, traffic = self.estimate(lookup.conn, lookup.length, epoch)
        row = self.row(lookup.set)
        sampler_on = self.control >> 5 & 1 and sampled(lookup.set)

        if lookup.hit:
            row[lookup.way] = hit_byte(row[lookup.way])
            if sampler_on:
                history_row, word = sampler_location(lookup.set, lookup.way)
                entry = self.sampler[history_row][word]
                if entry >> 15 & 1 and not entry >> 14 & 1:
                    self.sampler[history_row][word] = entry | 1 << 14
                    self.train(entry & 0x3FFF, +1)
            return None

        self.misses += 1
        sig = signature(lookup.conn_class, reuse, traffic)
        insert = self.insertion(sig)
        if overflow:
            outcomes = {(None, tuple(row))}
        else:
            outcomes = set()
            for mask in masks:
                way, new_row = choose_victim(row, mask, insert)
                outcomes.add((way, tuple(new_row)))
        if len(outcomes) != 1:
            raise CaseError(f"victim of set {lookup.set:#x} depends on pin timing: {sorted(outcomes, key=str)}")
        way, new_row = outcomes.pop()
        if way is None:
            self.no_victims += 1
            return victim_word(lookup.set, 0, 1, 0)
        row[:] = new_row
        self.issued[(lookup.set, way)] = insert
        if sampler_on:
            history_row, word = sampler_location(lookup.set, way)
            entry = self.sampler[history_row][word]
            if entry >> 15 & 1 and not entry >> 14 & 1:
                self.train(entry & 0x3FFF, -1)
            self.sampler[history_row][word] = 1 << 15 | sig
        return victim_word(lookup.set, way, 0, insert)

    def fill(self, set_index, way, ok, value):
        row = self.row(set_index)
        row[way] = (value | 8) if ok else 7

    def register_write(self, address, data):
        if address == 0x004:
            self.control = data & 0x3F
        elif address == 0x100:
            self.indirect_address = data & 0xFF0F
        elif 0x110 <= address <= 0x11C and address % 4 == 0:
            self.indirect_data[(address - 0x110) // 4] = data
        elif address == 0x104 and data == 2:
            self.indirect_write()

    def indirect_write(self):
        memory = self.indirect_address & 0xF
        row = self.indirect_address >> 8
        data = sum(word << 32 * index for index, word in enumerate(self.indirect_data))
        if not self.hold:
            raise CaseError("indirect write while the engine is not held")
        if memory <= 3:
            self.estimates[memory][row] = [data >> 32 * entry & 0xFFFFFFFF for entry in range(4)]
        elif memory <= 7 and row < 128:
            self.set_state[memory - 4][row] = [data >> 8 * way & 0xFF for way in range(8)]
        elif memory <= 9:
            self.predictor[memory - 8][row] = [data >> 2 * index & 3 for index in range(32)]
        elif memory == 10 and row < 64:
            self.sampler[row] = [data >> 16 * word & 0xFFFF for word in range(4)]
        else:
            raise CaseError(f"indirect write to memory {memory} row {row} is refused by the block")

    # MEMORY IMAGES
    def estimate_rows(self):
        return [sum(entry << 32 * index for index, entry in enumerate(row))
                for bank in self.estimates for row in bank]

    def set_state_rows(self):
        return [sum(byte << 8 * way for way, byte in enumerate(row))
                for bank in self.set_state for row in bank]

    def predictor_rows(self):
        return [sum(counter << 2 * index for index, counter in enumerate(row))
                for bank in self.predictor for row in bank]

    def sampler_rows(self):
        return [sum(word << 16 * index for index, word in enumerate(row)) for row in self.sampler]


# PIN TABLE AND TIMER SLOTS
class Protection:
    """DMA pin table and timer slots, with a snapshot of the pinned ways after every change."""

    def __init__(self):
        self.entries = {}
        self.overflow = 0
        self.unpin_errors = 0
        self.slots = {}
        self.timer_errors = 0
        self.edges = [-1]
        self.pinned = [frozenset()]
        self.overflowed = [False]
        self.overflow_changes = []

    def dma(self, set_index, way, pin):
        key = (set_index, way)
        if pin:
            if key in self.entries and self.entries[key] < 63:
                self.entries[key] += 1
            elif key not in self.entries and len(self.entries) < PIN_ENTRIES:
                self.entries[key] = 1
            else:
                self.overflow += 1
        elif key in self.entries:
            self.entries[key] -= 1
            if not self.entries[key]:
                del self.entries[key]
        elif self.overflow:
            self.overflow -= 1
        else:
            self.unpin_errors += 1

    def timer(self, fields):
        if fields["slot"] >= TIMER_SLOTS:
            self.timer_errors += 1
        elif fields["arm"]:
            self.slots[fields["slot"]] = (fields["set"], fields["way"])
        else:
            self.slots.pop(fields["slot"], None)

    def record(self, edge):
        self.edges.append(edge)
        self.pinned.append(frozenset(self.entries) | frozenset(self.slots.values()))
        self.overflowed.append(self.overflow > 0)
        if self.overflowed[-1] != self.overflowed[-2]:
            self.overflow_changes.append(edge)

    def decision(self, set_index, edge):
        """Pin masks that a miss accepted at edge may see, and the overflow state."""
        base = bisect_right(self.edges, edge) - 1
        for change_edge in self.overflow_changes:
            if change_edge - edge in OVERFLOW_UNCERTAIN:
                raise CaseError(f"pin overflow changes at edge {change_edge}, too close to the miss at {edge}")
        certain = 0
        unsure = []
        for way in range(8):
            key = (set_index, way)
            value = key in self.pinned[base]
            changes = []
            for index in range(base + 1, len(self.edges)):
                offset = self.edges[index] - edge
                if offset > RELEASE_REACH:
                    break
                if (key in self.pinned[index]) != value:
                    value = not value
                    changes.append((offset, value))
            if not changes:
                certain |= (key in self.pinned[base]) << way
            elif len(changes) == 1 and changes[0][1]:
                certain |= (changes[0][0] <= PIN_REACH) << way
            else:
                unsure.append(way)
        masks = []
        for choice in product((0, 1), repeat=len(unsure)):
            masks.append(certain | sum(bit << way for bit, way in zip(choice, unsure)))
        return masks, self.overflowed[base]


# STREAM
@dataclass
class Result:
    engine: Engine
    protection: Protection
    victims: list
    trace: list = field(default_factory=list)


def parse(words):
    operations = []
    for word in words:
        kind = word >> 60
        if kind == END:
            return operations
        if kind > REGISTER_WRITE:
            raise CaseError(f"unknown operation word {word:#018x}")
        operations.append((kind, word & (1 << 60) - 1))
    raise CaseError("operation stream has no end word")


def acceptance_edges(operations):
    """Edge of each operation, one edge after the previous transfer plus any idle cycles."""
    edges = []
    cursor = 0
    for kind, payload in operations:
        if kind == IDLE:
            edges.append(None)
            cursor += payload & 0xFFFFFFFF
        else:
            edges.append(cursor)
            cursor += 1
    return edges


def check_rules(operations, edges):
    """Reject a stream whose outcome the specification leaves open at transaction level."""
    lookups = [(edge, decode_lookup(payload)) for (kind, payload), edge in zip(operations, edges)
               if kind == LOOKUP]
    lookup_edges = [edge for edge, _ in lookups]
    by_set = {}
    for edge, lookup in lookups:
        by_set.setdefault(lookup.set, []).append((edge, lookup))

    # estimate bank spacing
    banks = [estimate_location(lookup.conn)[0] for _, lookup in lookups]
    for index in range(len(banks) - 2):
        window = banks[index:index + 3]
        if max(window.count(bank) for bank in window) > 2:
            raise CaseError(f"lookups {index} to {index + 2} read one estimate bank three times")
    for latency in (1, 2, 3):
        for bank in range(4):
            reads = sorted({edge + 1 for (edge, _), b in zip(lookups, banks) if b == bank})
            read_set = set(reads)
            depth = 0
            cycle = 0
            for read in reads:
                # drain through the free cycles up to this update's arrival
                while cycle < read + latency:
                    if cycle not in read_set and depth:
                        depth -= 1
                    cycle += 1
                depth += 1
                if depth > 3:
                    raise CaseError(f"estimate bank {bank} write-back queue could fill at cycle {cycle}")

    # per-operation timing rules
    for index, ((kind, payload), edge) in enumerate(zip(operations, edges)):
        following = operations[index + 1] if index + 1 < len(operations) else None
        if kind == LOOKUP and sampled(decode_lookup(payload).set):
            if following is not None and not (following[0] == IDLE and following[1] >= 20):
                raise CaseError(f"sampled-set lookup at edge {edge} is not followed by 20 idle cycles")
        elif kind == FILL:
            set_index, way, _, _ = decode_fill(payload)
            for lookup_edge, lookup in by_set.get(set_index, []):
                if edge - lookup_edge in FILL_UNCERTAIN and (not lookup.hit or lookup.way == way):
                    raise CaseError(f"fill of set {set_index:#x} at edge {edge} races a lookup at {lookup_edge}")
            following_lookup = bisect_right(lookup_edges, edge)
            if following_lookup < len(lookup_edges) and lookup_edges[following_lookup] - edge <= 4:
                raise CaseError(f"fill at edge {edge} is followed by a lookup at {lookup_edges[following_lookup]}")
        elif kind == REGISTER_WRITE:
            before = operations[index - 1] if index else None
            for neighbour in (before, following):
                if neighbour is not None and neighbour[0] != REGISTER_WRITE and not (
                        neighbour[0] == IDLE and neighbour[1] >= 16):
                    raise CaseError(f"register write at edge {edge} is not bracketed by 16 idle cycles")
        elif kind == TIMER:
            fields = decode_timer(payload)
            if fields["arm"] and fields["slot"] < TIMER_SLOTS:
                if not fields["always"] or fields["deadline"] != TIMER_DEADLINE:
                    raise CaseError(f"timer arm at edge {edge} is not an always-armed arm at {TIMER_DEADLINE:#x}")


def run(words):
    operations = parse(words)
    edges = acceptance_edges(operations)
    check_rules(operations, edges)

    # pins and timers first, so that a miss sees those accepted after it
    protection = Protection()
    released = {}
    for (kind, payload), edge in zip(operations, edges):
        if kind == DMA:
            set_index, way, pin, _ = decode_dma(payload)
            protection.dma(set_index, way, pin)
            if not pin:
                released.setdefault(set_index, []).append(edge)
        elif kind == TIMER:
            fields = decode_timer(payload)
            if fields["slot"] < TIMER_SLOTS and fields["slot"] in protection.slots:
                released.setdefault(protection.slots[fields["slot"]][0], []).append(edge)
            protection.timer(fields)
        else:
            continue
        protection.record(edge)

    engine = Engine()
    victims = []
    trace = []
    for (kind, payload), edge in zip(operations, edges):
        if kind == LOOKUP:
            lookup = decode_lookup(payload)
            for release_edge in released.get(lookup.set, []):
                if 0 < edge - release_edge <= 6:
                    raise CaseError(f"lookup of set {lookup.set:#x} at edge {edge} follows a release at {release_edge}")
            masks, overflow = protection.decision(lookup.set, edge) if not lookup.hit else ([0], False)
            victim = engine.lookup(lookup, masks, overflow)
            if victim is not None:
                victims.append(victim)
            trace.append((edge, lookup, victim))
        elif kind == FILL:
            set_index, way, ok, value = decode_fill(payload)
            if engine.hold:
                raise CaseError("fill offered while CTRL.hold is set")
            engine.fill(set_index, way, ok, value)
        elif kind == REGISTER_WRITE:
            engine.register_write(payload >> 32 & 0xFFF, payload & 0xFFFFFFFF)
    return Result(engine, protection, victims, trace)


# FILTER STUDY
def sequence(seed, count, top):
    """Piecewise-constant test input with short bursts, from a 32-bit xorshift generator."""
    state = seed
    samples = []
    level = 0

    def draw():
        nonlocal state
        state ^= state << 13 & 0xFFFFFFFF
        state ^= state >> 17
        state ^= state << 5 & 0xFFFFFFFF
        return state

    while len(samples) < count:
        level = draw() % (top + 1)
        for _ in range(4 + draw() % 60):
            jitter = draw() % 8
            value = level + (1 if jitter == 0 else -1 if jitter == 1 else 0)
            samples.append(min(max(value, 0), top))
    return samples[:count]


def bit_true(samples, extra_bits, shift, input_bits):
    top = (1 << input_bits + extra_bits) - 1
    state = samples[0] << extra_bits
    outputs = []
    for sample in samples:
        state = min(max(state + ((sample << extra_bits) - state + (1 << shift - 1) >> shift), 0), top)
        outputs.append(state / (1 << extra_bits))
    return outputs


def floating(samples, shift):
    gain = 1 / (1 << shift)
    state = float(samples[0])
    outputs = []
    for sample in samples:
        state += gain * (sample - state)
        outputs.append(state)
    return outputs


def study():
    filters = (("R", 2, 5, 3, sequence(0x2545F491, 4000, 31)),
               ("T", 3, 7, 1, sequence(0x9E3779B9, 4000, 127)))

    # chosen formats against the estimator functions
    for name, shift, input_bits, chosen, samples in filters:
        step = reuse_step if name == "R" else traffic_step
        state = samples[0] << chosen
        for sample, output in zip(samples, bit_true(samples, chosen, shift, input_bits)):
            state = step(state, sample)
            assert state == output * (1 << chosen)

    print("Bit-true against floating point, chosen formats, 4000 samples")
    print(f"{'estimate':<10}{'format':<8}{'max error':>10}{'mean error':>12}{'SNR dB':>8}")
    for name, shift, input_bits, chosen, samples in filters:
        reference = floating(samples, shift)
        outputs = bit_true(samples, chosen, shift, input_bits)
        errors = [q - f for q, f in zip(outputs, reference)]
        print(f"{name:<10}{f'Q{input_bits}.{chosen}':<8}{max(map(abs, errors)):>10.3f}"
              f"{sum(errors) / len(errors):>12.3f}{snr(reference, outputs):>8.1f}")

    print()
    print("Output SNR in dB against extra fractional bits")
    print(f"{'estimate':<10}" + "".join(f"{bits:>8}" for bits in range(5)))
    for name, shift, input_bits, _, samples in filters:
        reference = floating(samples, shift)
        figures = [snr(reference, bit_true(samples, bits, shift, input_bits)) for bits in range(5)]
        print(f"{name:<10}" + "".join(f"{figure:>8.1f}" for figure in figures))


def snr(reference, outputs):
    signal = sum(value * value for value in reference)
    noise = sum((q - f) ** 2 for q, f in zip(outputs, reference))
    return 10 * math.log10(signal / noise)


if __name__ == "__main__":
    if sys.argv[1:] == ["study"]:
        study()
    else:
        sys.exit("usage: cre_model.py study")
