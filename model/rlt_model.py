# =============================================================================
# rlt_model.py : Hameln-RLT bit-exact reference model
# =============================================================================

from dataclasses import dataclass, field
from decimal import Decimal, getcontext

# =============================================================================
# Sizes and limits
# =============================================================================

SLOTS        = 32
BINS         = 64
COMPONENTS   = 8
VALLEYS      = 7
CHANNELS     = 16
GROUPS       = 1024

COUNT_MAX    = (1 << 24) - 1
BIN_MAX      = (1 << 32) - 1
COUNTER_MAX  = 0xFFFF
MEAN_MAX     = 65535
VARIANCE_MIN = 256
VARIANCE_MAX = 4194303
EMPTY_LIMIT  = 256
HALF_INV_LN2 = 47274
ITER_MAX     = 31

# =============================================================================
# Registers
# =============================================================================

REG_ID             = 0x00
REG_CAPABILITY     = 0x01
REG_STATUS         = 0x02
REG_COMMAND        = 0x03
REG_IRQ_STATUS     = 0x04
REG_IRQ_ENABLE     = 0x05
REG_IRQ_ACK        = 0x06
REG_IRQ_CORRECTED  = 0x07
REG_MIN_SWEEPS     = 0x10
REG_MAX_ITER       = 0x11
REG_CONV_THRESHOLD = 0x12
REG_INIT_VARIANCE  = 0x13
REG_INIT_MEAN      = 0x18
REG_NOMINAL        = 0x20
REG_SLOT_GROUP     = 0x40
REG_COUNTER        = 0x80

COMMAND_COMMIT  = 1
COMMAND_DISCARD = 2
COMMAND_INJECT  = 3

RESULT_NONE    = 0
RESULT_DONE    = 1
RESULT_REFUSED = 2

# STATUS fields
STATUS_CORE_READY      = 1 << 0
STATUS_CONFIG_VALID    = 1 << 1
STATUS_COMMIT_PENDING  = 1 << 2
STATUS_COMMAND_PENDING = 1 << 3
STATUS_RESULT_SHIFT    = 4

# Phases of one status mirror transfer. In the first two the ring can still
# take a copy of the holding register when a core reset begins.
MIRROR_PHASES = ("requested", "seen", "acknowledged", "withdrawn", "waiting")
MIRROR_COPY_PHASES = ("requested", "seen")

# writable registers, with mask and reset value
WRITABLE = {REG_IRQ_ENABLE: (0xF, 0),
            REG_MIN_SWEEPS: (0xF, 1),
            REG_MAX_ITER: (0x1F, 16),
            REG_CONV_THRESHOLD: (0xFFFF, 0x0040),
            REG_INIT_VARIANCE: (0x3FFFFF, 0x1000)}
for _k in range(COMPONENTS):
    WRITABLE[REG_INIT_MEAN + _k] = (0xFFFF, (4 + 8 * _k) * 1024)
for _k in range(VALLEYS):
    WRITABLE[REG_NOMINAL + _k] = (0xFF, (8 + 8 * _k) * 4)
for _s in range(SLOTS):
    WRITABLE[REG_SLOT_GROUP + _s] = (0x3FF, _s)


def is_configuration(address):
    return 0x10 <= address <= 0x5F

# =============================================================================
# Counters
# =============================================================================

SAMPLES_ACCEPTED  = 0
DISCARD_CONFIG    = 1
DISCARD_RESET     = 2
DISCARD_IDLE      = 3
DISCARD_ORDER     = 4
DISCARD_BUSY      = 5
ERR_CORRECTED     = 6
ERR_UNCORRECTABLE = 7
FITS_DONE         = 8
FITS_FAILED       = 9
SLOTS_DISCARDED   = 10

COUNTER_NAMES = ["SAMPLES_ACCEPTED", "DISCARD_CONFIG", "DISCARD_RESET",
                 "DISCARD_IDLE", "DISCARD_ORDER", "DISCARD_BUSY",
                 "ERR_CORRECTED", "ERR_UNCORRECTABLE", "FITS_DONE",
                 "FITS_FAILED", "SLOTS_DISCARDED"]

# these also move when a fit runs
FIT_COUNTERS = {ERR_CORRECTED, ERR_UNCORRECTABLE, FITS_DONE, FITS_FAILED}

