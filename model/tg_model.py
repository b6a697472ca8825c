# ----------------------------------------------------------------------------
# tg_model.py  Clock-exact reference model of Sika-TG
# ----------------------------------------------------------------------------

import copy
from collections import deque

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PINS          = 16
CHANNELS      = 4
TIME_SETS     = 4
QUEUE_DEPTH   = 4
REORDER_DEPTH = 12

OFFSET        = 10
WINDOW        = 15
SPACING       = 4
ACC_DELAY     = 4
EVAL_AHEAD    = 14
START_LAT     = 15
PHASE_START   = 19
LOOK_AHEAD    = 18

RESET_STAGES  = 2
SELECT_DELAY  = 3
INSERT_DELAY  = 7

FACTOR_ONE    = 0x80000
PERIOD_MIN    = 0x01000
PERIOD_MAX    = 0xFFFFF
ONE           = 1 << 13

MASK20        = (1 << 20) - 1
MASK22        = (1 << 22) - 1
MASK32        = (1 << 32) - 1

DRIVE_ON, DRIVE_OFF, STROBE_OPEN, STROBE_CLOSE = 0, 1, 2, 3
FORMAT_TYPES  = {0: (), 1: (0, 1), 2: (2, 3), 3: (0, 1, 2, 3)}

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL          = 0x0000
STATUS        = 0x0004
RATE          = 0x0008
PROF_LEN      = 0x000C
TBASE         = 0x0010
PERIOD        = 0x0100
CHAN          = 0x1000
PROFILE       = 0x2000
APB_STATUS    = 0x4000

UNDERRUN, RANGE, SWAP_PEND, ACTIVE_SET, RUNNING, IDLE, RANGE_LOW = (1 << bit for bit in range(7))
LATE, COLL, OVFL, TSET = (1 << bit for bit in range(4))


def chan_addr(pin, tset, etype):
    local = ((pin & 3) << 5) | (tset << 2) | etype
    return CHAN + 0x400 * (pin >> 2) + 4 * local


def chan_status_addr(pin):
    return CHAN + 0x400 * (pin >> 2) + 4 * (0x80 + (pin & 3))


def period_addr(index):
    return PERIOD + 4 * index


def profile_addr(index):
    return PROFILE + 4 * index


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def interpolate(p0, p1, weight):
    return p0 + (((p1 - p0) * weight) >> 12)


def scale_period(entry, factor):
    period = (entry * factor + (1 << 18)) >> 19
    if period < PERIOD_MIN:
        return PERIOD_MIN, True
    if period > PERIOD_MAX:
        return PERIOD_MAX, True
    return period, False


def edge_offset(fraction, period):
    return (fraction * period + (1 << 12)) >> 13


def slot_order(fractions, fmt):
    return sorted(FORMAT_TYPES[fmt], key=lambda etype: (fractions[etype], etype))


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def pack_vector(tsets, formats, period_index):
    word = (period_index & 15) << 80
    for pin in range(PINS):
        word |= ((formats[pin] & 3) << 3 | (tsets[pin] & 7)) << (5 * pin)
    return word


def unpack_vector(word):
    tsets = [(word >> (5 * pin)) & 7 for pin in range(PINS)]
    formats = [(word >> (5 * pin + 3)) & 3 for pin in range(PINS)]
    return tsets, formats, (word >> 80) & 15


# ----------------------------------------------------------------------------
# Tester cycle and pending edge
# ----------------------------------------------------------------------------

class Cycle:
    def __init__(self, number, vector, issue):
        self.number = number
        self.vector = vector
        self.issue = issue
        self.factor = FACTOR_ONE
        self.entry = 0
        self.period = 0
        self.clamped = False
        self.acc = None
        self.start = None
        self.slots = None
        self.first = False


