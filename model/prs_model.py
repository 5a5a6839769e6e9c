"""Reference model of the Rebec-PRS engine, from its interface document."""

import math

NC = 1600
LANES_DEFAULT = 2
CONTEXT_LIMIT = 12
MAX_PRBS = 275
BLOCKS = 256
SLOTS_PER_BLOCK = 16
BUFFER_SLOTS = BLOCKS * SLOTS_PER_BLOCK
TABLE_WORDS = 128
BIST_CYCLES = 3600
MACROS = 19

COMB_SIZE = (2, 4, 6, 12)

# k' of TS 38.211, section 7.4.1.7.3, Table 7.4.1.7.3-1, by l - l_start
STAGGER = {
    2: (0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1),
    4: (0, 2, 1, 3, 0, 2, 1, 3, 0, 2, 1, 3),
    6: (0, 3, 1, 4, 2, 5, 0, 3, 1, 4, 2, 5),
    12: (0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11),
}

# Register offsets
ID = 0x000
CONFIG = 0x004
COMMAND = 0x008
CLEAR_RANGE = 0x00C
STATUS = 0x010
IRQ_ENABLE = 0x014
REFUSED_INDEX = 0x018
OVERRUN_COUNT = 0x01C
DONE_LO = 0x020
DONE_HI = 0x024
SAT_LO = 0x028
SAT_HI = 0x02C
PENDING_LO = 0x030
PENDING_HI = 0x034
BANK_BASE = (0x040, 0x050)
BIST_MACRO = 0x080
DESC_BASE = 0x400
MAP_BASE = (0x800, 0xC00)
TABLE_END = 0x1000

# STATUS bits
OVERLAP = 1 << 0
MAP_RESERVED = 1 << 1
MISS = 1 << 2
OVERRUN = 1 << 3
CONTEXT_LIMIT_BIT = 1 << 4
REFUSED = 1 << 5
SATURATED = 1 << 6
BIST_REFUSED = 1 << 7
ARM_REFUSED = 1 << 8
BIST_DONE = 1 << 9
STICKY_MASK = 0x3FF
BIST_RUNNING = 1 << 16
BIST_FAIL = 1 << 17
DRAIN_BUSY = 1 << 18
CLEAR_BUSY = 1 << 19
ACTIVE = 1 << 20
BANK0_ARMED = 1 << 21
BANK1_ARMED = 1 << 22

# Timing windows in core cycles. An AHB access reaches the core somewhere in
# its record's window, whose length is not known to the cycle.
AHB_MIN = 6
AHB_REGISTER_MAX = 120
AHB_TABLE_MAX = 400
AHB_LOCAL_MAX = 16
RECORD_SLACK = 8
RETIRE_MAX = 64
QUEUE_MAX = 64
PREPARE_CYCLES = 400
RESET_RESUME = 8
BIST_SYNC = 8

MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    """A case asks for an outcome the model cannot predict."""


# Gold sequence

def c_init(n_id, n_s, symbol):
    low = n_id % 1024
    value = (1 << 22) * (n_id // 1024)
    value += (1 << 10) * (14 * n_s + symbol + 1) * (2 * low + 1) + low
    return value % (1 << 31)


def gold(init, length):
    """c(0) to c(length - 1), by stepping x1 and x2 one bit at a time."""
    x1 = 1
    x2 = init & 0x7FFFFFFF
    out = bytearray(length)
    for n in range(NC + length):
        if n >= NC:
            out[n - NC] = (x1 ^ x2) & 1
        f1 = (x1 ^ (x1 >> 3)) & 1
        f2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (f1 << 30)
        x2 = (x2 >> 1) | (f2 << 30)
    return out


def quadrant(c_even, c_odd):
    return ((0, 3), (1, 2))[c_even][c_odd]


def comb_offset(k_offset, comb, symbol, symbols_mask):
    l_start = (symbols_mask & -symbols_mask).bit_length() - 1
    return (k_offset + STAGGER[comb][(symbol - l_start) % 12]) % comb


# Sine and lane arithmetic

SINE = [math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 4096) + 0.5)
        for i in range(1024)]


def sine(p):
    p &= 0xFFF
    index = p & 0x3FF
    quarter = p >> 10
    value = SINE[index] if quarter in (0, 2) else SINE[1023 - index]
    return value if quarter < 2 else -value


def cosine(p):
    return sine((p + 1024) & 0xFFF)


def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def lane(i_in, q_in, quad, phase, scale):
    """One antenna: (out_I, out_Q, saturated)."""
    u_i, u_q = ((i_in, q_in), (q_in, -i_in), (-i_in, -q_in), (-q_in, i_in))[quad]
    p = (phase & 0xFFFF) >> 4
    s = sine(p)
    c = cosine(p)
    v_i = u_i * c - u_q * s
    v_q = u_i * s + u_q * c
    shift = 15 + scale
    bias = 1 << (14 + scale)
    o_i, sat_i = saturate16((v_i + bias) >> shift)
    o_q, sat_q = saturate16((v_q + bias) >> shift)
    return o_i, o_q, sat_i or sat_q


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_iq(i_val, q_val):
    return ((i_val & 0xFFFF) << 16) | (q_val & 0xFFFF)