# IRQ_STATUS bits 0 to 2 and the counters that they follow, bit 3 is a
# refused command
IRQ_COUNTERS = [DISCARD_BUSY, ERR_UNCORRECTABLE, FITS_FAILED]
IRQ_REFUSED  = 3

# =============================================================================
# Tables
# =============================================================================

# Both tables are rounded from 60-digit decimals, so no entry depends on the
# rounding of binary floating point near a half.
getcontext().prec = 60
_LN2 = Decimal(2).ln()
_HALF = Decimal("0.5")


def _round_half_up(value):
    return int((value + _HALF).to_integral_value(rounding="ROUND_FLOOR"))


EXP2 = [_round_half_up(65536 * (-(Decimal(i) / 256) * _LN2).exp())
        for i in range(256)]
LOG2T = [_round_half_up(65536 * (Decimal(256 + j) / 256).ln() / _LN2)
         for j in range(256)]

# =============================================================================
# Shared functions
# =============================================================================


def log2_fixed(x):
    e = x.bit_length() - 1
    if e >= 8:
        j = (x >> (e - 8)) & 255
    else:
        j = (x << (8 - e)) & 255
    return e * 65536 + LOG2T[j]


def reciprocal(x):
    e = x.bit_length() - 1
    if e >= 15:
        m = x >> (e - 15)
    else:
        m = x << (15 - e)
    return (1 << 31) // m, e


def clamp(value, low, high):
    return max(low, min(high, value))

# =============================================================================
# Fit
# =============================================================================


@dataclass
class Component:
    mean: int
    variance: int
    a: int
    b: int
    q: int


@dataclass
class FitResult:
    valid: bool
    converged: bool
    iterations: int
    offsets: list
    failure: str
    components: list
    valleys: list = field(default_factory=list)


def m_step(s0, s1, s2):
    total = sum(s0)
    components = []
    empty = False

    for k in range(COMPONENTS):
        r0, e0 = reciprocal(max(s0[k], 1))
        mean = min((s1[k] * r0) >> (6 + e0), MEAN_MAX)
        second = (s2[k] * r0) >> (6 + e0)
        variance = clamp(second - ((mean * mean) >> 10), VARIANCE_MIN, VARIANCE_MAX)
        rv, ev = reciprocal(variance)
        q = (rv * HALF_INV_LN2) >> (6 + ev)
        c = (log2_fixed(max(s0[k], 1)) - log2_fixed(max(total, 1))
             - ((log2_fixed(variance) - 655360) >> 1) - 65536)
        a = c - ((q * mean * mean) >> 20)
        b = (q * mean) >> 9
        components.append(Component(mean, variance, a, b, q))
        if s0[k] < EMPTY_LIMIT:
            empty = True

    return components, empty


def density(component, b):
    f = component.a + component.b * b - component.q * b * b
    t = -f if f < 0 else 0
    if (t >> 16) >= 17:
        return 0
    return EXP2[(t >> 8) & 255] >> (t >> 16)


def e_step(components, counts):
    s0 = [0] * COMPONENTS
    s1 = [0] * COMPONENTS
    s2 = [0] * COMPONENTS

    for b in range(BINS):
        p = [density(component, b) for component in components]
        total = sum(p)
        if total == 0:
            continue
        r, e = reciprocal(total)
        for k in range(COMPONENTS):
            responsibility = min((p[k] * r) >> e, 65536)
            share = (counts[b] * responsibility) >> 16
            s0[k] += share
            s1[k] += share * b
            s2[k] += share * b * b

    return s0, s1, s2


def start_sums(init_means, init_variance):
    variance = clamp(init_variance, VARIANCE_MIN, VARIANCE_MAX)
    s0 = [65536] * COMPONENTS
    s1 = [mean << 6 for mean in init_means]
    s2 = [(variance + ((mean * mean) >> 10)) << 6 for mean in init_means]
    return s0, s1, s2


def solve_valleys(components):
    valleys = []
    for k in range(VALLEYS):
        low = (components[k].mean + 255) >> 8
        high = components[k + 1].mean >> 8
        da = components[k + 1].a - components[k].a
        db = components[k + 1].b - components[k].b
        dq = components[k + 1].q - components[k].q
        valley = None
        for x in range(low, high + 1):
            if 16 * da + 4 * db * x - dq * x * x >= 0:
                valley = x
                break
        if valley is None:
            return None
        valleys.append(valley)
    return valleys


