"""Reference model of the Linhares-RXE cluster at its ports and registers."""

from collections import deque
from dataclasses import dataclass, field

TAIL_STATES = 40
ENGINES = 8
SLOTS = 64
COUNTERS = 4
BUFFERS = 2
CAPTURE_BYTES = 8
MASK32 = 0xFFFFFFFF

# Engine word addresses
CTRL = 0x0000
STATUS = 0x0001
COUNTER_BOUND = 0x0010
STATE_CFG = 0x0100
SUCCESSOR = 0x0200
CLASS = 0x0400
HEAD = 0x1000

# Cluster byte addresses
BROADCAST_BASE = 0x80000
ID = 0x90000
CONFIG = 0x90004
STAT_CLEAR = 0x90008
MALFORMED_BEATS = 0x90010
DROPPED_BYTES = 0x90014
EVENTS = 0x90100
FULL_CYCLES = 0x90104
PEAK_OCCUPANCY = 0x90108
ID_VALUE = 0x52584531

# Capture modes
CAPTURE_RECORD = 1
CAPTURE_COMPARE = 2


def engine_address(engine, word):
    return (engine << 16) | (word << 2)


def broadcast_address(word):
    return BROADCAST_BASE | (word << 2)


def is_malformed(keep, last):
    if keep == 0xFFFF:
        return False
    contiguous = keep & (keep + 1) == 0
    return not (last and contiguous)


@dataclass
class Context:
    head: int = 0
    vector: int = 0
    counts: list = field(default_factory=lambda: [0] * COUNTERS)
    buffers: list = field(default_factory=lambda: [[0] * CAPTURE_BYTES for _ in range(BUFFERS)])
    lengths: list = field(default_factory=lambda: [0] * BUFFERS)
    recording: list = field(default_factory=lambda: [False] * BUFFERS)
    positions: list = field(default_factory=lambda: [0] * BUFFERS)


@dataclass
class Beat:
    data: bytes
    last: bool
    slot: int
    new: bool


class UnknownTableEntry(Exception):
    """A byte or an access reached a table entry that software never wrote."""


