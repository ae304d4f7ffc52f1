from collections import deque
from dataclasses import dataclass, field

FP32_SIGN = 0x80000000
FP32_MAGNITUDE = 0x7FFFFFFF
FP32_INFINITY = 0x7F800000
FP32_NEGATIVE_ZERO = 0x80000000
FP32_CANONICAL_NAN = 0x7FC00000
BF16_CANONICAL_NAN = 0x7FC0

SLOTS = 16
MAX_STEPS = 16
BEATS_PER_TILE = 64
ELEMENTS_PER_BEAT = 16
LOCAL_SOURCE = 0
LOCAL_ENTRIES = 2
PEER_CREDITS = 8
STAGING_BUFFERS = 2

CTRL = 0x0000
STATUS = 0x0004
STALL_LIMIT = 0x0008
SCHED_COMMIT = 0x000C
SLOT_BUSY = 0x0010
SLOT_SCHEDULED = 0x0014
SCHED_NEXT = 0x0100
SCHED_NEXT_WORDS = 4 * SLOTS

STATUS_PEER_STALL = 0x1
STATUS_BAD_SOURCE = 0x2
STALL_LIMIT_RESET = 0x400


class ModelError(Exception):
    pass


# fp32 arithmetic

def fp32_is_nan(value):
    return (value & FP32_MAGNITUDE) > FP32_INFINITY


def fp32_is_infinite(value):
    return (value & FP32_MAGNITUDE) == FP32_INFINITY


def fp32_scaled_magnitude(value):
    # magnitude as an integer count of 2^-149, the weight of the smallest subnormal
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    if exponent == 0:
        return fraction
    return (fraction | 0x800000) << (exponent - 1)


def fp32_round(sign, magnitude):
    # below 2^24 units the value is exact, and its bit pattern is the magnitude itself
    if magnitude < 1 << 24:
        return sign | magnitude

    shift = magnitude.bit_length() - 24
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        shift += 1

    biased_exponent = shift + 1
    if biased_exponent >= 0xFF:
        return sign | FP32_INFINITY
    return sign | (biased_exponent << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    # special operands
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_CANONICAL_NAN
    if fp32_is_infinite(a) and fp32_is_infinite(b):
        return a if a == b else FP32_CANONICAL_NAN
    if fp32_is_infinite(a):
        return a
    if fp32_is_infinite(b):
        return b

    # exact sum
    total = 0
    for operand in (a, b):
        magnitude = fp32_scaled_magnitude(operand)
        total += -magnitude if operand & FP32_SIGN else magnitude

    # an exact zero sum is +0 unless both operands are -0 (IEEE 754-2019, section 6.3)
    if total == 0:
        return a & b & FP32_SIGN
    if total < 0:
        return fp32_round(FP32_SIGN, -total)
    return fp32_round(0, total)


# bf16 conversion

def bf16_to_fp32(value):
    return (value & 0xFFFF) << 16


def fp32_to_bf16(value):
    value &= 0xFFFFFFFF
    if fp32_is_nan(value):
        return BF16_CANONICAL_NAN

    # a carry out of the largest finite magnitude gives the infinity pattern
    kept = value >> 16
    rest = value & 0xFFFF
    if rest > 0x8000 or (rest == 0x8000 and kept & 1):
        kept += 1
    return kept


# beat packing

def unpack_elements(value, width):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(ELEMENTS_PER_BEAT)]


def pack_elements(elements, width):
    value = 0
    for index, element in enumerate(elements):
        value |= (element & ((1 << width) - 1)) << (width * index)
    return value


# schedules

def schedule_address(slot, word):
    return SCHED_NEXT + 16 * slot + 4 * word