def fit(counts, init_means, init_variance, conv_threshold, max_iter, nominal):
    components, _ = m_step(*start_sums(init_means, init_variance))
    limit = max(max_iter, 1)
    iteration = 0

    # iterations
    while True:
        iteration += 1
        before = [component.mean for component in components]
        components, empty = m_step(*e_step(components, counts))
        if empty:
            return FitResult(False, False, iteration, [0] * VALLEYS, "empty", components)
        change = max(abs(components[k].mean - before[k]) for k in range(COMPONENTS))
        if conv_threshold != 0 and change <= conv_threshold:
            converged = True
            break
        if iteration >= limit:
            converged = False
            break

    # valleys
    valleys = solve_valleys(components)
    if valleys is None:
        return FitResult(False, converged, iteration, [0] * VALLEYS, "no_crossing", components)
    offsets = [clamp(valleys[k] - nominal[k], -128, 127) for k in range(VALLEYS)]
    return FitResult(True, converged, iteration, offsets, "", components, valleys)


def encode_entry(result, damaged):
    entry = 0
    for k, offset in enumerate(result.offsets):
        entry |= (offset & 0xFF) << (8 * k)
    entry |= int(result.valid) << 56
    entry |= int(result.converged) << 57
    entry |= int(damaged) << 58
    entry |= (result.iterations & 0x1F) << 59
    return entry


def decode_entry(entry):
    offsets = []
    for k in range(VALLEYS):
        byte = (entry >> (8 * k)) & 0xFF
        offsets.append(byte - 256 if byte & 0x80 else byte)
    return {"offsets": offsets,
            "valid": (entry >> 56) & 1,
            "converged": (entry >> 57) & 1,
            "damaged": (entry >> 58) & 1,
            "iterations": (entry >> 59) & 0x1F}

# =============================================================================
# SEC-DED code
# =============================================================================

COLUMNS = [value for value in range(128) if bin(value).count("1") == 3][:32]
WORD_BITS = 39
NO_ERROR, SINGLE_ERROR, DOUBLE_ERROR = 0, 1, 2


def check_bits(data):
    check = 0
    for i in range(32):
        if (data >> i) & 1:
            check ^= COLUMNS[i]
    return check


def encode_word(data):
    return data | (check_bits(data) << 32)


def decode_word(word):
    data = word & BIN_MAX
    syndrome = (word >> 32) ^ check_bits(data)
    if syndrome == 0:
        return data, NO_ERROR
    if syndrome in COLUMNS:
        return data ^ (1 << COLUMNS.index(syndrome)), SINGLE_ERROR
    if bin(syndrome).count("1") == 1:
        return data, SINGLE_ERROR
    return data, DOUBLE_ERROR

# =============================================================================
# Core model
# =============================================================================

IDLE, FILLING, BUSY = "IDLE", "FILLING", "BUSY"


class ScenarioError(Exception):
    """The sequence asked for has an outcome that depends on timing."""


@dataclass
class Slot:
    state: str = IDLE
    previous_step: int = 0
    previous_count: int = 0
    sweeps: int = 0
    damaged: bool = False
    clearing: bool = False
    channel: int = None
    words: list = field(default_factory=lambda: [0] * BINS)

    def clear(self):
        self.state = IDLE
        self.previous_step = 0
        self.previous_count = 0
        self.sweeps = 0
        self.damaged = False
        self.words = [0] * BINS


