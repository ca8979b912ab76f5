"""Index-domain reference model of Baldachin-SFB."""

from dataclasses import dataclass, field

import numpy as np

from coefficients import COEF_FRAC, side_taps

LEVELS = 3
ROUND = 8
LEVEL_OFFSET = 3  # rounds between a level and the one below it
OUTPUT_OFFSET = 2 * LEVEL_OFFSET * ROUND  # cycle of the level-3 read of output 0
SAMPLE_MAX = 32767
SAMPLE_MIN = -32768


@dataclass
class Slot:
    """One enabled period of a slot, as the switch fed it."""

    width: int
    base: int
    gain: int
    start_round: int
    samples: list  # (i, q) pairs, 12-bit two's complement values
    gaps: list = field(default_factory=list)  # (read rounds before, zero rounds)
    number: int = None  # slot number for CLIP; default its place in the list


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2(width):
    if width not in (1, 2, 4, 8):
        raise ValueError(f"slot width {width} is not 1, 2, 4 or 8")
    return width.bit_length() - 1


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def ingress(value, gain):
    return saturate((value * gain + 32) >> 6)


def full_scale(value):
    return any(int(rail) in (SAMPLE_MAX, SAMPLE_MIN) for rail in value)


def unit_of(slot, index):
    return slot.base + bitrev(index % slot.width, log2(slot.width))


# SCHEDULE WORDS

def word(valid, forward, child, lag):
    if not 0 <= child < 8 or not 0 <= lag < 64:
        raise ValueError(f"child {child} or lag {lag} out of range")
    return (valid << 15) | (forward << 14) | (child << 11) | (lag << 5)


def fields(value):
    return (value >> 15) & 1, (value >> 14) & 1, (value >> 11) & 7, (value >> 5) & 63