def unpack_iq(word):
    return signed16(word >> 16), signed16(word)


# Beat data and hashes

def xorshift_beats(seed, count):
    """Beat data of a BEATS record: a list of four 32-bit words per beat."""
    x = seed & MASK32 or 1
    out = []
    for _ in range(count):
        words = []
        for _ in range(4):
            x ^= (x << 13) & MASK32
            x ^= x >> 17
            x ^= (x << 5) & MASK32
            words.append(x)
        out.append(words)
    return out


FNV_BASIS = 2166136261
FNV_PRIME = 16777619


def fnv(h, word):
    return ((h ^ (word & MASK32)) * FNV_PRIME) & MASK32


def drain_hash(words):
    """words: (est_data as four 32-bit parts, last, antenna, word index)."""
    h = FNV_BASIS
    for parts, last, antenna, index in words:
        for part in parts:
            h = fnv(h, part)
        h = fnv(h, (last << 12) | (antenna << 10) | index)
    return h


def index_hash(indices):
    h = FNV_BASIS
    for index in indices:
        h = fnv(h, index)
    return h


# Descriptors

class Descriptor:
    def __init__(self, word0, word1):
        self.word0 = word0
        self.word1 = word1
        self.p_start = word0 & 0xFFF
        self.n = (word0 >> 12) & 0x1FF
        self.comb = COMB_SIZE[(word0 >> 21) & 3]
        self.k_offset = (word0 >> 23) & 0xF
        self.symbols = (word0 >> 27) & 0x3FFF
        self.n_id = (word0 >> 41) & 0xFFF
        self.repetitions = ((word0 >> 53) & 0x1F) + 1
        self.scale = (word0 >> 58) & 7
        self.base_block = word1 & 0xFF
        self.phase0 = (word1 >> 8) & 0xFFFF
        self.step_sc = (word1 >> 24) & 0xFFFF
        self.step_sym = (word1 >> 40) & 0xFFFF

    @property
    def k0(self):
        return 16 * ((12 * self.p_start) // 16)

    @property
    def blocks(self):
        return -(-(12 * (self.p_start + self.n) - self.k0) // 16)

    @property
    def last_symbol(self):
        return self.symbols.bit_length() - 1

    def slot_of(self, k):
        return 16 * self.base_block + (k - self.k0)


def encode_descriptor(p_start, n, comb, k_offset, symbols, n_id, repetitions,
                      scale, base_block, phase0, step_sc, step_sym):
    """Two 64-bit table words from field values (comb as a size, repetitions
    as a count)."""
    word0 = (p_start & 0xFFF) | ((n & 0x1FF) << 12)
    word0 |= COMB_SIZE.index(comb) << 21
    word0 |= (k_offset & 0xF) << 23
    word0 |= (symbols & 0x3FFF) << 27
    word0 |= (n_id & 0xFFF) << 41
    word0 |= ((repetitions - 1) & 0x1F) << 53
    word0 |= (scale & 7) << 58
    word1 = (base_block & 0xFF) | ((phase0 & 0xFFFF) << 8)
    word1 |= (step_sc & 0xFFFF) << 24
    word1 |= (step_sym & 0xFFFF) << 40
    return word0, word1


class Context:
    """One resource in one symbol."""

    def __init__(self, index, desc, frame, slot, symbol, n):
        self.index = index
        self.desc = desc
        self.symbol = symbol
        self.offset = comb_offset(desc.k_offset, desc.comb, symbol, desc.symbols)
        self.k_low = 12 * desc.p_start
        self.k_high = 12 * (desc.p_start + desc.n) - 1
        first = self.k_low + (self.offset - self.k_low) % desc.comb
        self.k_first = first
        self.k_last = self.k_high - (self.k_high - self.offset) % desc.comb
        self.sequence = gold(c_init(desc.n_id, slot, symbol),
                             2 * (self.k_last // desc.comb) + 2)
        self.phase_base = (desc.phase0 + desc.step_sym * n) & 0xFFFF

    def matches(self, k):
        return (self.k_low <= k <= self.k_high
                and k % self.desc.comb == self.offset)

    def element(self, k):
        m = k // self.desc.comb
        quad = quadrant(self.sequence[2 * m], self.sequence[2 * m + 1])
        phase = (self.phase_base + self.desc.step_sc * (k - self.k_low)) & 0xFFFF
        return quad, phase


def jump_length(desc, symbol):
    offset = comb_offset(desc.k_offset, desc.comb, symbol, desc.symbols)
    k_low = 12 * desc.p_start
    k_first = k_low + (offset - k_low) % desc.comb
    return 2 * (k_first // desc.comb)


# Time stamps
#
# A stamp is (earliest start, latest start, earliest end, latest end) of an
# event, as sums of the shortest and longest durations of the records before
# it. The distance between two events is bounded by the records in between,
# so gap() compares stamps rather than absolute windows.

def gap(earlier, later):
    """Bounds of the time from one event to a later one."""
    return later[0] - earlier[2], later[3] - earlier[1]


NEVER = (-10 ** 9, -10 ** 9, -10 ** 9, -10 ** 9)


class Resource:
    def __init__(self):
        self.count = 0
        self.accumulated = False
        self.reference = None
        self.complete = False


class Drain:
    def __init__(self, index, words, stamp):
        self.index = index
        self.words = words
        self.hash = drain_hash(words)
        self.stamp = stamp
        self.length = len(words)


class Engine:
    """Register, table and datapath state as seen from the ports. A read bit
    whose value depends on exact timing is left out of the compare mask, and
    a case whose outcome cannot be predicted raises ModelError."""

    def __init__(self, lanes=LANES_DEFAULT):
        self.lanes = lanes
        self.lo = 0
        self.hi = 0
        self.descriptors = [None] * TABLE_WORDS
        self.descriptor_written = [NEVER] * TABLE_WORDS
        self.maps = [[None] * TABLE_WORDS, [None] * TABLE_WORDS]
        self.buffer = [[None] * BUFFER_SLOTS for _ in range(4)]
        self.bist = None
        self.drain_backlog = 0
        self.core_reset_state()
        self.config_known = True
        self.clear_range = 0
        self.irq_enable = 0

    def core_reset_state(self):
        # The core reset lists what it clears, and these three are not named.
        self.mu = 0
        self.bwp_start = 0
        self.config_known = False
        self.clear_range = None
        self.irq_enable = None
        self.status = 0
        self.unsure_status = 0
        self.refused_index = 0
        self.overrun_count = 0
        self.done = 0
        self.sat = 0
        self.unsure_sat = 0
        self.pending = 0
        self.banks = [dict(slot=0, frame=0, mask=0, armed=False, written=NEVER)
                      for _ in range(2)]
        self.bist_results = [0] * MACROS
        self.write_hold = None
        self.read_hold = None
        self.resources = [Resource() for _ in range(64)]
        self.contexts = []
        self.tag = None
        self.seen = set()
        self.left_prepared = False
        self.symbol_start = NEVER
        self.drains = {}
        self.clear = None
        self.last_accumulate = NEVER
        self.last_prs_beat = None

    # Time

    def record(self, shortest, longest):
        """Stamp of the next record, and advance past it."""
        stamp = (self.lo, self.hi, self.lo + shortest, self.hi + longest + RECORD_SLACK)
        self.lo += shortest
        self.hi += longest + RECORD_SLACK
        return stamp

    @property
    def slots_per_frame(self):
        return 10 << self.mu

    def slot_count(self, frame, slot):
        return frame * self.slots_per_frame + slot

    def symbol_time(self, frame, slot, symbol):
        return self.slot_count(frame, slot) * 14 + symbol

    def descriptor(self, index):
        word0 = self.descriptors[2 * index]
        word1 = self.descriptors[2 * index + 1]
        if word0 is None or word1 is None:
            raise ModelError("descriptor %d used before it was written" % index)
        return Descriptor(word0, word1)

    # Self-test

    def bist_state(self, stamp):
        """'idle', 'running' or 'unsure' for an event with this stamp."""
        if self.bist is None:
            return "idle"
        low, high = gap(self.bist, stamp)
        if low > BIST_SYNC and high < BIST_CYCLES:
            return "running"
        if low > BIST_CYCLES + 16:
            self.finish_bist()
            return "idle"
        return "unsure"

    def start_bist(self, stamp):
        if self.drains:
            raise ModelError("self-test started with a drain in flight")
        self.bist = stamp
        self.descriptors = [None] * TABLE_WORDS
        self.maps = [[None] * TABLE_WORDS, [None] * TABLE_WORDS]
        self.contexts = []
        self.tag = None

    def finish_bist(self):
        self.bist = None
        self.status |= BIST_DONE
        self.bist_results = [0] * MACROS
        self.descriptors = [0] * TABLE_WORDS
        self.maps = [[0] * TABLE_WORDS, [0] * TABLE_WORDS]
        self.buffer = [[0] * BUFFER_SLOTS for _ in range(4)]
        for bank in self.banks:
            bank.update(slot=0, frame=0, mask=0, armed=False)
        self.resources = [Resource() for _ in range(64)]
        self.pending = 0
        self.done = 0
        self.contexts = []
        self.tag = None
        self.left_prepared = False

    def settle(self):
        """Apply a self-test end that is certainly over by now."""
        self.bist_state((self.lo, self.hi, self.lo, self.hi))

    # Drains

    def drain_bits(self, stamp):
        """DONE and PENDING with their compare masks for a read."""
        done, done_mask = self.done, (1 << 64) - 1
        pending, pending_mask = self.pending, (1 << 64) - 1
        for index, drain in self.drains.items():
            bit = 1 << index
            low, high = gap(drain.stamp, stamp)
            if high < drain.length:
                done &= ~bit
                if low > RETIRE_MAX:
                    pending |= bit
                else:
                    pending_mask &= ~bit
            else:
                done_mask &= ~bit
                pending_mask &= ~bit
        return done, done_mask, pending, pending_mask

    def wait_drained(self, index, timeout):
        if index not in self.drains:
            raise ModelError("wait for resource %d, which is not draining" % index)
        drain = self.drains.pop(index)
        self.done |= 1 << index
        self.pending &= ~(1 << index)
        self.lo = max(self.lo, drain.stamp[0] + drain.length)
        latest = drain.stamp[3] + RETIRE_MAX + self.drain_backlog
        if latest - self.hi > timeout:
            raise ModelError("drain of resource %d may outlast its timeout" % index)
        self.hi = max(self.hi, latest)
        if not self.drains:
            self.drain_backlog = 0
        return drain

    # Reads

    def read(self, addr):
        """(data, mask, error) of a read."""
        self.settle()
        if addr & 3 or addr >= TABLE_END:
            self.record(2, AHB_LOCAL_MAX)
            return 0, 0, True
        if addr >= DESC_BASE:
            stamp = self.record(AHB_MIN, AHB_TABLE_MAX)
            return self.read_table(addr, stamp)
        stamp = self.record(AHB_MIN, AHB_REGISTER_MAX)
        value, mask = self.read_register(addr, stamp)
        if value is None:
            return 0, 0, True
        return value & MASK32, mask & MASK32, False

    def read_register(self, addr, stamp):
        if addr == ID:
            return 0x50520100 | self.lanes, MASK32
        if addr == CONFIG:
            mask = 0x0FFF0003 if self.config_known else 0
            return (self.bwp_start << 16) | self.mu, mask
        if addr == COMMAND:
            return 0, MASK32
        if addr == CLEAR_RANGE:
            if self.clear_range is None:
                return 0, 0
            return self.clear_range, 0xFFFF
        if addr == STATUS:
            return self.read_status(stamp)
        if addr == IRQ_ENABLE:
            if self.irq_enable is None:
                return 0, 0
            return self.irq_enable, 0x800003FF
        if addr == REFUSED_INDEX:
            mask = 0 if self.ahead() & REFUSED else 0x3F
            return self.refused_index, mask
        if addr == OVERRUN_COUNT:
            mask = 0 if self.unsure_status & OVERRUN else 0xFFFF
            return self.overrun_count, mask
        if addr in (DONE_LO, DONE_HI, PENDING_LO, PENDING_HI):
            done, done_mask, pending, pending_mask = self.drain_bits(stamp)
            shift = 32 if addr & 4 else 0
            if addr in (DONE_LO, DONE_HI):
                return done >> shift, done_mask >> shift
            return pending >> shift, pending_mask >> shift
        if addr in (SAT_LO, SAT_HI):
            shift = 32 if addr & 4 else 0
            return self.sat >> shift, ~self.unsure_sat >> shift
        for number, base in enumerate(BANK_BASE):
            bank = self.banks[number]
            if addr == base:
                return (bank["frame"] << 8) | bank["slot"], 0x3FFFF
            if addr == base + 4:
                return bank["mask"], MASK32
            if addr == base + 8:
                return bank["mask"] >> 32, MASK32
            if addr == base + 12:
                return int(bank["armed"]), 1
        if BIST_MACRO <= addr < BIST_MACRO + 4 * MACROS:
            if self.bist is not None:
                return 0, 0
            return self.bist_results[(addr - BIST_MACRO) // 4], 0xFF71
        return None, 0

    def ahead(self):
        """STATUS bits that preparation of an armed symbol not yet reached may
        set, since preparation runs ahead of the beats."""
        bits = 0
        for bank in self.banks:
            if not bank["armed"]:
                continue
            for symbol in range(14):
                if (bank["frame"], bank["slot"], symbol) in self.seen:
                    continue
                carried = 0
                for index in range(64):
                    if not bank["mask"] >> index & 1:
                        continue
                    if None in self.descriptors[2 * index:2 * index + 2]:
                        continue
                    desc = self.descriptor(index)
                    if not desc.symbols >> symbol & 1:
                        continue
                    try:
                        refused = self.refused(desc, symbol)
                    except ModelError:
                        refused = True
                    if refused:
                        bits |= REFUSED
                    else:
                        carried += 1
                if carried > CONTEXT_LIMIT:
                    bits |= CONTEXT_LIMIT_BIT
        return bits

    def read_status(self, stamp):
        value = self.status
        mask = STICKY_MASK & ~self.unsure_status & ~(self.ahead() & ~self.status)
        state = self.bist_state(stamp)
        if state == "unsure":
            mask &= ~BIST_DONE
        else:
            mask |= BIST_RUNNING | BIST_FAIL
            if state == "running":
                value |= BIST_RUNNING
        if not self.drains:
            mask |= DRAIN_BUSY
        if self.clear is None:
            mask |= CLEAR_BUSY
        else:
            written, blocks = self.clear
            low, high = gap(written, stamp)
            if low > 16 and high < blocks:
                value |= CLEAR_BUSY
                mask |= CLEAR_BUSY
            elif low > clear_bound(blocks):
                mask |= CLEAR_BUSY
                self.clear = None
        if self.quiet():
            mask |= ACTIVE
        for number, bank in enumerate(self.banks):
            bit = BANK0_ARMED << number
            mask |= bit
            if bank["armed"]:
                value |= bit
        return value, mask

    def disarm(self, bank):
        """Clear ARMED, noting whether a symbol may be left prepared."""
        bank["armed"] = False
        carried = 0
        for index in range(64):
            if (bank["mask"] >> index & 1 and self.descriptors[2 * index] is not None
                    and self.descriptors[2 * index + 1] is not None):
                carried |= self.descriptor(index).symbols
        for symbol in range(14):
            if carried >> symbol & 1 and (bank["frame"], bank["slot"], symbol) not in self.seen:
                self.left_prepared = True

    def quiet(self):
        """True when ACTIVE is certainly low."""
        if self.contexts or self.left_prepared or any(b["armed"] for b in self.banks):
            return False
        return all(r.count == 0 and not r.accumulated
                   for r in self.resources if not r.complete)

    def read_table(self, addr, stamp):
        state = self.bist_state(stamp)
        if state == "unsure":
            raise ModelError("table read at an uncertain end of the self-test")
        if state == "running":
            return 0, 0, True
        word_addr = (addr - DESC_BASE) >> 3
        content = self.table_word(word_addr)
        if addr & 4:
            if self.read_hold is not None and self.read_hold[0] == word_addr:
                half = self.read_hold[1]
            else:
                half = None if content is None else content >> 32
        else:
            half = None if content is None else content & MASK32
            self.read_hold = (word_addr, None if content is None else content >> 32)
        if half is None:
            return 0, 0, False
        return half, MASK32, False

    def table_word(self, word_addr):
        if word_addr < TABLE_WORDS:
            return self.descriptors[word_addr]
        bank = (word_addr - TABLE_WORDS) // TABLE_WORDS
        return self.maps[bank][word_addr % TABLE_WORDS]

    # Writes

    def write(self, addr, data):
        """Apply a write and return True for an ERROR response."""
        self.settle()
        data &= MASK32
        if addr & 3 or addr >= TABLE_END:
            self.record(2, AHB_LOCAL_MAX)
            return True
        if addr >= DESC_BASE:
            stamp = self.record(AHB_MIN, AHB_TABLE_MAX)
            return self.write_table(addr, data, stamp)
        stamp = self.record(AHB_MIN, AHB_REGISTER_MAX)
        return self.write_register(addr, data, stamp)

    def write_table(self, addr, data, stamp):
        state = self.bist_state(stamp)
        if state == "unsure":
            raise ModelError("table write at an uncertain end of the self-test")
        if state == "running":
            return True
        word_addr = (addr - DESC_BASE) >> 3
        if not addr & 4:
            self.write_hold = (word_addr, data)
            return False
        if self.write_hold is None or self.write_hold[0] != word_addr:
            return True
        value = (data << 32) | self.write_hold[1]
        if word_addr < TABLE_WORDS:
            self.descriptors[word_addr] = value
            self.descriptor_written[word_addr] = stamp
        else:
            bank = (word_addr - TABLE_WORDS) // TABLE_WORDS
            self.maps[bank][word_addr % TABLE_WORDS] = value
        if self.read_hold is not None and self.read_hold[0] == word_addr:
            self.read_hold = None
        return False

    def write_register(self, addr, data, stamp):
        if addr in (ID, REFUSED_INDEX, PENDING_LO, PENDING_HI):
            return False
        if BIST_MACRO <= addr < BIST_MACRO + 4 * MACROS:
            return False
        if addr == CONFIG:
            self.mu = data & 3
            self.bwp_start = (data >> 16) & 0xFFF
            self.config_known = True
            return False
        if addr == COMMAND:
            if data & 1:
                self.bist_command(stamp)
            if data & 2:
                self.clear_command(stamp)
            return False
        if addr == CLEAR_RANGE:
            self.clear_range = data & 0xFFFF
            return False
        if addr == STATUS:
            cleared = data & STICKY_MASK
            if cleared & self.unsure_status:
                raise ModelError("status bit cleared while its value is uncertain")
            self.status &= ~cleared
            return False
        if addr == IRQ_ENABLE:
            self.irq_enable = data & 0x800003FF
            return False
        if addr == OVERRUN_COUNT:
            if data & 1:
                self.overrun_count = 0
            return False
        if addr in (DONE_LO, DONE_HI):
            shift = 32 if addr & 4 else 0
            for bit in range(32):
                if data >> bit & 1:
                    self.clear_done(bit + shift, stamp)
            return False
        if addr in (SAT_LO, SAT_HI):
            shift = 32 if addr & 4 else 0
            if (data << shift) & self.unsure_sat:
                raise ModelError("SAT bit cleared while its value is uncertain")
            self.sat &= ~(data << shift)
            return False
        for number, base in enumerate(BANK_BASE):
            if base <= addr < base + 16:
                return self.write_bank(number, addr - base, data, stamp)
        return True

    def write_bank(self, number, offset, data, stamp):
        bank = self.banks[number]
        if offset == 12:
            if data & 1:
                state = self.bist_state(stamp)
                if state == "unsure":
                    raise ModelError("arming at an uncertain end of the self-test")
                if state == "running":
                    self.status |= ARM_REFUSED
                    return True
            if data & 1:
                bank["armed"] = True
            elif bank["armed"]:
                self.disarm(bank)
            bank["written"] = stamp
            return False
        if bank["armed"]:
            return True
        if offset == 0:
            bank["slot"] = data & 0xFF
            bank["frame"] = (data >> 8) & 0x3FF
        elif offset == 4:
            bank["mask"] = (bank["mask"] & ~MASK32) | data
        else:
            bank["mask"] = (bank["mask"] & MASK32) | (data << 32)
        bank["written"] = stamp
        return False

    def clear_done(self, index, stamp):
        if index in self.drains:
            if gap(self.drains[index].stamp, stamp)[1] < self.drains[index].length:
                return
            raise ModelError("DONE %d cleared while its drain may be ending" % index)
        if not self.done >> index & 1:
            return
        self.done &= ~(1 << index)
        self.resources[index] = Resource()

    def bist_command(self, stamp):
        state = self.bist_state(stamp)
        if state == "running":
            self.status |= BIST_REFUSED
            return
        if state == "unsure":
            raise ModelError("BIST_START at an uncertain end of the self-test")
        certain = []
        unsure = []
        if any(b["armed"] for b in self.banks):
            certain.append("bank armed")
        if self.contexts:
            certain.append("contexts active")
        if self.pending & ~sum(1 << d for d in self.drains):
            certain.append("pending")
        for drain in self.drains.values():
            if gap(drain.stamp, stamp)[1] < drain.length:
                certain.append("draining")
            else:
                unsure.append("drain may have ended")
        if self.clear is not None:
            written, blocks = self.clear
            low, high = gap(written, stamp)
            if high < blocks:
                certain.append("clear running")
            elif low <= clear_bound(blocks):
                unsure.append("clear may run")
        if gap(self.last_accumulate, stamp)[0] <= QUEUE_MAX:
            unsure.append("bank queue")
        if not self.quiet():
            unsure.append("repetition in progress")
        if certain:
            self.status |= BIST_REFUSED
            return
        if unsure:
            raise ModelError("BIST_START outcome uncertain: " + ", ".join(unsure))
        self.start_bist(stamp)

    def clear_command(self, stamp):
        if self.clear_range is None:
            raise ModelError("CLEAR_START with CLEAR_RANGE unknown after a core reset")
        first = self.clear_range & 0xFF
        last = (self.clear_range >> 8) & 0xFF
        if last < first:
            return
        for antenna in range(4):
            for slot in range(16 * first, 16 * (last + 1)):
                self.buffer[antenna][slot] = 0
        self.clear = (stamp, last - first + 1)

    # Resets, idle and the self-test pin

    def core_reset(self, cycles):
        self.settle()
        if self.drains:
            raise ModelError("core reset with a drain in flight")
        if self.bist is not None:
            raise ModelError("core reset during the self-test")
        if self.clear is not None:
            written, blocks = self.clear
            if gap(written, (self.lo, self.hi, self.lo, self.hi))[0] <= clear_bound(blocks):
                raise ModelError("core reset while a block clear may run")
        now = (self.lo, self.hi, self.lo, self.hi)
        if gap(self.last_accumulate, now)[0] <= QUEUE_MAX + RETIRE_MAX:
            # Accumulations still queued may or may not reach the buffer.
            self.buffer = [[None] * BUFFER_SLOTS for _ in range(4)]
        self.core_reset_state()
        self.record(cycles + RESET_RESUME, cycles + RESET_RESUME + 2)

    def ahb_reset(self, cycles):
        self.record(0, 4 * cycles)

    def bist_pin(self, cycles):
        self.settle()
        if self.bist is not None:
            raise ModelError("self-test pin raised during a self-test")
        self.start_bist(self.record(cycles, cycles + 4))

    def idle(self, cycles):
        self.record(cycles, cycles)
        self.settle()

    # Beats

    def beats(self, frame, slot, symbol, first_prb, count, spacing, seed):
        """Play a BEATS record. Returns (punctured beat indices, drains)."""
        self.settle()
        beats = 12 * count
        data = xorshift_beats(seed, beats)
        punctured = []
        finished = []
        origin_lo, origin_hi = self.lo, self.hi
        for index in range(beats):
            offset = index * spacing
            stamp = (origin_lo + offset, origin_hi + offset,
                     origin_lo + offset, origin_hi + offset)
            prb = first_prb + index // 12
            if self.beat(frame, slot, symbol, prb, index % 12, data[index],
                         stamp, finished):
                punctured.append(index)
        self.record(beats * spacing, beats * spacing)
        return punctured, finished

    def beat(self, frame, slot, symbol, prb, sc, words, stamp, finished):
        state = self.bist_state(stamp)
        if state == "unsure" and (self.contexts or any(b["armed"] for b in self.banks)):
            raise ModelError("traffic for armed banks at an uncertain self-test end")
        testing = state != "idle"

        tag = (frame, slot, symbol)
        missed = False
        if tag != self.tag and not testing:
            missed = self.skipped_target(tag)
            if missed:
                self.status |= MISS

        count = self.slot_count(frame, slot)
        period = 1024 * self.slots_per_frame
        for bank in self.banks:
            if bank["armed"]:
                distance = (count - self.slot_count(bank["frame"], bank["slot"])) % period
                if 1 <= distance <= period // 2 - 1:
                    self.disarm(bank)

        if tag != self.tag:
            self.retire_all(stamp, finished)
            self.tag = tag
            self.seen.add(tag)
            if not testing and not missed:
                self.prepare(frame, slot, symbol, stamp)

        k = 12 * prb + sc
        matched = [ctx for ctx in self.contexts if ctx.matches(k)]
        flagged = False
        if matched and not testing:
            flagged = self.classify(matched, frame, slot, symbol, prb, k, words, stamp)
        for ctx in list(self.contexts):
            if k >= ctx.k_last:
                self.retire(ctx, stamp, finished)
        return flagged

    def skipped_target(self, tag):
        """Whether an armed symbol lies after the last beat's tag and before
        this one. Contexts are prepared ahead for the earliest such symbol, so
        a beat past it is a miss, and its own symbol is not prepared in time."""
        period = 1024 * self.slots_per_frame * 14
        now = self.symbol_time(*tag)
        last = None if self.tag is None else self.symbol_time(*self.tag)
        for bank in self.banks:
            if not bank["armed"]:
                continue
            symbols = 0
            for index in range(64):
                if bank["mask"] >> index & 1:
                    symbols |= self.descriptor(index).symbols
            for symbol in range(14):
                if not symbols >> symbol & 1:
                    continue
                armed = self.symbol_time(bank["frame"], bank["slot"], symbol)
                before_now = 0 < (now - armed) % period < period // 2
                after_last = last is None or 0 < (armed - last) % period < period // 2
                if before_now and after_last:
                    return True
        return False

    def map_code(self, frame, slot, symbol, prb):
        bank = None
        for number in (0, 1):
            b = self.banks[number]
            if b["armed"] and b["frame"] == frame and b["slot"] == slot:
                bank = number
                break
        if bank is None:
            return 0
        offset = prb - self.bwp_start
        if offset < 0 or offset >= 288:
            return 0
        word = self.maps[bank][9 * symbol + offset // 32]
        if word is None:
            raise ModelError("map word %d of bank %d used before it was written"
                             % (9 * symbol + offset // 32, bank))
        return (word >> (2 * (offset % 32))) & 3

    def classify(self, matched, frame, slot, symbol, prb, k, words, stamp):
        winner = matched[0]
        if len(matched) > 1:
            self.status |= OVERLAP
        code = self.map_code(frame, slot, symbol, prb)
        if code == 3:
            self.status |= MAP_RESERVED

        overrun = False
        if self.lanes == 2:
            if self.last_prs_beat is not None:
                low, high = gap(self.last_prs_beat, stamp)
                if high < 2:
                    overrun = True
                elif low < 2:
                    raise ModelError("PRS RE spacing uncertain at LANES = 2")
            if overrun:
                self.status |= OVERRUN
                self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            self.last_prs_beat = stamp

        index = winner.index
        resource = self.resources[index]
        desc = winner.desc
        quad, phase = winner.element(k)
        accumulate = code in (0, 1) and not overrun and not resource.complete
        lane_sat = False
        outputs = []
        for antenna in range(4):
            i_in, q_in = unpack_iq(words[antenna])
            o_i, o_q, sat = lane(i_in, q_in, quad, phase, desc.scale)
            lane_sat |= sat
            outputs.append((o_i, o_q))

        if not accumulate:
            # A lane may flag saturation for an RE it does not accumulate.
            if lane_sat and not self.sat >> index & 1:
                self.unsure_sat |= 1 << index
                if not self.status & SATURATED:
                    self.unsure_status |= SATURATED
            return code == 1

        if self.clear is not None:
            written, blocks = self.clear
            if gap(written, stamp)[0] <= clear_bound(blocks):
                raise ModelError("accumulation while a block clear may run")
        slot_index = desc.slot_of(k)
        acc_sat = False
        for antenna, (o_i, o_q) in enumerate(outputs):
            old = self.buffer[antenna][slot_index]
            if old is None:
                raise ModelError("resource %d accumulates into uncleared slot %d"
                                 % (index, slot_index))
            a_i, a_q = unpack_iq(old)
            a_i, sat_i = saturate16(a_i + o_i)
            a_q, sat_q = saturate16(a_q + o_q)
            acc_sat |= sat_i or sat_q
            self.buffer[antenna][slot_index] = pack_iq(a_i, a_q)
        if lane_sat or acc_sat:
            self.sat |= 1 << index
            self.status |= SATURATED
            self.unsure_sat &= ~(1 << index)
            if self.status & SATURATED:
                self.unsure_status &= ~SATURATED
        resource.accumulated = True
        self.last_accumulate = stamp
        return code == 1

    def prepare(self, frame, slot, symbol, stamp):
        if not self.config_known and any(b["armed"] for b in self.banks):
            raise ModelError("armed traffic before CONFIG was written after reset")
        mask = 0
        written = []
        for bank in self.banks:
            if bank["armed"] and bank["frame"] == frame and bank["slot"] == slot:
                mask |= bank["mask"]
                written.append(bank["written"])
        kept = []
        for index in range(64):
            if not mask >> index & 1:
                continue
            desc = self.descriptor(index)
            if not desc.symbols >> symbol & 1:
                continue
            written += self.descriptor_written[2 * index:2 * index + 2]
            if self.refused(desc, symbol):
                self.status |= REFUSED
                self.refused_index = index
                continue
            kept.append((index, desc))
        if len(kept) > CONTEXT_LIMIT:
            self.status |= CONTEXT_LIMIT_BIT
            kept = kept[:CONTEXT_LIMIT]
        if kept:
            for earlier in written + [self.symbol_start]:
                if gap(earlier, stamp)[0] < PREPARE_CYCLES:
                    raise ModelError("symbol %d.%d.%d leaves too little time to "
                                     "prepare it" % (frame, slot, symbol))
        self.symbol_start = stamp
        here = self.symbol_time(frame, slot, symbol)
        period = 1024 * self.slots_per_frame * 14
        self.contexts = []
        for index, desc in kept:
            resource = self.resources[index]
            if resource.reference is None:
                resource.reference = here
            n = (here - resource.reference) % period
            self.contexts.append(Context(index, desc, frame, slot, symbol, n))

    def refused(self, desc, symbol):
        if desc.k_offset >= desc.comb:
            return True
        if desc.n == 0 or desc.n > MAX_PRBS:
            return True
        if desc.base_block + desc.blocks - 1 > BLOCKS - 1:
            return True
        jump = jump_length(desc, symbol)
        if jump + NC >= 1 << 15:
            if jump < 1 << 15:
                raise ModelError("a jump of %d steps is refused only if Nc counts"
                                 % jump)
            return True
        return False

    def retire_all(self, stamp, finished):
        for ctx in list(self.contexts):
            self.retire(ctx, stamp, finished)

    def retire(self, ctx, stamp, finished):
        self.contexts.remove(ctx)
        if ctx.symbol != ctx.desc.last_symbol:
            return
        resource = self.resources[ctx.index]
        if not resource.accumulated:
            return
        resource.accumulated = False
        resource.count += 1
        if resource.count == ctx.desc.repetitions:
            resource.complete = True
            finished.append(self.complete(ctx.index, ctx.desc, stamp))

    def complete(self, index, desc, stamp):
        self.pending |= 1 << index
        words = []
        total = 3 * desc.n
        k_base = 12 * desc.p_start
        for word in range(total):
            for antenna in range(4):
                parts = []
                for position in range(4):
                    slot_index = desc.slot_of(k_base + 4 * word + position)
                    value = self.buffer[antenna][slot_index]
                    if value is None:
                        raise ModelError("resource %d drains an uncleared slot" % index)
                    parts.append(value)
                    self.buffer[antenna][slot_index] = 0
                last = int(word == total - 1 and antenna == 3)
                words.append((tuple(parts), last, antenna, word))
        drain = Drain(index, words, stamp)
        self.drain_backlog += 3 * drain.length + 500
        self.drains[index] = drain
        return drain


def clear_bound(blocks):
    """Longest time a clear of this many blocks can take with no traffic."""
    return 4 * blocks + 200