def encode_schedule(sources, flag_last=True):
    if not 1 <= len(sources) <= MAX_STEPS:
        raise ValueError("a schedule has 1 to 16 steps")

    if not flag_last and len(sources) < MAX_STEPS:
        raise ValueError("only a 16-step schedule can leave out the last-step flag")

    words = [0] * 4
    for step, source in enumerate(sources):
        byte = source & 0xF
        if flag_last and step == len(sources) - 1:
            byte |= 0x10
        words[step // 4] |= byte << (8 * (step % 4))
    return words


def decode_schedule(words):
    sources = []
    for step in range(MAX_STEPS):
        word = words[step // 4]
        if word is None:
            raise ModelError(f"step {step} lies in a table word that was never written")
        byte = (word >> (8 * (step % 4))) & 0xFF
        sources.append(byte & 0xF)
        if byte & 0x10:
            break
    return tuple(sources)


# direct tile sum

def element_sum(values):
    total = FP32_NEGATIVE_ZERO
    for value in values:
        total = fp32_add(total, value)
    return total


def tile_release(contributions):
    # contributions in step order, each a map from row tag to 16 fp32 patterns
    release = {}
    for row in range(BEATS_PER_TILE):
        release[row] = tuple(
            fp32_to_bf16(element_sum(contribution[row][index] for contribution in contributions))
            for index in range(ELEMENTS_PER_BEAT))
    return release


# transaction-level unit

@dataclass
class ReleaseBeat:
    slot: int
    row: int
    data: tuple
    last: bool
    tile: int


@dataclass
class StagingBuffer:
    source: int
    slot: int
    order: int
    beats: dict = field(default_factory=dict)


@dataclass
class SlotState:
    schedule: tuple = None
    pending: bool = False
    busy: bool = False
    releasing: bool = False
    step: int = 0
    taken: set = field(default_factory=set)
    sums: dict = field(default_factory=dict)
    unreleased: dict = field(default_factory=dict)
    generation: int = 0


class Unit:

    def __init__(self, auto_release=False):
        self.auto_release = auto_release
        self.table = [None] * SCHED_NEXT_WORDS
        self.tiles = [0] * SLOTS
        self.results = {}
        self.released = []
        self.events = []
        self.faults = []
        self.rule_broken = False
        self.core_reset()

    def core_reset(self):
        # the table is SRAM and keeps its words, tile numbering is bookkeeping
        self.enable = False
        self.status = 0
        self.stall_limit = STALL_LIMIT_RESET
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.local_queue = deque()
        self.peer_queue = deque()
        self.buffers = [None] * STAGING_BUFFERS
        self.allocations = 0
        self.peer_blocked = False
        self.stall_cycles = 0
        self.events.append(("core_reset",))

    # register port

    def write_register(self, address, value):
        address &= 0xFFFC
        value &= 0xFFFFFFFF

        if address == CTRL:
            self.enable = bool(value & 1)
        elif address == STATUS:
            self.status &= ~value & (STATUS_PEER_STALL | STATUS_BAD_SOURCE)
        elif address == STALL_LIMIT:
            self.stall_limit = value & 0xFFFF
        elif address == SCHED_COMMIT:
            for slot in range(SLOTS):
                if value >> slot & 1:
                    self.slots[slot].pending = True
                    if not self.slots[slot].busy:
                        self._take_schedule(slot)
        elif SCHED_NEXT <= address < SCHED_NEXT + 4 * SCHED_NEXT_WORDS:
            self.table[(address - SCHED_NEXT) >> 2] = value

        self._advance()

    def read_register(self, address):
        address &= 0xFFFC
        if address == CTRL:
            return int(self.enable)
        if address == STATUS:
            return self.status
        if address == STALL_LIMIT:
            return self.stall_limit
        if address == SCHED_COMMIT:
            return self._slot_mask(lambda state: state.pending)
        if address == SLOT_BUSY:
            return self._slot_mask(lambda state: state.busy)
        if address == SLOT_SCHEDULED:
            return self._slot_mask(lambda state: state.schedule is not None)
        if SCHED_NEXT <= address < SCHED_NEXT + 4 * SCHED_NEXT_WORDS:
            return self.table[(address - SCHED_NEXT) >> 2]
        return 0

    def write_schedule(self, slot, sources, flag_last=True):
        for word, value in enumerate(encode_schedule(sources, flag_last)):
            self.write_register(schedule_address(slot, word), value)

    def _slot_mask(self, predicate):
        return sum(1 << slot for slot, state in enumerate(self.slots) if predicate(state))

    # ports

    def accept_local(self, slot, row, data):
        self._check_tags(slot, row, data)
        if len(self.local_queue) >= LOCAL_ENTRIES:
            raise ModelError("writeback beat accepted while the ingress holds two waiting beats")
        self.local_queue.append((slot, row, tuple(data)))
        self._advance()

    def accept_peer(self, source, slot, row, data):
        self._check_tags(slot, row, data)
        if not 0 <= source < 16:
            raise ValueError("source is 4 bits")
        if len(self.peer_queue) >= PEER_CREDITS:
            raise ModelError("peer beat sent without a credit")
        self.peer_queue.append((source, slot, row, tuple(bf16_to_fp32(element) for element in data)))
        self._advance()

    def transfer_release(self, slot, row):
        beat = self._release(slot, row)
        self._advance()
        return beat

    def due_releases(self, slot):
        return dict(self.slots[slot].unreleased)

    def wait(self, cycles):
        # only a head held by full staging buffers counts towards PEER_STALL
        if self.peer_blocked:
            self.stall_cycles += cycles
            if self.stall_cycles >= self.stall_limit:
                self.status |= STATUS_PEER_STALL

    def early_contributions(self):
        return sum(buffer is not None for buffer in self.buffers)

    def expected_release(self, slot, tile):
        return self.results[(slot, tile)]

    def _check_tags(self, slot, row, data):
        if not 0 <= slot < SLOTS or not 0 <= row < BEATS_PER_TILE:
            raise ValueError("slot is 4 bits and row 6 bits")
        if len(data) != ELEMENTS_PER_BEAT:
            raise ValueError("a beat has 16 elements")

    # sequencer

    def _advance(self):
        # staged beats go ahead of any new beat, so each action restarts the scan from the drains
        while True:
            if self.auto_release and self._release_finished():
                continue
            if any(self._drain(slot) for slot in range(SLOTS)):
                continue
            if self.enable and (self._take_local() or self._take_peer()):
                continue
            return

    def _release_finished(self):
        for slot, state in enumerate(self.slots):
            if state.unreleased:
                for row in sorted(state.unreleased):
                    self._release(slot, row)
                return True
        return False

    def _in_turn(self, state, source):
        return (state.schedule is not None
                and not state.releasing
                and state.schedule[state.step] == source)

    def _take_local(self):
        if not self.local_queue:
            return False
        slot, row, data = self.local_queue[0]
        if not self._in_turn(self.slots[slot], LOCAL_SOURCE):
            return False

        self.local_queue.popleft()
        self.events.append(("in_turn", LOCAL_SOURCE, slot, row))
        self._accumulate(slot, row, data)
        return True

    def _take_peer(self):
        if not self.peer_queue:
            return False
        source, slot, row, data = self.peer_queue[0]
        state = self.slots[slot]

        # source 0 never belongs on this port, whatever the slot holds
        if source != LOCAL_SOURCE and state.schedule is None:
            return False
        if source == LOCAL_SOURCE or source not in state.schedule:
            self._pop_peer()
            self.status |= STATUS_BAD_SOURCE
            self.events.append(("bad_source", source, slot, row))
            return True

        if self._in_turn(state, source):
            self._pop_peer()
            self.events.append(("in_turn", source, slot, row))
            self._accumulate(slot, row, data)
            return True

        index = self._staging_buffer(source, slot, row)
        if index is None:
            if not self.peer_blocked:
                self.rule_broken = True
                self.events.append(("staging_full", source, slot, row))
            self.peer_blocked = True
            return False

        self._pop_peer()
        self.buffers[index].beats[row] = data
        self.events.append(("early", source, slot, row, index))
        return True

    def _pop_peer(self):
        self.peer_queue.popleft()
        self.peer_blocked = False
        self.stall_cycles = 0

    def _staging_buffer(self, source, slot, row):
        # a buffer keeps taking its contribution until it holds all 64 beats
        for index, buffer in enumerate(self.buffers):
            if (buffer is not None and buffer.source == source and buffer.slot == slot
                    and len(buffer.beats) < BEATS_PER_TILE):
                if row in buffer.beats:
                    raise ModelError(f"source {source} sent row {row} of slot {slot} twice")
                return index

        for index, buffer in enumerate(self.buffers):
            if buffer is None:
                self.buffers[index] = StagingBuffer(source, slot, self.allocations)
                self.allocations += 1
                return index
        return None

    def _drain(self, slot):
        state = self.slots[slot]
        if state.schedule is None or state.releasing:
            return False
        source = state.schedule[state.step]
        if source == LOCAL_SOURCE:
            return False

        # the older of two contributions from one source to one slot drains first
        candidates = [index for index, buffer in enumerate(self.buffers)
                      if buffer is not None and buffer.source == source and buffer.slot == slot]
        if not candidates:
            return False
        index = min(candidates, key=lambda candidate: self.buffers[candidate].order)
        buffer = self.buffers[index]
        self.buffers[index] = None

        self.events.append(("drained", index, source, slot, len(buffer.beats)))
        for row, data in buffer.beats.items():
            self._accumulate(slot, row, data)
        return True

    def _accumulate(self, slot, row, data):
        state = self.slots[slot]
        if not state.busy:
            state.busy = True
            state.sums = {}
        if row in state.taken:
            source = state.schedule[state.step]
            raise ModelError(f"source {source} gave row {row} of slot {slot} twice in one step")

        state.taken.add(row)
        sums = state.sums.setdefault(row, [FP32_NEGATIVE_ZERO] * ELEMENTS_PER_BEAT)
        for index, value in enumerate(data):
            sums[index] = fp32_add(sums[index], value)

        if len(state.taken) == BEATS_PER_TILE:
            self._end_step(slot)

    def _end_step(self, slot):
        state = self.slots[slot]
        tile = self.tiles[slot]
        self.events.append(("step_end", slot, tile, state.step, state.schedule[state.step]))
        state.step += 1
        state.taken = set()
        if state.step < len(state.schedule):
            return

        release = {row: tuple(fp32_to_bf16(value) for value in values)
                   for row, values in state.sums.items()}
        self.results[(slot, tile)] = release
        state.unreleased = dict(release)
        state.releasing = True
        self.events.append(("tile_done", slot, tile))

    def _release(self, slot, row):
        state = self.slots[slot]
        if not state.releasing or row not in state.unreleased:
            raise ModelError(f"no release beat of slot {slot} row {row} is due")

        data = state.unreleased.pop(row)
        last = not state.unreleased
        beat = ReleaseBeat(slot, row, data, last, self.tiles[slot])
        self.released.append(beat)
        if last:
            self._free_slot(slot)
        return beat

    def _free_slot(self, slot):
        state = self.slots[slot]
        self.events.append(("slot_free", slot, self.tiles[slot]))
        self.tiles[slot] += 1
        state.busy = False
        state.releasing = False
        state.step = 0
        state.sums = {}
        state.generation ^= 1
        if state.pending:
            self._take_schedule(slot)

    def _take_schedule(self, slot):
        state = self.slots[slot]
        words = self.table[4 * slot:4 * slot + 4]
        schedule = decode_schedule(words)
        if len(set(schedule)) != len(schedule):
            raise ModelError(f"slot {slot} schedule {schedule} names a source twice, its sums are undefined")

        state.schedule = schedule
        state.pending = False
        state.step = 0
        self.events.append(("schedule", slot, schedule))

        # a staged contribution whose source left the schedule can never drain
        for buffer in self.buffers:
            if buffer is not None and buffer.slot == slot and buffer.source not in schedule:
                self.faults.append(f"slot {slot} took schedule {schedule} while source "
                                   f"{buffer.source} holds a staging buffer for it")