def lags(taps):
    """Level-2 and level-3 input lags for each slot width."""
    delay = 2 * ((taps - 3) // 4) + 1
    return {1: (0, 0), 2: (delay, 0), 4: (0, 3 * delay), 8: (0, (7 * delay - 1) // 2)}


def unit_widths(config):
    """Width of the slot covering each unit; units of no slot count as one wide."""
    widths = [1] * 8
    for width, base in config:
        log2(width)
        if base % width or base + width > 8:
            raise ValueError(f"slot of width {width} cannot start on unit {base}")
        for unit in range(base, base + width):
            if widths[unit] != 1:
                raise ValueError(f"unit {unit} is in two slots")
            widths[unit] = width
    return widths


def standard_schedule(config, frame_len, taps, orders=None):
    """Legal tables (level 1, 2, 3) of frame_len words for a slot configuration.

    config lists (width, base) of the enabled slots. orders, if given, is a
    list with one entry per round of the frame; each entry is a dictionary
    with keys "nodes1" (a permutation of the four level-1 nodes), "swap1",
    "swap2", "swap3" (four, two and four flags, upper child first) and "nodes2"
    (the order of the two level-2 nodes in each half). Without it every round
    takes nodes and children in ascending order.
    """
    if frame_len % ROUND or not ROUND <= frame_len <= 256:
        raise ValueError(f"FRAME_LEN {frame_len} is not a multiple of 8 up to 256")
    widths = unit_widths(config)
    lag = lags(taps)
    tables = [[], [], []]
    for round_index in range(frame_len // ROUND):
        order = orders[round_index % len(orders)] if orders else {}
        nodes1 = order.get("nodes1", [0, 1, 2, 3])
        swap1 = order.get("swap1", [0, 0, 0, 0])
        swap2 = order.get("swap2", [0, 0, 0, 0])
        nodes2 = order.get("nodes2", [[0, 1], [0, 1]])
        swap3 = order.get("swap3", [0, 0, 0, 0])

        for slot_pair, node in enumerate(nodes1):
            width = widths[2 * node]
            children = [2 * node, 2 * node + 1]
            if swap1[slot_pair]:
                children.reverse()
            for child in children:
                tables[0].append(word(1, int(width >= 2), child, 0))

        for half in range(2):
            for pair, node in enumerate(nodes2[half]):
                children = [2 * node, 2 * node + 1]
                if swap2[2 * half + pair]:
                    children.reverse()
                for child in children:
                    width = widths[2 * child]
                    tables[1].append(word(1, int(width >= 4), child, lag[width][0]))

        for pair in range(4):
            children = [0, 1]
            if swap3[pair]:
                children.reverse()
            for child in children:
                width = widths[4 * child]
                tables[2].append(word(1, int(width == 8), child, lag[width][1]))
    return tables


def random_orders(rng, rounds):
    """One random legal order per round."""
    orders = []
    for _ in range(rounds):
        orders.append({
            "nodes1": [int(v) for v in rng.permutation(4)],
            "swap1": [int(v) for v in rng.integers(0, 2, 4)],
            "swap2": [int(v) for v in rng.integers(0, 2, 4)],
            "nodes2": [[int(v) for v in rng.permutation(2)] for _ in range(2)],
            "swap3": [int(v) for v in rng.integers(0, 2, 4)],
        })
    return orders


# LEAF STREAMS

def leaf_streams(slots, rounds):
    """Ingress samples that level 1 reads from each unit in each round."""
    leaf = np.zeros((8, rounds, 2), dtype=np.int64)
    owner = np.full((8, rounds), -1)
    for number, slot in enumerate(slots):
        width = slot.width
        bits = log2(width)
        if len(slot.samples) % width:
            raise ValueError(f"slot {number} is not fed in whole rounds")
        gap_total = 0
        gaps = sorted(slot.gaps)
        for read in range(len(slot.samples) // width):
            gap_total = sum(length for before, length in gaps if before <= read)
            round_index = slot.start_round + read + gap_total
            if round_index >= rounds:
                break
            for position in range(width):
                unit = slot.base + bitrev(position, bits)
                if owner[unit, round_index] >= 0:
                    raise ValueError(f"unit {unit} is fed twice in round {round_index}")
                owner[unit, round_index] = number
                i, q = slot.samples[read * width + position]
                leaf[unit, round_index] = (ingress(i, slot.gain), ingress(q, slot.gain))
    return leaf


def ingress_clip(slots):
    """CLIP bits 7:0. Every sample that the switch delivered is written to its
    leaf queue, so a slot's bit follows from its samples and gain alone."""
    bits = 0
    for index, slot in enumerate(slots):
        number = index if slot.number is None else slot.number
        for i, q in slot.samples:
            if full_scale((ingress(i, slot.gain), ingress(q, slot.gain))):
                bits |= 1 << number
                break
    return bits


# ENGINE AND COMBINER

class Engine:
    """Filter state of every child of one level."""

    def __init__(self, children, taps):
        self.coef = side_taps(taps)
        self.k = (taps - 3) // 4
        self.length = 2 * self.k + 2
        self.state = np.zeros((children, self.length, 2), dtype=np.int64)

    def process(self, child, sample):
        state = self.state[child]
        state[1:] = state[:-1].copy()
        state[0] = sample
        even = np.zeros(2, dtype=np.int64)
        for i, coef in enumerate(self.coef):
            even += coef * (state[i] + state[self.length - 1 - i])
        odd = state[self.k] << COEF_FRAC
        return even, odd


def rotate_upper(value, index):
    i, q = int(value[0]), int(value[1])
    return [(i, q), (-q, i), (-i, -q), (q, -i)][index % 4]


def rotate_lower(value, index):
    i, q = int(value[0]), int(value[1])
    return [(i, q), (q, -i), (-i, -q), (-q, i)][index % 4]


def combine(lower, upper, index):
    rotated_upper = rotate_upper(upper, index)
    rotated_lower = rotate_lower(lower, index)
    half = 1 << (COEF_FRAC - 1)
    return tuple(saturate((u + l + half) >> COEF_FRAC)
                 for u, l in zip(rotated_upper, rotated_lower))


def base_index(level, t):
    r, p8 = divmod(t, ROUND)
    if level == 1:
        return r
    if level == 2:
        return 2 * (r - LEVEL_OFFSET) + p8 // 4
    return 4 * (r - 2 * LEVEL_OFFSET) + p8 // 2


# TREE

def run(slots, tables, frame_len, outputs, taps, swaps=()):
    """Output samples 0..outputs-1 at the east port, as an (outputs, 2) array.

    tables holds the three active tables at t = 0. swaps lists (t, tables)
    where a swap takes effect; t must be a multiple of frame_len.
    """
    return tree(slots, tables, frame_len, outputs, taps, swaps)[0]


def clip_status(slots, tables, frame_len, outputs, taps, swaps=()):
    """CLIP after a run that ended with output outputs-1, with run as for run().

    Node bit 7+L is set by a full-scale word that level L writes in a cycle up
    to the level-3 read of that last output. Forwarded words count, since the
    combiner writes them.
    """
    return ingress_clip(slots) | tree(slots, tables, frame_len, outputs, taps, swaps)[1]


def tree(slots, tables, frame_len, outputs, taps, swaps=()):
    """East-port samples and CLIP bits 10:8 of one run."""
    cycles = outputs + OUTPUT_OFFSET + ROUND
    rounds = cycles // ROUND + 1
    leaf = leaf_streams(slots, rounds)
    schedule = sorted([(0, tables)] + list(swaps), key=lambda item: item[0])
    for start, _ in schedule:
        if start % frame_len:
            raise ValueError(f"swap at t = {start} is not on a frame boundary")

    engines = [Engine(8 >> level, taps) for level in range(LEVELS)]
    inputs = [None, np.zeros((4, 2 * rounds + 2, 2), dtype=np.int64),
              np.zeros((2, 4 * rounds + 4, 2), dtype=np.int64)]
    result = np.zeros((outputs, 2), dtype=np.int64)
    pending = [None] * LEVELS
    active = 0
    node_clip = 0

    for t in range(cycles):
        while active + 1 < len(schedule) and schedule[active + 1][0] <= t:
            active += 1
        current = schedule[active][1]
        r, p8 = divmod(t, ROUND)
        for level in range(LEVELS):
            valid, forward, child, lag = fields(current[level][t % frame_len])
            base = base_index(level + 1, t)
            if child >= 8 >> level:
                raise ValueError(f"level {level + 1} names child {child} at t = {t}")
            sample = np.zeros(2, dtype=np.int64)
            if level == 0:
                if valid:
                    sample = leaf[child, r]
                elif leaf[child, r].any():
                    raise ValueError(f"unit {child} has data in round {r} but no read")
            elif valid and base - lag >= 0:
                sample = inputs[level][child, base - lag]
            even, odd = engines[level].process(child, sample)

            if p8 % 2 == 0:
                pending[level] = (child, forward, sample.copy(), even, odd)
                continue
            first_child, first_forward, first_sample, first_even, first_odd = pending[level]
            if first_child // 2 != child // 2 or first_child == child:
                raise ValueError(f"level {level + 1} pairs children {first_child} and {child}")
            if first_forward != forward:
                raise ValueError(f"level {level + 1} pair at t = {t} mixes modes")
            node = child // 2
            results = {first_child: (first_sample, first_even, first_odd),
                       child: (sample, even, odd)}
            lower = results[2 * node]
            upper = results[2 * node + 1]
            for phase in range(2):
                index = 2 * base + phase
                if index < 0:
                    continue
                if forward:
                    value = tuple(int(v) for v in (lower if phase == 0 else upper)[0])
                else:
                    value = combine(lower[1 + phase], upper[1 + phase], index)
                if t < outputs + OUTPUT_OFFSET and full_scale(value):
                    node_clip |= 1 << (8 + level)
                if level + 1 < LEVELS:
                    inputs[level + 1][node, index] = value
                elif index < outputs:
                    result[index] = value
    return result, node_clip


def pack(i, q, bits=16):
    mask = (1 << bits) - 1
    return ((i & mask) << 16) | (q & mask)