class Edge:
    __slots__ = ("time", "etype", "cycle")

    def __init__(self, time, etype, cycle):
        self.time = time
        self.etype = etype
        self.cycle = cycle


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Model:
    """Sika-TG seen from its ports, edge by edge.

    Edges are numbered as in the testbench: inputs driven before edge e are
    sampled at e, outputs read after e belong to e. Register accesses act at
    the edge given for them, as the clk side of the crossing would perform
    them there.
    """

    def __init__(self, tsets=None, periods=None, profiles=None):
        self.tsets = tsets or [[[0] * 4 for _ in range(TIME_SETS)] for _ in range(PINS)]
        self.periods = periods or [0] * 16
        self.profiles = profiles or [[0] * 1024, [0] * 1024]

        # storage without reset, undefined until written
        self.tset_written = [[[tsets is not None] * 4 for _ in range(TIME_SETS)] for _ in range(PINS)]
        self.period_written = [periods is not None] * 16
        self.profile_written = [[profiles is not None] * 1024 for _ in range(2)]

        self.offers = deque()
        self.rst_at = {}
        self.ops_at = {}
        self.results = {}

        self.edge = 0
        self.rst_level = 0
        self.rst_high = 0
        self.active = False
        self.ready = 0
        self.scan_at = {}
        self.scan_mode = 0
        self.skewed = False

        self.events = []
        self.ready_pre = {}
        self.status_log = {}
        self.cycles = []
        self.accepted = []

        # edges inserted into a full buffer in the clock its head fires
        self.fired = set()
        self.full_inserts = [0] * PINS

        self._reset_clk_domain()

    # ---- clk-domain reset

    def _reset_clk_domain(self):
        self.cnt = 0
        self.count = 0
        self.loaded = False
        self.queue = deque()
        self.last_issue = None
        self.lead = OFFSET * 1024
        self.first_pending = True
        self.issued = []
        self.inflight = []
        self.buffers = [[] for _ in range(PINS)]
        self.status = 0
        self.pin_status = [0] * PINS
        self.ready = 0

        self.enable = False
        self.running = False
        self.x0 = None
        self.rate = 0
        self.prof_len = 0
        self.active_set = 0
        self.seg_set = 0
        self.swap_pending = False
        self.swap_commit = False
        self.phase = 0
        self.phase_index = 0
        self.factors = {}

    # ---- stimulus

    def offer(self, edge, vector, tag=None):
        self.offers.append((edge, vector, tag))

    def set_rst(self, edge, level):
        self.rst_at[edge] = level

    def set_scan(self, edge, level):
        self.scan_at[edge] = level

    def op(self, edge, kind, addr, data=0, key=None):
        self.ops_at.setdefault(edge, []).append((kind, addr, data, key))

    # ---- register access

    def points(self):
        return 2 * (self.prof_len + 1)

    def write(self, addr, data):
        addr &= 0xFFFC
        data &= MASK32
        if addr == APB_STATUS:
            return False
        if not self._mapped(addr):
            return True
        if not self.active:
            return True
        if addr == CTRL:
            self._write_ctrl(data)
        elif addr == STATUS:
            self.status &= ~(data & (UNDERRUN | RANGE | RANGE_LOW))
        elif addr == RATE:
            self.rate = data & 0xFFF
        elif addr == PROF_LEN:
            if self.enable or self.swap_pending:
                return True
            self.prof_len = data & 0x1FF
        elif addr == TBASE:
            self.cnt = data & MASK22
            self.loaded = True
            self.skewed = False
        elif PERIOD <= addr < PERIOD + 64:
            self.periods[(addr - PERIOD) >> 2] = data & MASK20
            self.period_written[(addr - PERIOD) >> 2] = True
        elif CHAN <= addr < PROFILE:
            channel, local = (addr - CHAN) >> 10, ((addr - CHAN) >> 2) & 0xFF
            if local < 0x80:
                tset = (local >> 2) & 7
                if tset < TIME_SETS:
                    self.tsets[4 * channel + (local >> 5)][tset][local & 3] = data & 0x3FFF
                    self.tset_written[4 * channel + (local >> 5)][tset][local & 3] = True
            elif local < 0x84:
                self.pin_status[4 * channel + (local & 3)] &= ~(data & 0xF)
        elif PROFILE <= addr < PROFILE + 4096:
            if self.swap_pending:
                return True
            self.profiles[1 - self.active_set][(addr - PROFILE) >> 2] = data
            self.profile_written[1 - self.active_set][(addr - PROFILE) >> 2] = True
        return False

    # A read of storage that was never written gives None for its value.
    def read(self, addr):
        addr &= 0xFFFC
        if addr == APB_STATUS:
            return (0 if self.active else 1), False
        if not self._mapped(addr):
            return 0, True
        if not self.active:
            return 0, True
        if addr == CTRL:
            return int(self.enable) | int(self.swap_pending) << 1, False
        if addr == STATUS:
            return self.status_word(), False
        if addr == RATE:
            return self.rate, False
        if addr == PROF_LEN:
            return self.prof_len, False
        if addr == TBASE:
            return self.cnt, False
        if PERIOD <= addr < PERIOD + 64:
            index = (addr - PERIOD) >> 2
            return self._defined(self.periods[index], self.period_written[index]), False
        if CHAN <= addr < PROFILE:
            channel, local = (addr - CHAN) >> 10, ((addr - CHAN) >> 2) & 0xFF
            if local < 0x80:
                tset = (local >> 2) & 7
                if tset >= TIME_SETS:
                    return 0, False
                pin, etype = 4 * channel + (local >> 5), local & 3
                return self._defined(self.tsets[pin][tset][etype], self.tset_written[pin][tset][etype]), False
            if local < 0x84:
                return self.pin_status[4 * channel + (local & 3)], False
            return 0, False
        index, shadow = (addr - PROFILE) >> 2, 1 - self.active_set
        return self._defined(self.profiles[shadow][index], self.profile_written[shadow][index]), False

    @staticmethod
    def _defined(value, written):
        return value if written else None

    @staticmethod
    def _mapped(addr):
        return (addr <= TBASE or PERIOD <= addr < PERIOD + 64 or CHAN <= addr < PROFILE + 4096
                or addr == APB_STATUS)

    def _write_ctrl(self, data):
        enable, swap = bool(data & 1), bool(data & 2)
        if self.enable and not enable:
            self.enable = False
            self.running = False
            self.x0 = None
            if self.swap_pending:
                self._apply_swap()
        elif enable and not self.enable:
            self.enable = True
            self.running = False
            self.x0 = None
        if swap:
            if self.enable and self.running:
                self.swap_pending = True
            else:
                self._apply_swap()

    def _apply_swap(self):
        self.active_set ^= 1
        self.seg_set = self.active_set
        self.swap_pending = False
        self.swap_commit = False

    # The block's STATUS.IDLE rises a few clocks after this, once chan_busy
    # has fallen, so readers keep a margin to every change of it.
    def idle(self):
        return not self.queue and not self.issued and not self.inflight and not any(self.buffers)

    def status_word(self):
        word = self.status
        word |= SWAP_PEND if self.swap_pending else 0
        word |= ACTIVE_SET if self.active_set else 0
        word |= RUNNING if self.running else 0
        word |= IDLE if self.idle() else 0
        return word

    # ---- one clock edge

    def step(self):
        self.edge += 1
        edge = self.edge
        level = self.rst_at.get(edge, self.rst_level)
        self.rst_level = level
        self.scan_mode = self.scan_at.get(edge, self.scan_mode)

        if not level:
            self.rst_high = 0
            self.active = False
            self._reset_clk_domain()
            self.ready_pre[edge] = 0
            self._run_ops(edge)
            return
        self.rst_high += 1
        self.ready_pre[edge] = self.ready
        if self.rst_high <= (0 if self.scan_mode else RESET_STAGES):
            self.active = False
            self.ready = 0
            self._run_ops(edge)
            return
        if not self.active:
            self.skewed = bool(self.scan_mode)
        self.active = True

        # A TBASE write's edge is the one at which the counters load. Its fire
        # and insertion still see the old count, a cycle that accumulates
        # there takes the new one, and the buffers clear after them.
        self.cnt = (self.cnt + 1) & MASK22
        self.count = self.cnt
        self.loaded = False
        self._run_ops(edge)
        self._fire(edge)
        self._accumulate(edge)
        self._issue(edge)
        self._accept(edge)
        self.ready = 1 if len(self.queue) < QUEUE_DEPTH else 0
        self._sequence(edge)
        self._partition(edge)
        if self.loaded:
            self.buffers = [[] for _ in range(PINS)]
        self.status_log[edge] = (self.status_word(), tuple(self.pin_status))

    def _run_ops(self, edge):
        for kind, addr, data, key in self.ops_at.pop(edge, ()):
            if kind == "w":
                self.results[key] = (0, self.write(addr, data))
            else:
                self.results[key] = self.read(addr)

    def _fire(self, edge):
        self.fired = set()
        for pin in range(PINS):
            buffer = self.buffers[pin]
            if buffer and (buffer[0].time >> 10) == self.count:
                head = buffer.pop(0)
                self.fired.add(pin)
                self.events.append((edge, pin, head.time & 1023, head.etype, head.cycle))

    def _accumulate(self, edge):
        base = max(self.lead - 1024, OFFSET * 1024)
        cycle = self.issued[0] if self.issued and self.issued[0].issue + ACC_DELAY == edge else None
        if cycle is None:
            self.lead = base
            return
        self.issued.pop(0)
        if self.lead - 1024 < OFFSET * 1024 and not cycle.first:
            self.status |= UNDERRUN
        cycle.acc = edge
        cycle.start = ((self.cnt << 10) + base) & MASK32
        self.lead = base + cycle.period
        self.inflight.append(cycle)

    def _issue(self, edge):
        if not self.queue or self.queue[0][1] >= edge:
            return
        if self.last_issue is not None and edge - self.last_issue < SPACING:
            return
        if self.lead > WINDOW * 1024:
            return
        vector, _ = self.queue.popleft()
        self.last_issue = edge
        cycle = Cycle(len(self.cycles), vector, edge)
        cycle.first = self.first_pending
        self.first_pending = False
        _, _, index = unpack_vector(vector)
        if not self.period_written[index]:
            raise RuntimeError(f"cycle issued at {edge} reads period entry {index}, never written")
        cycle.factor = self._factor_for(edge + EVAL_AHEAD)
        if cycle.factor is None:
            raise RuntimeError(f"cycle issued at {edge} takes a factor from profile points never written")
        cycle.entry = self.periods[index]
        cycle.period, cycle.clamped = scale_period(cycle.entry, cycle.factor)
        if cycle.clamped:
            self.status |= RANGE | (RANGE_LOW if cycle.period == PERIOD_MIN else 0)
        self.cycles.append(cycle)
        self.issued.append(cycle)

    def _accept(self, edge):
        if not self.offers or self.offers[0][0] > edge or not self.ready_pre[edge]:
            return
        # In scan mode the partitions leave reset with the top, so their
        # counters lead by one until TBASE is written. That is not modelled.
        if self.skewed:
            raise RuntimeError(f"vector accepted at {edge} after a scan-mode reset, before a TBASE write")
        _, vector, tag = self.offers.popleft()
        self.queue.append((vector, edge))
        self.accepted.append((edge, tag))
        if self.enable and not self.running:
            self.running = True
            self.x0 = edge + PHASE_START
            self.phase = 0
            self.phase_index = 0

    # ---- profile sequencer

    def _factor_for(self, clock):
        return self.factors.pop(clock, FACTOR_ONE)

    def _sequence(self, edge):
        clock = edge + LOOK_AHEAD
        for old in [key for key in self.factors if key < edge]:
            del self.factors[old]
        if not self.enable:
            self.phase = 0
            self.phase_index = 0
            self.factors[clock] = FACTOR_ONE
            return
        points = self.points()
        if self.running and clock > self.x0:
            self.phase = (self.phase + self.rate) % (points * 4096)
        else:
            self.phase = 0
        index, weight = self.phase >> 12, self.phase & 0xFFF
        last = points - 1
        if index == last and self.phase_index != last and self.swap_pending:
            self.swap_commit = True
        if self.phase_index == last and index != last and self.swap_commit:
            self._apply_swap()
        self.phase_index = index
        bank = self.profiles[self.seg_set]
        next_set, next_index = self.seg_set, index + 1
        if index == last:
            next_set, next_index = (1 - self.seg_set if self.swap_commit else self.seg_set), 0
        p1 = self.profiles[next_set][next_index]
        written = self.profile_written[self.seg_set][index] and (weight == 0 or self.profile_written[next_set][next_index])
        self.factors[clock] = interpolate(bank[index] & MASK20, p1 & MASK20, weight) if written else None

    # ---- channel partitions

    def _partition(self, edge):
        done = []
        for cycle in self.inflight:
            offset = edge - cycle.acc
            if offset == SELECT_DELAY:
                cycle.slots = self._select(cycle)
            elif INSERT_DELAY <= offset <= INSERT_DELAY + 3:
                slot = offset - INSERT_DELAY
                for pin in range(PINS):
                    order = cycle.slots[pin]
                    if slot < len(order):
                        etype, fraction = order[slot]
                        time = (cycle.start + edge_offset(fraction, cycle.period)) & MASK32
                        self._insert(pin, Edge(time, etype, cycle.number))
                if slot == 3:
                    done.append(cycle)
        for cycle in done:
            self.inflight.remove(cycle)

    def _select(self, cycle):
        tsets, formats, _ = unpack_vector(cycle.vector)
        slots = []
        for pin in range(PINS):
            if tsets[pin] >= TIME_SETS:
                self.pin_status[pin] |= TSET
                slots.append([])
                continue
            fractions = list(self.tsets[pin][tsets[pin]])
            if not all(self.tset_written[pin][tsets[pin]][etype] for etype in FORMAT_TYPES[formats[pin]]):
                raise RuntimeError(f"cycle {cycle.number} uses time set {tsets[pin]} of pin {pin}, never written")
            slots.append([(etype, fractions[etype]) for etype in slot_order(fractions, formats[pin])])
        return slots

    def _ahead(self, time):
        return signed(time - (self.count << 10), 32)

    def _insert(self, pin, new):
        buffer = self.buffers[pin]
        clock = new.time >> 10
        if signed(clock - self.count, 22) <= 0:
            self.pin_status[pin] |= LATE
            return
        for place, held in enumerate(buffer):
            if held.time >> 10 == clock:
                self.pin_status[pin] |= COLL
                difference = signed(new.time - held.time, 32)
                if difference < 0 or (difference == 0 and new.cycle != held.cycle):
                    buffer[place] = new
                return
        if pin in self.fired and len(buffer) == REORDER_DEPTH - 1:
            self.full_inserts[pin] += 1
        ahead = self._ahead(new.time)
        place = next((place for place, held in enumerate(buffer) if self._ahead(held.time) > ahead), len(buffer))
        buffer.insert(place, new)
        if len(buffer) > REORDER_DEPTH:
            buffer.pop()
            self.pin_status[pin] |= OVFL

    # ---- running

    def run(self, until):
        while self.edge < until:
            self.step()
        return self

    def fork(self):
        """Independent copy that shares nothing mutable with this model."""
        logs = ("events", "status_log", "ready_pre", "results", "accepted")
        kept = {name: getattr(self, name) for name in logs}
        for name in logs:
            setattr(self, name, None)
        twin = copy.deepcopy(self)
        for name, value in kept.items():
            setattr(self, name, value)
            setattr(twin, name, copy.copy(value))
        return twin
