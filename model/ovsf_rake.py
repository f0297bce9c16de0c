# OVSF rake reference model

import math
from dataclasses import dataclass, field

import numpy as np

SAMPLES_PER_SLOT = 5120
CHIPS_PER_SLOT = 2560
SLOTS_PER_FRAME = 15
CHIPS_PER_FRAME = CHIPS_PER_SLOT * SLOTS_PER_FRAME
ALIGN_DELAY = 255
BLOCK_SAMPLES = 1024
BLOCK_CHIPS = 512
STAGES = 9
NODES = 1020
FINGERS = 3
ENERGY_MAX = 2**32 - 1
LIST_ENTRIES = 16
GOLD_Q_OFFSET = 131072
REVISIONS = ("base", "sttd")
BLOCKS_PER_SLOT = 5
STORE_BASE = 496

# Strobe codes of the searcher link
STROBE_SLOT = 1
STROBE_FRAME = 2

# Register offsets
CTRL = 0x004
CODE = 0x008
WINDOW = 0x00C
THRESHOLD = 0x010
RULE = 0x014
COMB_SHIFT = 0x018
COMMIT = 0x01C
OVERRUN_COUNT = 0x024
PAIR_DROP_COUNT = 0x0C8
SHADOW_BASE = 0x040

CTRL_RUN = 1
CTRL_AUTO = 2
CTRL_CPICH_EN = 4
CTRL_PCCPCH_EN = 8
CTRL_STTD = 0x10
CTRL_PCCPCH_STTD = 0x20
CTRL_MASK = {"base": 0xF, "sttd": 0x3F}

ENTRY_VALID = 1 << 31
ENTRY_PAIR = 1 << 30
ENTRY_PHASE = 1 << 29
ENTRY_OFFSET_SHIFT = 20
ENTRY_OFFSET = 7 << ENTRY_OFFSET_SHIFT
ENTRY_MASK = 0x800F01FF
ENTRY_MASKS = {"base": ENTRY_MASK, "sttd": ENTRY_MASK | ENTRY_PAIR | ENTRY_PHASE | ENTRY_OFFSET}

# A write of index k starts after the fe_valid of sample k - 1 and lands
# before the fe_valid of sample k + 3. The model refuses a write that may land
# on either side of a sampling point, one sample early included, because it
# does not model the cycle.
WRITE_LANDED = 3

# A block's pair drops are counted before its block time ends, which the
# budget puts before 6,000 cycles.
BLOCK_DONE_SAMPLES = 6000 // 16 + 1

# Blocks of an evidence period that the scheduler counts, at most
PERIOD_BLOCKS_MAX = 16


class TimingError(ValueError):
    pass


def node_index(stage, code):
    return (1 << stage) - 4 + code


def entry_word(stage, code, valid=True, pair=False, phase=False, offset=0):
    return (ENTRY_VALID if valid else 0) | (ENTRY_PAIR if pair else 0) | (ENTRY_PHASE if phase else 0) | \
        (offset << ENTRY_OFFSET_SHIFT) | (stage << 16) | code


def entry_fields(word):
    return bool(word >> 31 & 1), word >> 16 & 0xF, word & 0x1FF


def entry_pairing(word):
    return bool(word & ENTRY_PAIR), bool(word & ENTRY_PHASE)


def entry_offset(word):
    return word >> ENTRY_OFFSET_SHIFT & 7


def entry_legal(word, revision="base", sttd=False):
    """Whether a committed entry stays valid. The pairing fields are judged
    only while diversity decoding is in effect."""
    valid, stage, code = entry_fields(word)
    if revision == "sttd" and sttd:
        pair, phase = entry_pairing(word)
        if pair and phase and stage != 8:
            return False
        if pair and stage == STAGES and entry_offset(word) >= BLOCKS_PER_SLOT:
            return False
    return valid and 2 <= stage <= 9 and code < (1 << stage)


def entry_key(word):
    """The fields of an entry whose change drops its stored half. OFFSET
    counts only for a pairwise SF 512 entry."""
    pair, _ = entry_pairing(word)
    if not (pair and entry_fields(word)[1] == STAGES):
        word &= ~ENTRY_OFFSET
    return word


def window_length(value):
    value &= 7
    if value == 0:
        return 1
    return min(value, 5)


# Scrambling code

_gold_cache = {}