class Engine:
    def __init__(self, number, tail_states=TAIL_STATES):
        self.number = number
        self.tail_states = tail_states

        # The tables are SRAM, so they are unknown until written and are kept over a core reset
        self.class_table = [None] * 256
        self.head_table = [None] * 4096
        self.reset()

    def reset(self):
        self.halt_request = False
        self.halted = False
        self.counter_bound = [0] * COUNTERS
        self.state_cfg = [0] * self.tail_states
        self.successor = [0] * self.tail_states
        self.contexts = [Context() for _ in range(SLOTS)]
        self.in_packet = False
        self.slot = 0
        self.offset = 0
        self.packet = 0
        self.pending = deque()

    # Ingress

    def accept(self, beat, emit):
        self.pending.append(beat)
        self.run(emit)

    def run(self, emit):
        while self.pending and not self.halted:
            self.scan_beat(self.pending.popleft(), emit)

    def scan_beat(self, beat, emit):
        if not self.in_packet:
            self.in_packet = True
            self.slot = beat.slot
            self.offset = 0
            if beat.new:
                self.contexts[self.slot] = Context()

        context = self.contexts[self.slot]
        for value in beat.data:
            event = self.scan_byte(context, value)
            if event is not None:
                emit(event)
            self.offset = (self.offset + 1) & 0xFFFF

        if beat.last:
            self.in_packet = False
            self.packet = (self.packet + 1) & 0x7FFF
            if self.halt_request:
                self.halted = True

    # Matching

    def scan_byte(self, context, value):
        class_word = self.class_table[value]
        if class_word is None:
            raise UnknownTableEntry(f"engine {self.number} CLASS[0x{value:02x}]")
        head_class = class_word & 0xF
        member = (class_word >> 4) & 0xFFFFFF

        head_entry = self.head_table[context.head * 16 + head_class]
        if head_entry is None:
            raise UnknownTableEntry(f"engine {self.number} HEAD[{context.head}][{head_class}]")
        next_state = head_entry & 0xFF
        head_match = (head_entry >> 8) & 1
        handoff = (head_entry >> 9) & 1
        entry_state = (head_entry >> 10) & 0x3F

        tail_match, accept_state, next_vector = self.tail_step(context, value, member)

        if handoff and entry_state < self.tail_states:
            next_vector |= 1 << entry_state
        context.vector = next_vector
        context.head = next_state

        if not (head_match or tail_match):
            return None
        return ((head_match << 60) | (tail_match << 59) | (self.slot << 53) | (next_state << 45)
                | (accept_state << 39) | (value << 31) | (self.offset << 15) | self.packet)

    def tail_step(self, context, value, member):
        counts = context.counts
        trial = [counts[k] + 1 if counts[k] else 1 for k in range(COUNTERS)]
        bounds = self.counter_bound
        counter_fail = [trial[k] > ((bounds[k] >> 8) & 0xFF) or trial[k] == 255 for k in range(COUNTERS)]
        counter_exit = [trial[k] >= (bounds[k] & 0xFF) for k in range(COUNTERS)]

        lengths = context.lengths
        positions = context.positions
        compare_hit = [lengths[m] != 0 and positions[m] < lengths[m]
                       and value == context.buffers[m][positions[m]] for m in range(BUFFERS)]
        compare_done = [positions[m] + 1 == lengths[m] for m in range(BUFFERS)]
        buffer_full = [context.recording[m] and lengths[m] == CAPTURE_BYTES for m in range(BUFFERS)]

        counter_used = [False] * COUNTERS
        record_used = [False] * BUFFERS
        compare_used = [False] * BUFFERS
        tail_match = 0
        accept_state = 0
        next_vector = 0

        for j in range(self.tail_states):
            if not (context.vector >> j) & 1:
                continue
            config = self.state_cfg[j]
            select = config & 0x1F
            active = select >= 24 or bool((member >> select) & 1)
            may_exit = True

            if (config >> 6) & 1:
                k = (config >> 7) & 3
                active = active and not counter_fail[k]
                may_exit = counter_exit[k]

            mode = (config >> 9) & 3
            m = (config >> 11) & 1
            if mode == CAPTURE_RECORD:
                active = active and not buffer_full[m]
            elif mode == CAPTURE_COMPARE:
                active = active and compare_hit[m]
                may_exit = may_exit and compare_done[m]

            if not active:
                continue

            if (config >> 6) & 1:
                counter_used[(config >> 7) & 3] = True
            if mode == CAPTURE_RECORD:
                record_used[m] = True
            elif mode == CAPTURE_COMPARE:
                compare_used[m] = True

            if may_exit:
                next_vector |= self.successor[j]
                if (config >> 5) & 1 and not tail_match:
                    tail_match = 1
                    accept_state = j
            else:
                next_vector |= self.successor[j] & (1 << j)

        # Shared state update
        for k in range(COUNTERS):
            counts[k] = trial[k] if counter_used[k] else 0
        for m in range(BUFFERS):
            if record_used[m]:
                if context.recording[m]:
                    context.buffers[m][lengths[m]] = value
                    lengths[m] += 1
                else:
                    context.buffers[m][0] = value
                    lengths[m] = 1
            context.recording[m] = record_used[m]
            if compare_used[m] and not compare_done[m]:
                positions[m] += 1
            else:
                positions[m] = 0

        return tail_match, accept_state, next_vector

    # Configuration

    def config(self, write, word, data=0):
        """Return (error, read data). A table read of an unwritten entry gives None as data."""
        running = not self.halted

        if word == CTRL:
            if write:
                self.write_ctrl(data)
                return False, 0
            return False, int(self.halt_request)

        if word == STATUS:
            if write:
                return True, 0
            return False, int(self.halted) | 0x2

        if COUNTER_BOUND <= word < COUNTER_BOUND + COUNTERS:
            index = word - COUNTER_BOUND
            if write:
                if running:
                    return True, 0
                self.counter_bound[index] = data & 0xFFFF
                return False, 0
            return False, self.counter_bound[index]

        if STATE_CFG <= word < STATE_CFG + self.tail_states:
            index = word - STATE_CFG
            if write:
                if running:
                    return True, 0
                self.state_cfg[index] = data & 0xFFF
                return False, 0
            return False, self.state_cfg[index]

        if SUCCESSOR <= word < SUCCESSOR + 2 * self.tail_states:
            index = (word - SUCCESSOR) >> 1
            shift = 32 * (word & 1)
            if write:
                if running:
                    return True, 0
                row = self.successor[index] & ~(MASK32 << shift)
                row |= (data & MASK32) << shift
                self.successor[index] = row & ((1 << self.tail_states) - 1)
                return False, 0
            return False, (self.successor[index] >> shift) & MASK32

        if CLASS <= word < CLASS + 256:
            if running:
                return True, 0
            if write:
                self.class_table[word - CLASS] = data & MASK32
                return False, 0
            return False, self.class_table[word - CLASS]

        if HEAD <= word < HEAD + 4096:
            if running:
                return True, 0
            if write:
                self.head_table[word - HEAD] = data & 0xFFFF
                return False, 0
            return False, self.head_table[word - HEAD]

        return True, 0

    def write_ctrl(self, data):
        if data & 1:
            self.halt_request = True
            if not self.in_packet:
                self.halted = True
        else:
            self.halt_request = False
            self.halted = False