class RltModel:
    """Event-level model of the block as seen at its ports.

    Fits of due slots run at barrier(). With strict set, any step whose
    outcome would depend on when a fit, clear or command completes raises
    ScenarioError instead of guessing.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.core_up = True
        self.ring_reset()
        self._clear_core()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self, phase="waiting", executed=None):
        """A core reset and the initialization after it."""
        trace = self.core_reset_begin(phase, executed)
        self.core_reset_end()
        return trace

    def core_reset_begin(self, phase="waiting", executed=None):
        """rst_n falls in the given phase of a status mirror transfer.

        executed tells whether the core had finished a command whose result
        the ring has not yet reported, which the ports cannot show. Returns
        the levels that irq takes until the core is down. The holding
        register keeps the values that it was loaded with before the reset,
        so a copy taken in the first phases holds counts from before it.
        """
        if phase not in MIRROR_PHASES:
            raise ValueError("no mirror phase %r" % phase)
        trace = [self.irq]
        if phase in MIRROR_COPY_PHASES:
            trace.append(self.irq)

        if (self.commit_pending or self.command_in_flight) and executed is None:
            self._timing("command pending across a core reset")
        self.rerun = None
        if (self.commit_pending or self.command_in_flight) and executed is False:
            self.rerun = self.command_word

        self._clear_core()
        self.core_up = False
        self.irq_acked = [0] * len(IRQ_COUNTERS)
        trace.append(self.irq)
        return trace

    def core_reset_end(self):
        """The memory initialization ends, and a command that the core had
        not finished runs on the cleared core."""
        self.core_up = True
        if self.rerun is not None:
            self._execute(self.rerun)
            self.rerun = None

    def _clear_core(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.channel_open = [False] * CHANNELS
        self.snapshot = None
        self.counters = [0] * len(COUNTER_NAMES)
        self.table = [0] * GROUPS
        self.last_fitted = SLOTS - 1
        self.injection = None
        self.injection_channel = None
        self.partner_errors = 0
        self.fit_log = []
        self.corrected_acked = 0

    def ring_reset(self):
        self.registers = {address: reset for address, (_, reset) in WRITABLE.items()}
        self.commit_pending = False
        self.command_in_flight = False
        self.corrected_enable = 0
        self.corrected_acked = 0
        self.irq_acked = [0] * len(IRQ_COUNTERS)
        self.refused = False
        self.last_result = RESULT_NONE
        self.result = RESULT_NONE
        self.command_word = None
        self.rerun = None

    # -------------------------------------------------------------------------
    # Ring
    # -------------------------------------------------------------------------

    def ring_write(self, address, data):
        if address == REG_COMMAND:
            if not self.core_up:
                return "CORE_DOWN"
            return self._command(data)
        if address == REG_IRQ_ACK:
            for bit, index in enumerate(IRQ_COUNTERS):
                if (data >> bit) & 1:
                    self.irq_acked[bit] = self._copy(index)
            if (data >> IRQ_REFUSED) & 1:
                self.refused = False
            return "OK"
        if address == REG_IRQ_CORRECTED:
            self.corrected_enable = (data >> 1) & 1
            if (data >> 2) & 1:
                self.corrected_acked = self._copy(ERR_CORRECTED)
            return "OK"
        if address not in WRITABLE:
            return "BAD_ADDRESS"
        if is_configuration(address) and self.commit_pending:
            return "BUSY"
        mask, _ = WRITABLE[address]
        self.registers[address] = data & mask
        return "OK"

    def ring_read(self, address):
        """The register value, or "CORE_DOWN" for a counter while the core
        is in reset or initializing."""
        if address in WRITABLE:
            return self.registers[address]
        if REG_COUNTER <= address < REG_COUNTER + len(COUNTER_NAMES):
            if not self.core_up:
                return "CORE_DOWN"
            return self.counter(address - REG_COUNTER)
        if address == REG_ID:
            return 0x524C5401
        if address == REG_IRQ_CORRECTED:
            pending = self._copy(ERR_CORRECTED) != self.corrected_acked
            return self.corrected_enable << 1 | pending
        if address == REG_STATUS:
            return self.status()
        if address == REG_IRQ_STATUS:
            return self.irq_status()
        raise ValueError("register 0x%02X is not modelled for reads" % address)

    def status(self):
        value = self.last_result << STATUS_RESULT_SHIFT
        if self.core_up:
            value |= STATUS_CORE_READY
            if self.snapshot is not None:
                value |= STATUS_CONFIG_VALID
        if self.commit_pending:
            value |= STATUS_COMMIT_PENDING
        if self.commit_pending or self.command_in_flight:
            value |= STATUS_COMMAND_PENDING
        return value

    # The ring's copies of the counters read 0 while the core is down, and
    # the acknowledged values are 0 then too.
    def _copy(self, index):
        return self.counter(index) if self.core_up else 0

    def irq_status(self):
        value = int(self.refused) << IRQ_REFUSED
        for bit, index in enumerate(IRQ_COUNTERS):
            if self._copy(index) != self.irq_acked[bit]:
                value |= 1 << bit
        return value

    @property
    def irq(self):
        if self.irq_status() & self.registers[REG_IRQ_ENABLE]:
            return True
        return bool(self.corrected_enable) and self._copy(ERR_CORRECTED) != self.corrected_acked

    def _command(self, data):
        if self.commit_pending or self.command_in_flight:
            return "BUSY"
        if data & 0xF not in (COMMAND_COMMIT, COMMAND_DISCARD, COMMAND_INJECT):
            self.last_result = RESULT_DONE
            return "OK"
        self.command_word = data
        self._execute(data)
        return "OK"

    def _execute(self, data):
        code = data & 0xF
        self.result = RESULT_DONE

        if code == COMMAND_COMMIT:
            if self._fits_pending():
                self._timing("commit while a fit is due")
            self.snapshot = dict(self.registers)
            self.commit_pending = True

        elif code == COMMAND_DISCARD:
            slot = self.slots[(data >> 4) & 0x1F]
            if slot.state == BUSY or slot.clearing:
                self._timing("discard of a busy slot")
                self.result = RESULT_REFUSED
            elif slot.state == FILLING:
                self._clear(slot)
                slot.clearing = True
                self._count(SLOTS_DISCARDED)
            self.command_in_flight = True

        elif code == COMMAND_INJECT:
            if self._fits_pending():
                self._timing("injection while a fit is due")
            bits = [(data >> 9) & 0x7F]
            if (data >> 23) & 1:
                bits.append((data >> 16) & 0x7F)
            self.injection = bits
            self.injection_channel = None
            self.command_in_flight = True

    def commit_wait(self):
        if self.commit_pending:
            self.last_result = self.result
        self.commit_pending = False

    def settle(self):
        """A long pause: commands are executed and queued clears written."""
        if self.command_in_flight:
            self.last_result = self.result
            self.refused = self.refused or self.result == RESULT_REFUSED
        self.command_in_flight = False
        for slot in self.slots:
            slot.clearing = False
        if self.injection is None:
            self.injection_channel = None

    # -------------------------------------------------------------------------
    # Snapshot
    # -------------------------------------------------------------------------

    def config(self, address):
        return self.snapshot[address]

    def min_sweeps(self):
        return max(self.config(REG_MIN_SWEEPS), 1)

    def group_of(self, slot):
        return self.config(REG_SLOT_GROUP + slot)

    # -------------------------------------------------------------------------
    # Sample rules
    # -------------------------------------------------------------------------

    def sample(self, slot_index, step, channel, count):
        count = min(count, COUNT_MAX)
        slot = self.slots[slot_index]

        if self.commit_pending or self.command_in_flight:
            self._timing("sample while a command is pending")
        if slot.channel is None:
            slot.channel = channel
        elif slot.channel != channel:
            self._timing("slot %d moved from channel %d to %d" % (slot_index, slot.channel, channel))
        if self.injection is not None or self.injection_channel is not None:
            if self.injection_channel is None:
                self.injection_channel = channel
            elif self.injection_channel != channel:
                self._timing("two channels race for an injected write")

        # rule 1
        if not self.channel_open[channel]:
            self.channel_open[channel] = True
            self._count(DISCARD_RESET)
            return "discard_reset"

        # rule 2
        if self.snapshot is None:
            self._count(DISCARD_CONFIG)
            return "discard_config"

        # rule 3
        if slot.clearing:
            self._timing("sample for slot %d while it is cleared" % slot_index)
        if slot.state == BUSY:
            self._timing("sample for due slot %d" % slot_index)
            self._count(DISCARD_BUSY)
            return "discard_busy"

        if slot.state == IDLE:
            if step != 0:
                self._count(DISCARD_IDLE)
                return "discard_idle"
            slot.state = FILLING
            increment = count

        else:
            if step != ((slot.previous_step + 1) & 63):
                self._clear(slot)
                slot.clearing = True
                self._count(DISCARD_ORDER)
                return "discard_order"
            if step == 0:
                increment = count
            else:
                increment = max(count - slot.previous_count, 0)

        self._update(slot, step, increment)
        slot.previous_step = step
        slot.previous_count = count
        self._count(SAMPLES_ACCEPTED)

        if step == 63:
            slot.sweeps += 1
            if slot.sweeps >= self.min_sweeps():
                slot.state = BUSY
        return "accepted"

    # -------------------------------------------------------------------------
    # Histogram store
    # -------------------------------------------------------------------------

    def _update(self, slot, bin_index, increment):
        partner = bin_index ^ 4
        data, status = decode_word(slot.words[bin_index])

        # own word
        if status == DOUBLE_ERROR:
            self._count(ERR_UNCORRECTABLE)
            slot.damaged = True
            value = increment
        else:
            if status == SINGLE_ERROR:
                self._count(ERR_CORRECTED)
            value = min(data + increment, BIN_MAX)
        slot.words[bin_index] = encode_word(value)

        # Errors in the other word of the row are repaired here but not
        # counted, so a double error is counted once, when its own bin is
        # updated or fitted, however often the row is written.
        partner_data, partner_status = decode_word(slot.words[partner])
        if partner_status == SINGLE_ERROR:
            slot.words[partner] = encode_word(partner_data)
        if partner_status != NO_ERROR:
            self.partner_errors += 1

        self._inject(slot, bin_index)

    def _inject(self, slot, bin_index):
        if self.injection is None:
            return
        even = bin_index & ~4
        odd = bin_index | 4
        for bit in self.injection:
            if bit < WORD_BITS:
                slot.words[even] ^= 1 << bit
            elif bit < 2 * WORD_BITS:
                slot.words[odd] ^= 1 << (bit - WORD_BITS)
        self.injection = None

    def _clear(self, slot):
        if self.injection is not None:
            self._timing("clear while an injection is armed")
        slot.clear()

    def histogram(self, slot_index):
        return [decode_word(word)[0] for word in self.slots[slot_index].words]

    # -------------------------------------------------------------------------
    # Fits
    # -------------------------------------------------------------------------

    def _fits_pending(self):
        return any(slot.state == BUSY for slot in self.slots)

    def due_slots(self):
        return [index for index, slot in enumerate(self.slots) if slot.state == BUSY]

    def barrier(self):
        """Run every due fit and return the entries written, in fit order."""
        due = self.due_slots()
        groups = [self.group_of(index) for index in due]
        if len(set(groups)) != len(groups):
            self._timing("two due slots write one group")

        written = []
        while due:
            index = next(s for s in ((self.last_fitted + 1 + n) % SLOTS for n in range(SLOTS))
                         if s in due)
            due.remove(index)
            written.append(self._fit_slot(index))
            self.last_fitted = index

        for slot in self.slots:
            slot.channel = None
        return written

    def _fit_slot(self, index):
        slot = self.slots[index]
        counts = []
        damaged = slot.damaged

        # reads, errors counted once
        for word in slot.words:
            data, status = decode_word(word)
            if status == SINGLE_ERROR:
                self._count(ERR_CORRECTED)
            elif status == DOUBLE_ERROR:
                self._count(ERR_UNCORRECTABLE)
                damaged = True
            counts.append(data)

        means = [self.config(REG_INIT_MEAN + k) for k in range(COMPONENTS)]
        nominal = [self.config(REG_NOMINAL + k) for k in range(VALLEYS)]
        result = fit(counts, means, self.config(REG_INIT_VARIANCE),
                     self.config(REG_CONV_THRESHOLD), self.config(REG_MAX_ITER), nominal)

        # clear, then entry
        self._clear(slot)
        group = self.group_of(index)
        entry = encode_entry(result, damaged)
        self.table[group] = entry
        self._count(FITS_DONE)
        if not result.valid:
            self._count(FITS_FAILED)
        self.fit_log.append((index, group, result, entry))
        return index, group, entry

    # -------------------------------------------------------------------------
    # Counters
    # -------------------------------------------------------------------------

    def _count(self, index):
        self.counters[index] = min(self.counters[index] + 1, COUNTER_MAX)

    def counter(self, index):
        if index in FIT_COUNTERS and self._fits_pending():
            self._timing("%s read while a fit is due" % COUNTER_NAMES[index])
        return self.counters[index]

    def _timing(self, reason):
        if self.strict:
            raise ScenarioError(reason)