def gold_chips(number, length=CHIPS_PER_FRAME):
    """I and Q chip bits of downlink scrambling code `number`, as the
    generator steps them from chip 0 of a frame."""
    key = (number, length)
    if key in _gold_cache:
        return _gold_cache[key]

    # Load x(0..17) and step it n times
    x = 1
    for _ in range(number):
        feedback = (x ^ (x >> 7)) & 1
        x = (x >> 1) | (feedback << 17)
    y = (1 << 18) - 1

    chip_i = np.empty(length, dtype=np.uint8)
    chip_q = np.empty(length, dtype=np.uint8)
    x_taps = (1 << 4) | (1 << 6) | (1 << 15)
    y_taps = sum(1 << t for t in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15))
    for i in range(length):
        chip_i[i] = (x ^ y) & 1
        chip_q[i] = (bin(x & x_taps).count("1") + bin(y & y_taps).count("1")) & 1
        x_feedback = (x ^ (x >> 7)) & 1
        y_feedback = (y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1
        x = (x >> 1) | (x_feedback << 17)
        y = (y >> 1) | (y_feedback << 17)

    _gold_cache[key] = (chip_i, chip_q)
    return chip_i, chip_q


# Finger descrambling

def descramble(sample_i, sample_q, bit_i, bit_q):
    """Captured I and Q of samples times the conjugate code, clamped to
    [-127, 127]."""
    code_i = 1 - 2 * bit_i.astype(np.int64)
    code_q = 1 - 2 * bit_q.astype(np.int64)
    x = sample_i.astype(np.int64)
    y = sample_q.astype(np.int64)
    u = x * code_i + y * code_q
    v = y * code_i - x * code_q
    return np.clip(u >> 1, -127, 127), np.clip(v >> 1, -127, 127)


def capture_words(bank):
    """Capture bank words of a block, finger f in bits [16f+15:16f] with I in
    the upper byte."""
    words = np.zeros(len(bank), dtype=np.uint64)
    for finger in range(bank.shape[1]):
        half = (bank[:, finger, 0] & 0xFF) << 8 | (bank[:, finger, 1] & 0xFF)
        words |= half.astype(np.uint64) << np.uint64(16 * finger)
    return words


# FHT

def fht(bank):
    """Stage outputs 1 to 9 of a captured block.

    `bank` is (512, fingers, 2) in address order. Each stage is returned in
    write order, so address a of stage k holds symbol a >> k of code
    a mod 2^k.
    """
    butterfly = np.arange(256)
    source = np.asarray(bank, dtype=np.int64)
    stages = []
    for stage in range(1, STAGES + 1):
        half = 1 << (stage - 1)
        symbol = butterfly >> (stage - 1)
        pair = butterfly & (half - 1)
        operand_a = source[symbol * (half << 1) + pair]
        operand_b = source[symbol * (half << 1) + pair + half]

        result = np.empty_like(source)
        if stage < STAGES:
            result[0::2] = operand_a + operand_b
            result[1::2] = operand_a - operand_b
        else:
            result[0::2] = (operand_a + operand_b + 1) >> 1
            result[1::2] = (operand_a - operand_b + 1) >> 1
        stages.append(result)
        source = result
    return stages


def tap_address_fields(stage):
    address = np.arange(BLOCK_CHIPS)
    return address & ((1 << stage) - 1), address >> stage


# Energy update

def tap_energy(values):
    """Energy of each tap of a stage: the sum over fingers of
    (I^2 + Q^2) >> 8."""
    squares = values[..., 0] ** 2 + values[..., 1] ** 2
    return (squares >> 8).sum(axis=1)


def block_energy(stages):
    """Sum of tap energies per node over one block, indexed by node."""
    sums = np.zeros(NODES, dtype=np.int64)
    for stage in range(2, STAGES + 1):
        energy = tap_energy(stages[stage - 1])
        per_code = energy.reshape(BLOCK_CHIPS >> stage, 1 << stage).sum(axis=0)
        start = node_index(stage, 0)
        sums[start:start + (1 << stage)] = per_code
    return sums


def energy_update(words, sums, first):
    """Node words after one block. Every tap adds a non-negative amount, so
    the tap-by-tap saturating sum equals the saturated block sum."""
    base = np.zeros(NODES, dtype=np.int64) if first else words.astype(np.int64)
    return np.minimum(base + sums, ENERGY_MAX)


# Scheduler

def is_fixed_related(stage, code):
    if stage <= 7:
        return code == 0
    if stage == 8:
        return code <= 1
    return code <= 3


def schedule(words, blocks, threshold, evidence, split_shift):
    """Nodes selected by the rule over a period of `blocks` blocks, in visit
    order, at most 14."""
    energy = {}
    for stage in range(2, STAGES + 1):
        for code in range(1 << stage):
            value = int(words[node_index(stage, code)])
            energy[(stage, code)] = value * 4 if stage == STAGES else value

    split = {}
    for stage in range(2, STAGES + 1):
        pairs = blocks << (8 - stage) if stage < STAGES else 0
        for code in range(1 << stage):
            if stage == STAGES:
                split[(stage, code)] = True
                continue
            smaller = min(energy[(stage + 1, 2 * code)], energy[(stage + 1, 2 * code + 1)])
            split[(stage, code)] = (smaller << split_shift) >= energy[(stage, code)] or pairs < evidence

    selected = []
    chosen = set()
    for stage in range(2, STAGES + 1):
        for code in range(1 << stage):
            if len(selected) == LIST_ENTRIES - 2:
                return selected
            if energy[(stage, code)] < threshold:
                continue
            if not split[(stage, code)]:
                continue
            # A fixed entry and its ancestors are never selected, so their children stay open
            if stage > 2 and split[(stage - 1, code >> 1)] and not is_fixed_related(stage - 1, code >> 1):
                continue
            if is_fixed_related(stage, code):
                continue
            if any((upper, code >> (stage - upper)) in chosen for upper in range(2, stage)):
                continue
            selected.append((stage, code))
            chosen.add((stage, code))
    return selected


def schedule_entries(selected):
    entries = [entry_word(stage, code) for stage, code in selected]
    return entries + [0] * (LIST_ENTRIES - 2 - len(entries))


# Combiner

def combine(values, weights, shift):
    """Combined symbols of taps `values` (n, fingers, 2) with weights
    (fingers, 2): sum of conj(w) S, floored by `shift`, clamped to 16 bits."""
    s_i = values[..., 0]
    s_q = values[..., 1]
    w_i = weights[:, 0]
    w_q = weights[:, 1]
    y_i = (s_i * w_i + s_q * w_q).sum(axis=1)
    y_q = (s_q * w_i - s_i * w_q).sum(axis=1)
    y_i = np.clip(y_i >> shift, -32768, 32767)
    y_q = np.clip(y_q >> shift, -32768, 32767)
    return y_i, y_q


def pilot(values):
    """CPICH tap turned by (1 - j)/2, per finger."""
    i = values[:, 0]
    q = values[:, 1]
    return np.stack([(i + q) >> 1, (q - i) >> 1], axis=1)


# Diversity revision

SINGLE = "single"
PAIRED = "paired"
PCCPCH = "pccpch"

WITHIN = "within"
COMPLETE = "complete"
STORE = "store"
LONE = "lone"
SKIP = "skip"

# Roles of the SF 512 symbol by (block - OFFSET) mod 5
SF512_ROLES = (LONE, STORE, COMPLETE, STORE, COMPLETE)


def clamp16(value):
    return max(-32768, min(32767, int(value)))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def diversity_signs(slot):
    """Antenna 2 CPICH signs of symbols 0 to 9 of a slot."""
    even = [1, -1, -1, 1, 1, -1, -1, 1, 1, -1]
    return even if slot % 2 == 0 else [-sign for sign in even]


def diversity_sign(slot, block):
    """Antenna 2 sign of the first pilot of block `block` of a slot."""
    return 1 if (slot + block) % 2 == 0 else -1


def diversity_pilots(first, second, sign):
    """Antenna 1 and antenna 2 pilots of a block from its turned pilots."""
    u = (first + second) >> 1
    v = ((first - second) if sign > 0 else (second - first)) >> 1
    return u, v


def symbol_terms(values, weights, weights2, shift):
    """Terms c1 and c2 of one received symbol (fingers, 2), each part floored
    by `shift` and clamped to 16 bits."""
    s_i = values[:, 0].astype(np.int64)
    s_q = values[:, 1].astype(np.int64)
    result = []
    for w in (weights, weights2):
        y_i = int((s_i * w[:, 0] + s_q * w[:, 1]).sum())
        y_q = int((s_q * w[:, 0] - s_i * w[:, 1]).sum())
        result.append((clamp16(y_i >> shift), clamp16(y_q >> shift)))
    return tuple(result)


def pair_symbols(first, second):
    """Decoded s1 and s2 from the terms of the pair's two received symbols."""
    (a1, a2), (b1, b2) = first, second
    s1 = (clamp16(a1[0] + b2[0]), clamp16(a1[1] - b2[1]))
    s2 = (clamp16(b1[0] - a2[0]), clamp16(b1[1] + a2[1]))
    return s1, s2


def lone_symbol(terms):
    c1, c2 = terms
    return clamp16(c1[0] + c2[0]), clamp16(c1[1] + c2[1])


def store_word(terms):
    (c1_i, c1_q), (c2_i, c2_q) = terms
    return (c1_i & 0xFFFF) << 48 | (c1_q & 0xFFFF) << 32 | (c2_i & 0xFFFF) << 16 | (c2_q & 0xFFFF)


def word_terms(word):
    return ((signed(word >> 48, 16), signed(word >> 32, 16)), (signed(word >> 16, 16), signed(word, 16)))


def symbol_roles(kind, phase, slot, block):
    """Roles of symbols 0 and 1 of a pairwise SF 256 entry in a block."""
    if kind == PCCPCH:
        if slot % 2 == 0:
            if block == 0:
                return SKIP, STORE
            if slot == SLOTS_PER_FRAME - 1 and block == BLOCKS_PER_SLOT - 1:
                return COMPLETE, LONE
            return COMPLETE, STORE
        if block == 0:
            return SKIP, COMPLETE
        return WITHIN, WITHIN
    if phase:
        return COMPLETE, STORE
    return WITHIN, WITHIN


# Slot timeline

def slot_timeline(strobes):
    """Slot sample index r and slot number per sample, -1 before the first
    strobe. A frame strobe sets slot 0, a slot strobe or a wrap of r steps
    the slot."""
    count = len(strobes)
    r = np.full(count, -1, dtype=np.int64)
    slot = np.full(count, -1, dtype=np.int64)
    positions = np.flatnonzero(strobes)
    for n, start in enumerate(positions):
        end = positions[n + 1] if n + 1 < len(positions) else count
        kind = int(strobes[start])
        if kind == STROBE_FRAME:
            first_slot = 0
        elif kind == STROBE_SLOT:
            known = start > 0 and slot[start - 1] >= 0
            first_slot = (int(slot[start - 1]) + 1) % SLOTS_PER_FRAME if known else 0
        else:
            raise ValueError(f"sample {start}: strobe code {kind} is not defined")
        offset = np.arange(end - start)
        r[start:end] = offset % SAMPLES_PER_SLOT
        slot[start:end] = (first_slot + offset // SAMPLES_PER_SLOT) % SLOTS_PER_FRAME
    return r, slot


def aligned_timeline(strobes):
    """Aligned sample index a and aligned slot per sample, -1 where no strobe
    has been seen."""
    r, slot = slot_timeline(strobes)
    known = r >= 0
    aligned = np.where(known, (r - ALIGN_DELAY) % SAMPLES_PER_SLOT, -1)
    aligned_slot = np.where(known, (slot - (r < ALIGN_DELAY)) % SLOTS_PER_FRAME, -1)
    return aligned, aligned_slot


# Registers

class Registers:
    def __init__(self):
        self.ctrl = 0
        self.code = 0
        self.window = 1
        self.threshold = 0x0010_0000
        self.rule = 0x208
        self.comb_shift = 0x10
        self.shadow = [0] * LIST_ENTRIES

    @property
    def run(self):
        return bool(self.ctrl & CTRL_RUN)

    @property
    def auto(self):
        return bool(self.ctrl & CTRL_AUTO)

    @property
    def evidence(self):
        return self.rule & 0x1F

    @property
    def split_shift(self):
        return self.rule >> 8 & 3


@dataclass
class Symbol:
    block: int
    tag: int
    i: int
    q: int
    last: bool = False


@dataclass
class Block:
    index: int
    captured: int
    boundary: int
    capture_start: int
    bank: int
    delays: list
    restarted: list
    weights: np.ndarray
    entries: list
    comb_shift: int
    window: int
    window_first: bool
    period_first: bool
    symbols: list
    capture: np.ndarray = None
    stages: list = None
    slot: int = None
    block_in_slot: int = None
    sttd: bool = False
    weights2: np.ndarray = None
    pair_drops: int = 0
    boundary_drops: int = 0


@dataclass
class Window:
    """One scheduler run, at the end of the window that closed an evidence
    period."""
    index: int
    last_block: int
    length: int
    blocks: int
    threshold: int
    evidence: int
    split_shift: int
    selected: list
    words: np.ndarray


@dataclass
class Result:
    symbols: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    discarded: list = field(default_factory=list)
    energy: np.ndarray = None
    active: list = None
    overrun_count: int = 0
    overrun: bool = False
    pair_drop_count: int = 0
    pair_drop: bool = False
    window_count: int = 0
    registers: Registers = None

    @property
    def boundaries(self):
        return [block.boundary for block in self.blocks]


class Rake:
    """Block-level model of ovsf_rake.

    Inputs are per sample: `samples` (n, 2) of 8-bit I and Q, `strobes` (n)
    of strobe codes, `delay_updates` as (sample, finger, delay) and `writes`
    as (sample index, address, data) in order, with index 0 before the
    stream. `discards` lists the captured blocks, counted from 0 at the start
    of capture, that the FHT does not take.
    """

    def __init__(self, fingers=FINGERS, keep_stages=False, revision="base"):
        if not 2 <= fingers <= 4:
            raise ValueError("fingers must be 2 to 4")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        self.fingers = fingers
        self.keep_stages = keep_stages
        self.revision = revision

    def run(self, samples, strobes, delay_updates=(), writes=(), discards=()):
        samples = np.asarray(samples, dtype=np.int64)
        strobes = np.asarray(strobes, dtype=np.int64)
        if samples.shape != (len(strobes), 2):
            raise ValueError("samples must be (n, 2) with one strobe code per sample")
        if samples.min(initial=0) < -128 or samples.max(initial=0) > 127:
            raise ValueError("samples must be 8-bit two's complement")

        self.samples = samples
        self.aligned, self.aligned_slot = aligned_timeline(strobes)
        known = self.aligned >= 0
        self.boundaries = np.flatnonzero(known & (self.aligned % BLOCK_SAMPLES == 0))
        self.frame_strobes = np.flatnonzero(strobes == STROBE_FRAME)
        self.updates = sorted((int(s), int(f), int(d)) for s, f, d in delay_updates if int(f) < self.fingers)
        for sample, finger, delay in self.updates:
            if not 0 <= delay <= 255:
                raise ValueError(f"sample {sample}: delay {delay} out of range")
        self.writes = [(int(k), int(a), int(d)) for k, a, d in writes]
        self.discards = set(int(d) for d in discards)
        self._check_write_spacing()

        self.registers = Registers()
        self.result = Result(registers=self.registers)
        self.write_next = 0
        self.code_ready_at = None
        self.armed_start = None
        self.capturing = False
        self.run_dropped = False
        self.banks = np.zeros((2, BLOCK_CHIPS, self.fingers, 2), dtype=np.int64)
        self.capture_bank = 0
        self.capture_index = 0
        self.capture_start = None
        self.capture_delays = None
        self.commit_pending = False
        self.schedule_pending = None
        self.active = [0] * LIST_ENTRIES
        self.estimate = np.zeros((self.fingers, 2), dtype=np.int64)
        self.estimate_fresh = [True] * self.fingers
        self.estimate_valid = [False] * self.fingers
        self.previous_delays = None
        self.first_since_run = True
        self.window_position = 0
        self.window_size = 1
        self.period_blocks = 0
        self.period_closed = False
        self.period_settings = None
        self.stopped = False
        self.words = np.zeros(NODES, dtype=np.int64)
        self.estimate2 = np.zeros((self.fingers, 2), dtype=np.int64)
        self.sttd_on = False
        self.capture_slot = None
        self.capture_block = None
        self.store_words = [[0] * LIST_ENTRIES, [0] * LIST_ENTRIES]
        self.pending = [False] * LIST_ENTRIES
        self.stored = [False] * LIST_ENTRIES
        self.weight_dropped = [False] * LIST_ENTRIES
        self.discard_since_take = False
        self.previous_keys = None
        self.previous_weighting = None
        self.starts = []

        # Walk the sampling points in order
        points = [(int(s), 0) for s in self.frame_strobes] + [(int(s), 1) for s in self.boundaries]
        for sample, kind in sorted(points):
            self._apply_writes(sample)
            if kind == 0:
                self._frame_strobe(sample)
            else:
                self._boundary(sample)
        self._apply_writes(len(strobes) + WRITE_LANDED + 1)

        unused = self.discards - set(self.result.discarded)
        if unused:
            raise ValueError(f"discarded blocks never captured: {sorted(unused)}")
        self._check_drop_count_writes()

        result = self.result
        result.energy = self.words.copy()
        result.active = self.active_words(self.registers.ctrl)
        return result

    # APB writes

    def _check_write_spacing(self):
        points = np.concatenate([self.boundaries, self.frame_strobes])
        for index, address, _ in self.writes:
            if index == 0:
                continue
            near = points[(points >= index - 1) & (points <= index + WRITE_LANDED)]
            if len(near):
                raise TimingError(
                    f"write to 0x{address:03X} at sample {index} is undecided at sample {int(near[0])}")

    def _apply_writes(self, sample):
        while self.write_next < len(self.writes):
            index, address, data = self.writes[self.write_next]
            if index > 0 and index + WRITE_LANDED >= sample:
                return
            self._write(index, address & 0xFFC, data & 0xFFFFFFFF)
            self.write_next += 1

    def _write(self, index, address, data):
        registers = self.registers
        if address == CTRL:
            rising = bool(data & CTRL_RUN) and not registers.run
            registers.ctrl = data & CTRL_MASK[self.revision]
            if rising:
                load = math.ceil((registers.code + 1) / 16)
                self.code_ready_at = -1 if index == 0 else index + WRITE_LANDED + load + 1
                self.code_ready_earliest = -1 if index == 0 else index - 1 + load
            elif not registers.run:
                self.code_ready_at = None
                self.armed_start = None
                if self.capturing:
                    self._stop()
        elif address == CODE:
            registers.code = data & 0x1FFF
        elif address == WINDOW:
            registers.window = data & 7
        elif address == THRESHOLD:
            registers.threshold = data
        elif address == RULE:
            registers.rule = data & 0x31F
        elif address == COMB_SHIFT:
            registers.comb_shift = data & 0x1F
        elif address == COMMIT:
            if data & 1:
                self.commit_pending = True
        elif address == OVERRUN_COUNT:
            self.result.overrun_count = 0
            self.result.overrun = False
        elif address == PAIR_DROP_COUNT and self.revision == "sttd":
            self.result.pair_drop_count = 0
            self.result.pair_drop = False
        elif SHADOW_BASE <= address < SHADOW_BASE + 4 * LIST_ENTRIES:
            registers.shadow[(address - SHADOW_BASE) >> 2] = data & ENTRY_MASKS[self.revision]

    def active_words(self, ctrl):
        words = list(self.active)
        words[0] = entry_word(8, 0, bool(ctrl & CTRL_CPICH_EN))
        words[1] = entry_word(8, 1, bool(ctrl & CTRL_PCCPCH_EN),
                              pair=bool(ctrl & CTRL_STTD) and bool(ctrl & CTRL_PCCPCH_STTD))
        return words

    def _check_drop_count_writes(self):
        # A boundary's own drops are added in its cycle, which the write spacing keeps clear of, but a block's
        # later drops come at a cycle that the model does not know
        points = [block.boundary for block in self.result.blocks if block.pair_drops > block.boundary_drops]
        for index, address, _ in self.writes:
            if address & 0xFFC != PAIR_DROP_COUNT or index == 0 or self.revision != "sttd":
                continue
            for point in points:
                if point - WRITE_LANDED <= index <= point + BLOCK_DONE_SAMPLES + 1:
                    raise TimingError(f"write to 0x{address:03X} at sample {index} meets the drops of the "
                                      f"block at sample {point}")

    # Sequencer

    def _stop(self):
        """RUN cleared while processing runs. Capture stops at the next
        boundary. A pending scheduler result is dropped, no scheduler run
        follows until a restart, and the period count clears."""
        self.run_dropped = True
        self.stopped = True
        self.schedule_pending = None
        self.period_blocks = 0

    def _frame_strobe(self, sample):
        if self.capturing or self.armed_start is not None or not self.registers.run:
            return
        if self.code_ready_at is None:
            return
        later = self.boundaries[self.boundaries > sample]
        starts = later[self.aligned[later] == 0]
        if not len(starts):
            return

        # The code must be loaded by the boundary that starts capture, 255 samples after the strobe
        start = int(starts[0])
        if self.code_ready_earliest <= start <= self.code_ready_at:
            raise TimingError(f"the start boundary at sample {start} meets the end of the code load")
        if start < self.code_ready_at:
            return
        self.armed_start = start

    def delays_at(self, sample):
        delays = [0] * self.fingers
        for update_sample, finger, delay in self.updates:
            if update_sample >= sample:
                break
            delays[finger] = delay
        return delays

    def _boundary(self, sample):
        if self.capturing:
            captured = self.capture_index
            if captured in self.discards:
                self.result.discarded.append(captured)
                self.result.overrun_count = min(self.result.overrun_count + 1, 0xFFFF)
                self.result.overrun = True
                self.discard_since_take = True
            else:
                self._process(sample, captured)
                self.capture_bank ^= 1
            if self.registers.run and not self.run_dropped:
                self._start_capture(sample, captured + 1)
            else:
                self.capturing = False
                self.run_dropped = False
        elif self.armed_start == sample:
            self.armed_start = None
            if self.registers.run:
                self.first_since_run = True
                self.stopped = False
                self.period_blocks = 0
                if self.revision == "sttd":
                    self.sttd_on = bool(self.registers.ctrl & CTRL_STTD)
                    self._drop_pairs(sum(self.pending) + sum(self.stored))
                    self.pending = [False] * LIST_ENTRIES
                    self.stored = [False] * LIST_ENTRIES
                    self.weight_dropped = [False] * LIST_ENTRIES
                    self.discard_since_take = False
                    self.previous_keys = None
                    self.previous_weighting = None
                    self.starts.append(sample)
                self._start_capture(sample, 0)

    def _start_capture(self, sample, captured):
        self.capturing = True
        self.capture_index = captured
        self.capture_start = sample
        self.capture_delays = self.delays_at(sample)
        self.capture_slot = int(self.aligned_slot[sample])
        self.capture_block = int(self.aligned[sample]) // BLOCK_SAMPLES

        # Chips of this block period, up to the next boundary or the end
        later = self.boundaries[self.boundaries > sample]
        end = int(later[0]) if len(later) else len(self.aligned)
        span = np.arange(sample, end)
        span = span[self.aligned[span] % 2 == 0]
        chip = self.aligned[span] // 2
        code_chip = CHIPS_PER_SLOT * self.aligned_slot[span] + chip
        bit_i, bit_q = gold_chips(self.registers.code)
        bank = self.banks[self.capture_bank]
        for finger, delay in enumerate(self.capture_delays):
            source = span - ALIGN_DELAY + delay
            i, q = descramble(self.samples[source, 0], self.samples[source, 1],
                              bit_i[code_chip], bit_q[code_chip])
            bank[chip % BLOCK_CHIPS, finger, 0] = i
            bank[chip % BLOCK_CHIPS, finger, 1] = q

    # Block processing

    def _process(self, sample, captured):
        registers = self.registers
        result = self.result
        index = len(result.blocks)

        # Sample the controls and update the code list
        auto = registers.auto
        ctrl = registers.ctrl
        shift = registers.comb_shift
        committed = False
        if auto and self.schedule_pending is not None:
            self.active[2:] = self.schedule_pending
            self.schedule_pending = None
        elif not auto and self.commit_pending:
            self.active[2:] = [word if entry_legal(word, self.revision, self.sttd_on) else word & ~ENTRY_VALID
                               for word in registers.shadow[2:]]
            self.commit_pending = False
            committed = True
        entries = self.active_words(ctrl)

        # Restart moved fingers and take the weights
        delays = self.capture_delays
        restarted = []
        for finger in range(self.fingers):
            moved = self.previous_delays is None or self.previous_delays[finger] != delays[finger]
            if self.first_since_run or moved:
                self.estimate_fresh[finger] = True
                self.estimate_valid[finger] = False
                restarted.append(finger)
        first_since_run = self.first_since_run
        self.first_since_run = False
        self.previous_delays = list(delays)
        weights = np.array([self.estimate[f] if self.estimate_valid[f] else (0, 0) for f in range(self.fingers)],
                           dtype=np.int64)
        weights2 = np.array([self.estimate2[f] if self.estimate_valid[f] else (0, 0) for f in range(self.fingers)],
                            dtype=np.int64)
        pair_drops = self.result.pair_drop_count
        if self.revision == "sttd":
            weighting = (tuple(self.estimate_valid), shift)
            reweighted = bool(restarted) or self.previous_weighting is None or self.previous_weighting != weighting
            self.previous_weighting = weighting
            self._pair_boundary(entries, ctrl, reweighted)
        boundary_drops = self.result.pair_drop_count - pair_drops

        # Open a period at a start, after a stop or a close and at an applied commit. A moved finger opens
        # none: the sums stay valid across it, and a searcher that moves fingers more often than a period
        # lasts would otherwise keep every period from closing.
        period_first = (first_since_run or self.stopped or self.period_blocks == 0 or self.period_closed
                        or committed)
        if period_first:
            self.period_blocks = 1
            self.window_position = 0
            self.window_size = window_length(registers.window)
            self.period_settings = (registers.threshold, registers.evidence, registers.split_shift)
        else:
            self.period_blocks = min(self.period_blocks + 1, PERIOD_BLOCKS_MAX)
        window_first = self.window_position == 0

        capture = capture_words(self.banks[self.capture_bank]) if self.keep_stages else None
        stages = fht(self.banks[self.capture_bank])

        # Energy update
        self.words = energy_update(self.words, block_energy(stages), period_first)

        # Channel estimate from both pilots
        stage_8 = stages[7]
        if self.sttd_on:
            sign = diversity_sign(self.capture_slot, self.capture_block)
            first, second = diversity_pilots(pilot(stage_8[0]), pilot(stage_8[256]), sign)
            for finger in range(self.fingers):
                if self.estimate_fresh[finger]:
                    self.estimate[finger] = first[finger]
                    self.estimate2[finger] = second[finger]
                    self.estimate_fresh[finger] = False
                else:
                    self.estimate[finger] += (first[finger] - self.estimate[finger]) >> 2
                    self.estimate2[finger] += (second[finger] - self.estimate2[finger]) >> 2
        else:
            for address in (0, 256):
                pilot_value = pilot(stage_8[address])
                for finger in range(self.fingers):
                    if self.estimate_fresh[finger]:
                        self.estimate[finger] = pilot_value[finger]
                        self.estimate_fresh[finger] = False
                    else:
                        self.estimate[finger] += (pilot_value[finger] - self.estimate[finger]) >> 2
        for finger in range(self.fingers):
            self.estimate_valid[finger] = True

        # Combine the matching taps in tap order, or the items of pairwise combining
        if self.sttd_on:
            symbols = self._combine_pairs(index, stages, entries, weights, weights2, shift, ctrl)
        else:
            symbols = self._combine_taps(index, stages, entries, weights, shift)
        if symbols:
            symbols[-1].last = True
        result.symbols.extend(symbols)

        block = Block(index=index, captured=captured, boundary=sample, capture_start=self.capture_start,
                      bank=self.capture_bank, delays=list(delays), restarted=restarted, weights=weights,
                      entries=entries, comb_shift=shift, window=result.window_count, window_first=window_first,
                      period_first=period_first, symbols=symbols, slot=self.capture_slot,
                      block_in_slot=self.capture_block, sttd=self.sttd_on, weights2=weights2,
                      pair_drops=result.pair_drop_count - pair_drops, boundary_drops=boundary_drops)
        if self.keep_stages:
            block.capture = capture
            block.stages = stages
        result.blocks.append(block)

        # Close the window, close the period once it holds N pairs at stage 7, and run the scheduler
        self.window_position += 1
        self.period_closed = False
        if self.window_position == self.window_size:
            self.window_position = 0
            result.window_count += 1
            threshold, evidence, split_shift = self.period_settings
            self.period_closed = 2 * self.period_blocks >= evidence
            if self.period_closed and not self.stopped:
                selected = schedule(self.words, self.period_blocks, threshold, evidence, split_shift)
                self.schedule_pending = schedule_entries(selected)
                result.windows.append(Window(index=len(result.windows), last_block=index, length=self.window_size,
                                             blocks=self.period_blocks, threshold=threshold, evidence=evidence,
                                             split_shift=split_shift, selected=selected, words=self.words.copy()))

    def _combine_taps(self, index, stages, entries, weights, shift):
        symbols = []
        for stage in range(2, STAGES + 1):
            tags = {}
            for tag, word in enumerate(entries):
                valid, entry_stage, code = entry_fields(word)
                if valid and entry_stage == stage and code < (1 << stage) and code not in tags:
                    tags[code] = tag
            if not tags:
                continue
            codes, _ = tap_address_fields(stage)
            addresses = [a for a in range(BLOCK_CHIPS) if int(codes[a]) in tags]
            y_i, y_q = combine(stages[stage - 1][addresses], weights, shift)
            for n, address in enumerate(addresses):
                symbols.append(Symbol(index, tags[int(codes[address])], int(y_i[n]), int(y_q[n])))
        return symbols

    # Pair store

    def _drop_pairs(self, count):
        if count:
            self.result.pair_drop_count = min(self.result.pair_drop_count + count, 0xFFFF)
            self.result.pair_drop = True

    def _entry_keys(self, entries, ctrl):
        keys = [entry_key(word) for word in entries]
        keys[1] = (entries[1] & ENTRY_VALID, bool(ctrl & CTRL_PCCPCH_STTD))
        return keys

    def _pair_boundary(self, entries, ctrl, reweighted):
        """Flags at a boundary at which the FHT takes a block. A half kept
        through the discard and change rules is still dropped when the
        weights of the two blocks differ, and its completion then counts
        nothing more."""
        keys = self._entry_keys(entries, ctrl)
        dropped = sum(self.pending)
        self.weight_dropped = [False] * LIST_ENTRIES
        if self.discard_since_take:
            dropped += sum(self.stored)
            self.pending = [False] * LIST_ENTRIES
        else:
            changed = [self.previous_keys is None or self.previous_keys[e] != keys[e] for e in range(LIST_ENTRIES)]
            dropped += sum(self.stored[e] and changed[e] for e in range(LIST_ENTRIES))
            kept = [self.stored[e] and not changed[e] for e in range(LIST_ENTRIES)]
            if reweighted:
                dropped += sum(kept)
                self.weight_dropped = kept
                self.pending = [False] * LIST_ENTRIES
            else:
                self.pending = kept
        self.stored = [False] * LIST_ENTRIES
        self.discard_since_take = False
        self.previous_keys = keys
        self._drop_pairs(dropped)

    def _write_store(self, bank, entry, word):
        self.store_words[bank][entry] = word
        address = STORE_BASE + entry
        for finger in range(self.fingers):
            half = word >> (16 * finger) & 0xFFFF
            self.banks[bank][address, finger, 0] = signed(half >> 8, 8)
            self.banks[bank][address, finger, 1] = signed(half, 8)

    def _combine_pairs(self, index, stages, entries, weights, weights2, shift, ctrl):
        """Symbols of a block with pairwise entries, in item order."""
        bank = self.capture_bank

        # Copy the halves that this block may complete into its own capture bank
        for entry in range(LIST_ENTRIES):
            if self.pending[entry]:
                self._write_store(bank, entry, self.store_words[bank ^ 1][entry])

        kinds = [SINGLE] * LIST_ENTRIES
        phases = [False] * LIST_ENTRIES
        if ctrl & CTRL_PCCPCH_STTD:
            kinds[1] = PCCPCH
        for entry in range(2, LIST_ENTRIES):
            pair, phase = entry_pairing(entries[entry])
            if pair:
                kinds[entry] = PAIRED
                phases[entry] = phase and entry_fields(entries[entry])[1] == 8

        # Items: taps of single codes and SF 512 pairs, read pairs of the stage before
        lowest = {}
        for tag, word in enumerate(entries):
            valid, stage, code = entry_fields(word)
            if valid and 2 <= stage <= STAGES and code < (1 << stage) and (stage, code) not in lowest:
                lowest[(stage, code)] = tag
        # A tap at write address w reaches the combiner at step w + 4 of its stage, and the read pair of
        # butterfly j at step 2j + 3, ahead of the tap of that step
        items = []
        for (stage, code), tag in lowest.items():
            if kinds[tag] == SINGLE or stage == STAGES:
                for symbol in range(BLOCK_CHIPS >> stage):
                    address = (symbol << stage) + code
                    items.append((stage, 2 * address + 8, tag, stage, [address]))
            else:
                for symbol in range(0, BLOCK_CHIPS >> stage, 2):
                    butterfly = (symbol >> 1 << stage) + code
                    addresses = [(symbol << stage) + code, (symbol + 1 << stage) + code]
                    items.append((stage + 1, 4 * butterfly + 5, tag, stage, addresses))
        items.sort(key=lambda item: item[:2])

        symbols = []

        def emit(tag, value):
            symbols.append(Symbol(index, tag, value[0], value[1]))

        def terms_of(stage, address):
            return symbol_terms(stages[stage - 1][address], weights, weights2, shift)

        for _, _, tag, stage, addresses in items:
            if kinds[tag] == SINGLE:
                emit(tag, terms_of(stage, addresses[0])[0])
                continue
            if stage == STAGES:
                roles = [SF512_ROLES[(self.capture_block - entry_offset(entries[tag])) % BLOCKS_PER_SLOT]]
            else:
                roles = symbol_roles(kinds[tag], phases[tag], self.capture_slot, self.capture_block)
            if roles[0] == WITHIN:
                for value in pair_symbols(terms_of(stage, addresses[0]), terms_of(stage, addresses[1])):
                    emit(tag, value)
                continue
            for role, address in zip(roles, addresses):
                if role == COMPLETE:
                    if self.pending[tag]:
                        for value in pair_symbols(word_terms(self.store_words[bank][tag]), terms_of(stage, address)):
                            emit(tag, value)
                        self.pending[tag] = False
                    elif self.weight_dropped[tag]:
                        self.weight_dropped[tag] = False
                    else:
                        self._drop_pairs(1)
                elif role == STORE:
                    self._write_store(bank, tag, store_word(terms_of(stage, address)))
                    self.stored[tag] = True
                elif role == LONE:
                    emit(tag, lone_symbol(terms_of(stage, address)))
        return symbols


def run(samples, strobes, delay_updates=(), writes=(), discards=(), fingers=FINGERS, keep_stages=False,
        revision="base"):
    return Rake(fingers=fingers, keep_stages=keep_stages, revision=revision).run(samples, strobes, delay_updates,
                                                                                  writes, discards)