class Cluster:
    def __init__(self, tail_states=TAIL_STATES):
        self.tail_states = tail_states
        self.engines = [Engine(k, tail_states) for k in range(ENGINES)]
        self.segment = 0
        self.events = []
        self.clear_statistics()

    def clear_statistics(self):
        self.malformed_beats = 0
        self.dropped_bytes = 0
        self.event_counts = [0] * ENGINES
        self.events_since_clear = [0] * ENGINES

    # Resets

    def reset(self, core=True, apb=True):
        """One RESET operation. Every reset starts a new segment, and only rst_n reaches the core."""
        self.segment += 1
        if core:
            for engine in self.engines:
                engine.reset()
            self.clear_statistics()

    # Ingress

    def beat(self, data, keep, last, user):
        """One beat on s_axis. data is 16 bytes, byte 0 first."""
        engine = user & 7
        slot = (user >> 3) & 0x3F
        new = bool((user >> 9) & 1)

        if is_malformed(keep, last):
            self.malformed_beats = (self.malformed_beats + 1) & MASK32
            self.dropped_bytes = (self.dropped_bytes + bin(keep).count("1")) & MASK32
            count = 0
        else:
            count = bin(keep).count("1")

        beat = Beat(bytes(data[:count]), bool(last), slot, new)
        self.engines[engine].accept(beat, lambda event: self.emit(engine, event))

    def emit(self, engine, event):
        self.events.append((self.segment, (engine << 61) | event))
        self.event_counts[engine] = (self.event_counts[engine] + 1) & MASK32
        self.events_since_clear[engine] += 1

    # APB

    def apb_write(self, address, data):
        """Return True when the write is refused (apb_pslverr)."""
        target = (address >> 16) & 0xF
        word = (address >> 2) & 0x3FFF

        if target < ENGINES:
            error, _ = self.engines[target].config(True, word, data)
            self.rerun(target)
            return error

        if target == 8:
            refused = False
            for k, engine in enumerate(self.engines):
                error, _ = engine.config(True, word, data)
                refused = refused or error
                self.rerun(k)
            return refused

        if target == 9:
            offset = address & 0xFFFFC
            if offset == STAT_CLEAR:
                if data & 1:
                    self.clear_statistics()
                return False
            return True

        return True

    def rerun(self, engine):
        self.engines[engine].run(lambda event: self.emit(engine, event))

    def apb_read(self, address):
        """Return (data, error, known mask). Bits outside the mask depend on timing."""
        target = (address >> 16) & 0xF
        word = (address >> 2) & 0x3FFF

        if target < ENGINES:
            error, data = self.engines[target].config(False, word)
            if data is None:
                raise UnknownTableEntry(f"read of unwritten table word 0x{word:04x} in engine {target}")
            known = 0x03 if word == STATUS and not error else MASK32
            return data, error, known

        if target == 9:
            return self.read_cluster(address & 0xFFFFC)

        return 0, True, MASK32

    def read_cluster(self, address):
        if address == ID:
            return ID_VALUE, False, MASK32
        if address == CONFIG:
            return self.tail_states | (ENGINES << 8), False, MASK32
        if address == MALFORMED_BEATS:
            return self.malformed_beats, False, MASK32
        if address == DROPPED_BYTES:
            return self.dropped_bytes, False, MASK32

        if EVENTS <= address < EVENTS + 16 * ENGINES:
            engine = (address - EVENTS) >> 4
            register = address & 0xF
            quiet = self.events_since_clear[engine] == 0
            if register == 0x0:
                return self.event_counts[engine], False, MASK32
            if register == 0x4:
                return 0, False, MASK32 if quiet else 0
            if register == 0x8:
                return 0, False, MASK32 if quiet else 0

        return 0, True, MASK32
