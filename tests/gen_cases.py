#!/usr/bin/env python3
"""TXLC bench cases"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import txlc_model as m  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"

# Register access timing in core cycles.  R is the first core edge after
# reg_req rises.  The interface puts the access in the second to fourth
# cycle after the reg_clk edge that takes the request, which comes up to
# five cycles after R.  A master on the rising edge raises reg_req just
# after an edge, so its request always waits that long, and it gets two
# more cycles of margin.
WINDOW = 6
VISIBLE_FIRST = 0
VISIBLE_LAST = 10
EDGE_MARGIN = 2
ACCESS_MIN = 26
ACCESS_MAX = 75
RELEASE = 4
DRAIN = 32

# Sweep read offset after the carrier sample at the pins, as far as the
# pipeline table allows it to move.
OFFSET_FIRST = 1
OFFSET_LAST = 16
STORE_FIRST = 1
STORE_LAST = 8

# Cycles from a STATUS clear's window to the clip that it races, and the
# alignments of reg_clk to the traffic tried at each
RACE_OFFSETS = range(3, 12)
RACE_SHIFTS = 6

# Window of the CTRL write that clears ENABLE, the cycles from an
# estimate's arrival at a full queue to that window, and the passes over them
CLEAR_WINDOW = 146
CLEAR_OFFSETS = range(-8, 10)
CLEAR_PASSES = 4

# rx flags, with the probe latency in bits 15:8 and in bits 23:16 the
# number of the write in traffic whose old or new value the residual shows
OPTIONAL = 1 << 0
ALTERNATE = 1 << 1
PAIRED = 1 << 2
IGNORED = 1 << 3
WORKLOAD = 1 << 4
PROBE = 1 << 5

# register access flags
CHECK = 1 << 0
ALT_OK = 1 << 1
EDGE = 1 << 2
REG_RESET = 1 << 3
AFTER_RELEASE = 1 << 4
ACK_AFTER = 1 << 5
EARLY_REQUEST = 1 << 6
SLOW = 1 << 7

# core reset step kinds
STEP_READ = 1
STEP_COEF = 2
STEP_PLAIN = 3

# reads whose value depends on the cycle in which a write took effect
CANDIDATE = 1 << 8
SAME_READ = 1 << 9
FIRST_READ = 1 << 10
LAST_READ = 1 << 11
TARGET = 1 << 12

# header flags
HEADER_WORKLOAD = 1 << 0

NONE = 0xFFFFFF
SENSITIVE = (m.ADDR_CTRL, m.ADDR_ALIGN, m.ADDR_STATUS, m.ADDR_CAPTURE, m.ADDR_COEF_WRITE)


def cadence(count, phase, start=0, first=0):
    """Pin cycles of samples first .. first+count-1 at 122.88 MS/s."""
    return [start + math.floor(k * m.STREAM_PERIOD + phase) for k in range(first, first + count)]


class Car:
    def __init__(self, cycle, data1, data2, valid1=1, valid2=1):
        self.cycle = cycle
        self.valid1 = valid1
        self.valid2 = valid2
        self.data1 = data1 & 0xFFFFFFFF
        self.data2 = data2 & 0xFFFFFFFF


class Rx:
    def __init__(self, cycle, data, flags=0, probe=0, index=None):
        self.cycle = cycle
        self.data = data & 0xFFFFFFFF
        self.flags = flags
        self.probe = probe
        self.index = index
        self.expected = None
        self.alternate = None
        self.number = None
        self.group = 0


class Access:
    def __init__(self, we, addr, data, flags=0, window=None, arg=0, mask_ok=False, alt=None,
                 not_before=None):
        self.we = we
        self.addr = addr
        self.data = data & 0xFFFFFFFF
        self.flags = flags
        self.window = window
        self.arg = arg
        self.mask_ok = mask_ok
        self.alt = alt
        self.not_before = not_before
        self.expected = 0
        self.mask = 0xFFFFFFFF
        self.zero_staging = False


class Step:
    def __init__(self, read, offset, length, addr, data, old):
        self.read = read
        self.offset = offset
        self.length = length
        self.addr = addr
        self.data = data
        self.old = old


class Reset:
    def __init__(self, cycle, length):
        self.cycle = cycle
        self.length = length


class Phase:
    def __init__(self, idle):
        self.idle = idle
        self.cars = []
        self.rxs = []
        self.resets = []
        self.accesses = []
        self.steps = []
        self.base = None


class Case:
    """One bench run: phases of stream events and register accesses."""

    def __init__(self, name, seed, lanes, flags=0):
        self.name = name
        self.lanes = lanes
        self.flags = flags
        self.random = random.Random(seed)
        self.phases = []
        self.coef = {}
        self.capture = {}
        self.on_edge = False

    # building

    def phase(self, idle=48):
        self.current = Phase(idle)
        self.phases.append(self.current)
        return self.current

    def car(self, cycle, data1, data2, valid1=1, valid2=1):
        self.current.cars.append(Car(cycle, data1, data2, valid1, valid2))

    def rx(self, cycle, data, flags=0, probe=0, index=None):
        item = Rx(cycle, data, flags, probe, index)
        self.current.rxs.append(item)
        return item

    def write(self, addr, data, **options):
        if self.on_edge:
            options["flags"] = options.get("flags", 0) | EDGE
        item = Access(1, addr, data, **options)
        self.current.accesses.append(item)
        return item

    def read(self, addr, **options):
        options["flags"] = options.get("flags", 0) | CHECK | (EDGE if self.on_edge else 0)
        item = Access(0, addr, 0, **options)
        self.current.accesses.append(item)
        return item

    def core_reset(self, cycle, length=8):
        self.current.resets.append(Reset(cycle, length))

    def step(self, read, offset, addr, data, old, length=8):
        self.current.steps.append(Step(read, offset, length, addr, data, old))

    def sample(self, amplitude=16000):
        return m.join_iq(self.random.randint(-amplitude, amplitude),
                         self.random.randint(-amplitude, amplitude))

    def write_coefficients(self, word_address, lanes_iq, **options):
        self.words = getattr(self, "words", {})
        self.words[word_address] = list(lanes_iq)
        for lane in range(self.lanes):
            i, q = lanes_iq[lane]
            self.write(m.ADDR_COEF_STAGE + lane, m.stage_value(i, q))
        return self.write(m.ADDR_COEF_WRITE, word_address, **options)

    def random_set(self, coefficient_set, magnitude=300):
        for phase in range(m.PHASES):
            lanes = []
            for _ in range(self.lanes):
                i = self.random.choice([-1, 1]) * self.random.randint(magnitude // 4, magnitude)
                q = self.random.choice([-1, 1]) * self.random.randint(magnitude // 4, magnitude)
                lanes.append((i, q))
            self.write_coefficients(8 * coefficient_set + phase, lanes)

    def random_prune(self, depth=32):
        table = {}
        for phase in range(m.PHASES):
            for lane in range(self.lanes):
                sq = self.random.randrange(depth)
                cj = self.random.randrange(depth)
                table[(phase, lane)] = (sq, cj)
                self.write(m.ADDR_PRUNE + 8 * phase + lane, sq | (cj << 8))
        return table

    # timing of the register accesses

    def _schedule(self):
        base = 0
        end = 0
        for phase in self.phases:
            start = end
            phase.base = start + phase.idle
            base = phase.base
            r_low = start + 1
            r_high = start + 7
            for access in phase.accesses:
                if access.flags & AFTER_RELEASE:
                    r_low = previous_release_low
                    r_high = previous_release_high
                if access.window is not None:
                    low = base + access.window
                    if low < r_high:
                        raise ValueError("%s: access 0x%04x window at %d opens before %d"
                                         % (self.name, access.addr, low, r_high))
                    r_low = low
                    r_high = low + WINDOW - 1
                access.r_range = (r_low, r_high)
                access.visible = (r_low + VISIBLE_FIRST, r_high + VISIBLE_LAST)
                if access.flags & EDGE:
                    if access.flags & (AFTER_RELEASE | REG_RESET):
                        raise ValueError("%s: a register reset access comes from the falling edge"
                                         % self.name)
                    access.visible = (access.visible[0], access.visible[1] + EDGE_MARGIN)
                if access.flags & REG_RESET:
                    edges = (access.arg & 0xFF) + ((access.arg >> 8) & 0xFF) + 3
                    previous_release_low = r_low + math.floor(edges * 5.26) - 1
                    previous_release_high = r_high + math.ceil(edges * 5.37) + 1
                    r_low = previous_release_low
                    r_high = previous_release_high
                    continue
                if access.flags & SLOW and access is not phase.accesses[-1]:
                    raise ValueError("%s: an access that waits for a free cycle must end its phase"
                                     % self.name)
                r_low = r_low + ACCESS_MIN
                r_high = r_high + ACCESS_MAX
            last_event = max([c.cycle for c in phase.cars] + [r.cycle for r in phase.rxs] + [0])
            end = max(base + last_event + DRAIN, r_high)
            end += 600 * len(phase.steps)
            phase.end = end
        self.length = end

    # model runs

    def _segments(self):
        """Split the run at core resets into (start, stop) cycles."""
        cuts = [(0, None)]
        for phase in self.phases:
            for reset in phase.resets:
                at = phase.base + reset.cycle
                cuts[-1] = (cuts[-1][0], at + 1)
                cuts.append((at + reset.length + RELEASE, None))
            if not phase.steps:
                continue

            # Steps leave the history unknown unless no carrier comes, and
            # a run goes on after them only from a fresh reset
            if cuts[-1][1] is None:
                cuts[-1] = (cuts[-1][0], phase.base)
            following = self.phases.index(phase) + 1
            if following == len(self.phases) or self.phases[following].steps:
                continue
            if any(step.read not in (STEP_COEF, STEP_PLAIN) for step in phase.steps):
                raise ValueError("%s: only coefficient write steps may have phases after them"
                                 % self.name)
            cuts.append((phase.end, None))
            self.outcomes_from[phase.end] = phase.outcomes
        if cuts[-1][1] is None:
            cuts[-1] = (cuts[-1][0], self.length + 1000)
        return cuts

    def _model(self, start, stop, variant, late_store=False, override=None, coef=None):
        cars = []
        rxs = []
        for phase in self.phases:
            for car in phase.cars:
                cycle = phase.base + car.cycle
                if start <= cycle < stop:
                    cars.append((cycle - start, car.valid1, car.valid2, car.data1, car.data2))
            for rx in phase.rxs:
                cycle = phase.base + rx.cycle
                if start <= cycle < stop:
                    rxs.append((cycle - start, rx.data))
        writes = []
        first = []
        for access in self.all_accesses:
            if not access.we or access.reset_cut or getattr(access, "dropped", False):
                continue
            late = access is variant or variant == "all"
            offset = OFFSET_FIRST if late else OFFSET_LAST
            if access.zero_staging:
                if not start <= access.zero_at < stop:
                    continue
                visible = access.zero_at + (VISIBLE_LAST if late else 0) - start
                for lane in range(self.lanes):
                    first.append(m.Write(m.ADDR_COEF_STAGE + lane, 0, visible - 1, offset, order=-2))
                write = m.Write(access.addr, access.data, visible, offset, order=-1)
                write.access = access
                first.append(write)
                continue
            low, high = access.visible
            if not start <= low < stop:
                continue
            visible = (high if late else low) - start
            if override and access in override:
                visible = override[access] - start
            write = m.Write(access.addr, access.data, visible, offset, order=access.order)
            write.access = access
            writes.append(write)
        writes = first + writes
        coef = dict(self.coef if coef is None else coef)
        capture = dict(self.capture)
        segment = m.Segment(cars, rxs, writes, coef, capture, self.lanes,
                            STORE_LAST if late_store else STORE_FIRST)
        return segment

    def _resolve(self):
        self._schedule()
        self.all_accesses = [a for p in self.phases for a in p.accesses]
        for order, access in enumerate(self.all_accesses):
            access.reset_cut = False
            access.order = order
        self.outcomes_from = {}
        self.alternative_words = {}
        segments = self._segments()
        for access in self.all_accesses:
            if getattr(access, "in_reset", False):
                self._hold_for_release(access, segments)
        clones = []
        for access in self.all_accesses:
            access.zero_staging = False
            if not getattr(access, "across_reset", False):
                continue
            access.reset_cut = True
            clone = Access(1, access.addr, access.data)
            clone.zero_staging = True
            clone.reset_cut = False
            clone.visible = access.visible
            clone.zero_at = min(s for s, _ in segments[1:] if s > access.visible[0])
            clone.order = -1
            clones.append(clone)
        self.all_accesses.extend(clones)
        for start, stop in segments:
            self._resolve_segment(start, stop)
        for index, (start, stop) in enumerate(segments[1:]):
            for phase in self.phases:
                for rx in phase.rxs:
                    cycle = phase.base + rx.cycle
                    if segments[index][1] <= cycle < start:
                        rx.flags |= IGNORED
                        rx.expected = rx.alternate = rx.data

    def _hold_for_release(self, access, segments):
        """An access whose request reaches the core while it is held in
        reset is performed in the first cycle out of reset."""
        for (_, stop), (following, _) in zip(segments, segments[1:]):
            asserted = stop - 1
            if asserted + 3 <= access.r_range[0] and access.r_range[1] + VISIBLE_LAST < following:
                access.visible = (following, following + VISIBLE_LAST)
                return
        raise ValueError("%s: access 0x%04x does not wait out a core reset" % (self.name, access.addr))

    def _resolve_segment(self, start, stop):
        for addr, (word, other_word) in self.outcomes_from.get(start, {}).items():
            self.coef[addr] = word
            self.alternative_words[addr] = other_word
        base = self._model(start, stop, None)
        late_store = self._model(start, stop, None, late_store=True)
        rx_items = []
        for phase in self.phases:
            for rx in phase.rxs:
                cycle = phase.base + rx.cycle
                if start <= cycle < stop:
                    rx_items.append((cycle - start, rx))
        for cycle, rx in rx_items:
            result = base.residual_at(cycle)
            if result is None:
                raise ValueError("%s: no result for rx at %d" % (self.name, cycle))
            rx.expected, rx.number = result
            if rx.number is not None:
                rx.flags |= PAIRED
                rx.source = base.estimates[rx.number][2]
            rx.alternate = rx.expected

        # A coefficient word that core reset steps left at one of two values
        if self.alternative_words:
            coef = dict(self.coef)
            coef.update(self.alternative_words)
            other = self._model(start, stop, None, coef=coef)
            self.groups = getattr(self, "groups", 0) + 1
            for cycle, rx in rx_items:
                value = other.residual_at(cycle)
                if value[0] != rx.expected:
                    rx.group = self.groups
                    rx.alternate = value[0]
                    rx.flags |= ALTERNATE
                    self.word_outcome_residuals = getattr(self, "word_outcome_residuals", 0) + 1

        # vary each setting that meets traffic
        owner = {}
        for access in self.all_accesses:
            if not access.we or access.addr not in SENSITIVE and not (
                    m.ADDR_PRUNE <= access.addr < m.ADDR_PRUNE + 64):
                continue
            low, high = access.visible
            if getattr(access, "zero_staging", False):
                low = access.zero_at
            if not start <= low < stop:
                continue
            busy = any(abs(start + c - low) < 64 or abs(start + c - high) < 64
                       for c, _, _ in base.taken) or any(
                abs(start + c - low) < 40 or abs(start + c - high) < 40 for c, _ in base.rxs)
            if access.addr == m.ADDR_COEF_WRITE:
                busy = True
            if not busy:
                continue
            other = self._model(start, stop, access)
            for cycle, rx in rx_items:
                value = other.residual_at(cycle)
                if value[0] != rx.expected:
                    if not access.flags & ALT_OK and not getattr(access, "alt_residuals", False):
                        raise ValueError("%s: access 0x%04x=0x%x moves the residual at cycle %d"
                                         % (self.name, access.addr, access.data, start + cycle))
                    if rx in owner and owner[rx] is not access:
                        raise ValueError("%s: two accesses move the residual at %d"
                                         % (self.name, start + cycle))
                    owner[rx] = access
                    if not hasattr(access, "group"):
                        self.groups = getattr(self, "groups", 0) + 1
                        if self.groups > 255:
                            raise ValueError("%s: more than 255 writes with two outcomes" % self.name)
                        access.group = self.groups
                    rx.group = access.group
                    rx.alternate = value[0]
                    rx.flags |= ALTERNATE
            if access.addr == m.ADDR_COEF_WRITE:
                for write in other.writes + base.writes:
                    if getattr(write, "access", None) is access and write.performed is not None:
                        access.performed_min = min(getattr(access, "performed_min", 1 << 30),
                                                   start + write.performed)
            self._check_reads(start, stop, base, other, access)

        # reads
        for access in self.all_accesses:
            if access.we or access.reset_cut or getattr(access, "outcome_of", None):
                continue
            low, high = access.visible
            if not start <= low < stop:
                continue
            values = set()
            for segment in (base, late_store):
                for cycle in (low, high):
                    values.add(segment.read(access.addr, cycle - start, access.order))
            if None in values:
                raise ValueError("%s: read of 0x%04x returns unknown memory" % (self.name, access.addr))
            access.expected = base.read(access.addr, low - start, access.order)
            mask = 0xFFFFFFFF
            for value in values:
                mask &= ~(value ^ access.expected)
            if mask != 0xFFFFFFFF and not access.mask_ok:
                raise ValueError("%s: read of 0x%04x in window %s sees %s"
                                 % (self.name, access.addr, access.visible, [hex(v) for v in values]))
            access.mask = mask & 0xFFFFFFFF
            if access.alt is not None:
                access.flags |= ALT_OK

        self._resolve_outcomes(start, stop, base)
        self.coef = base.coef
        base.commit_capture()
        self.capture = base.capture
        self.segment_models = getattr(self, "segment_models", []) + [(start, base)]

    def _resolve_outcomes(self, start, stop, base):
        """Values of the reads that follow a capture start whose cycle
        decides the first sample, one list entry per first sample."""
        for write in self.all_accesses:
            reads = getattr(write, "outcome_reads", None)
            if not reads or not start <= write.visible[0] < stop:
                continue
            if write.addr == m.ADDR_STATUS:
                self._resolve_race(start, stop, write, reads)
                continue
            by_first = {}
            for cycle in range(write.visible[0], write.visible[1] + 1):
                first = next((n for n, (c, _, _) in enumerate(base.taken) if c >= cycle - start), None)
                by_first.setdefault(first, cycle)
            write.outcomes = []
            for first, cycle in sorted(by_first.items(), key=lambda item: item[1]):
                model = self._model(start, stop, None, override={write: cycle})
                record = model.captures[[r["write"].access for r in model.captures].index(write)]
                values = []
                for read in reads:
                    low, high = read.visible
                    value = model.read(read.addr, low - start, read.order)
                    if value is None or value != model.read(read.addr, high - start, read.order):
                        raise ValueError("%s: read of 0x%04x is not stable in its window"
                                         % (self.name, read.addr))
                    values.append(value)
                write.outcomes.append((first, record, values))
            for index, read in enumerate(reads):
                read.candidates = [values[index] for _, _, values in write.outcomes]
            for check in getattr(write, "outcome_checks", []):
                check(write, base)

    def _resolve_race(self, start, stop, write, reads):
        """Values of the reads after a STATUS clear, one outcome for each
        distinct result over the clear's window.  The outcome of a clear
        in the cycle of the event that it races must be its own."""
        phase, event = write.race
        race = phase.base + event.cycle
        by_cycle = {}
        outcomes = []

        # A STATUS write changes nothing but STATUS, so one model run serves
        # every cycle of the window
        end = min(stop, max(read.visible[1] for read in reads) + 1)
        model = self._model(start, end, None)
        clear = [w for w in model.writes if getattr(w, "access", None) is write][0]
        for cycle in range(write.visible[0], write.visible[1] + 1):
            clear.visible = cycle - start
            values = []
            for read in reads:
                low, high = read.visible
                value = model.read(read.addr, low - start, read.order)
                if value != model.read(read.addr, high - start, read.order):
                    raise ValueError("%s: read of 0x%04x is not stable in its window"
                                     % (self.name, read.addr))
                values.append(value)
            by_cycle[cycle] = tuple(values)
            if by_cycle[cycle] not in outcomes:
                outcomes.append(by_cycle[cycle])
        if race not in by_cycle:
            raise ValueError("%s: cycle %d of the raced event is outside the clear's window %s"
                             % (self.name, race, write.visible))
        if [cycle for cycle, values in by_cycle.items() if values == by_cycle[race]] != [race]:
            raise ValueError("%s: a clear in cycle %d has no outcome of its own" % (self.name, race))
        write.outcomes = outcomes
        write.target = outcomes.index(by_cycle[race])
        for index, read in enumerate(reads):
            read.candidates = [values[index] for values in outcomes]

    def _check_reads(self, start, stop, base, other, varied):
        for access in self.all_accesses:
            if access.we or getattr(access, "outcome_of", None):
                continue
            low, high = access.visible
            if not start <= low < stop:
                continue
            for cycle in (low, high):
                if base.read(access.addr, cycle - start, access.order) \
                        != other.read(access.addr, cycle - start, access.order) \
                        and not access.mask_ok:
                    raise ValueError("%s: read of 0x%04x depends on the timing of 0x%04x"
                                     % (self.name, access.addr, varied.addr))

    # output

    def lines(self):
        self._resolve()
        for access in self.all_accesses:
            want = getattr(access, "want", None)
            if want is not None and access.expected != want:
                raise ValueError("%s: read of 0x%04x gives 0x%x where the run wants 0x%x"
                                 % (self.name, access.addr, access.expected, want))
        out = ["// Generated by tests/gen_cases.py (%s); do not edit" % COMMAND,
               "H %x %x %x" % (self.lanes, self.flags, self.length + 2000)]
        for phase in self.phases:
            out.append("P %x" % phase.idle)
            events = []
            for car in phase.cars:
                events.append((car.cycle, 0, "C %x %x %08x %08x" % (
                    car.cycle, car.valid1 << 1 | car.valid2, car.data1, car.data2)))
            for rx in phase.rxs:
                flags = rx.flags | rx.probe << 8 | rx.group << 16
                events.append((rx.cycle, 1, "X %x %x %08x %08x %08x" % (
                    rx.cycle, flags, rx.data, rx.expected, rx.alternate)))
            for reset in phase.resets:
                events.append((reset.cycle, 2, "Z %x %x" % (reset.cycle, reset.length)))
            events.sort(key=lambda item: (item[0], item[1]))
            out.extend(text for _, _, text in events)
            for access in phase.accesses:
                low = NONE if access.window is None else access.window
                high = NONE if access.window is None else access.window + WINDOW - 1
                arg = access.arg
                if access.flags & ACK_AFTER:
                    arg = access.not_before
                alt = access.alt if access.alt is not None else access.expected
                candidates = getattr(access, "candidates", None)
                if candidates is not None:
                    reads = access.outcome_of.outcome_reads
                    for number, value in enumerate(candidates):
                        flags = access.flags | CANDIDATE | (SAME_READ if number else 0)
                        if access is reads[0]:
                            flags |= FIRST_READ
                        if access is reads[-1] and number == len(candidates) - 1:
                            flags |= LAST_READ
                        if number == getattr(access.outcome_of, "target", None):
                            flags |= TARGET
                        out.append("W %x %x %x %x %04x %08x %08x %08x %08x %x" % (
                            flags, low, high, access.we, access.addr, access.data,
                            value, value, 0xFFFFFFFF, number))
                    continue
                out.append("W %x %x %x %x %04x %08x %08x %08x %08x %x" % (
                    access.flags, low, high, access.we, access.addr, access.data,
                    access.expected & 0xFFFFFFFF, alt & 0xFFFFFFFF, access.mask, arg))
            for step in phase.steps:
                out.append("R %x %x %x %04x %08x %08x" % (
                    int(step.read), step.offset & 0xFF, step.length,
                    step.addr, step.data, step.old))
        out.append("E")
        return out


# Helpers shared by the runs

def start_run(case, prune=True, sets=(0,)):
    case.phase(idle=16)
    case.read(m.ADDR_ID)
    for coefficient_set in sets:
        case.random_set(coefficient_set)
    table = case.random_prune() if prune else None
    return table


def stream(case, carriers, receive_delay, delay, first_rx=-6, flags=0,
           amplitude=16000, rx_amplitude=20000):
    """Carriers at the given pin cycles and the receive sample of each
    transmit index after receive_delay cycles (a number, or a function of
    the index for the 8 and 9 cycle cadence)."""
    for cycle in carriers:
        case.car(cycle, case.sample(amplitude), case.sample(amplitude))
    count = len(carriers)
    items = []
    for index in range(first_rx, count - delay):
        if callable(receive_delay):
            cycle = receive_delay(index)
        else:
            cycle = carriers[0] + (carriers[1] - carriers[0]) * index + receive_delay \
                if index < 0 else carriers[index] + receive_delay
        if cycle < 0:
            continue
        items.append(case.rx(cycle, case.sample(rx_amplitude), flags, index=index))
    return items


def constant_estimate(case, coefficient_set, data1, data2):
    """Estimate once every history entry holds the same carrier pair."""
    words = []
    for phase in range(m.PHASES):
        lanes = case.words[8 * coefficient_set + phase]
        words.append(m.coefficient_word([m.stage_value(i, q) for i, q in lanes], case.lanes))
    history = [(m.square(data1), m.conjugate(data2))] * m.HISTORY
    prune = [[(0, 0)] * case.lanes for _ in range(m.PHASES)]
    return m.split_iq(m.sweep(history, prune, words, case.lanes))


def constant_block(case, data1, data2, receive, start=40):
    """One carrier pair every 8 cycles, each with its receive sample 30
    cycles later."""
    items = []
    for slot, data in enumerate(receive):
        case.car(start + 8 * slot, data1, data2)
        items.append(case.rx(start + 8 * slot + 30, data))
    return items


def full_scale(estimate, beyond=0):
    """Receive part whose difference from an estimate part is the end of
    the 16-bit range on the side that the estimate's sign leaves room for,
    or that end and one LSB more."""
    value = estimate - 32768 - beyond if estimate > 0 else estimate + 32767 + beyond
    if not -32768 <= value <= 32767:
        raise ValueError("estimate part %d leaves no room for full scale" % estimate)
    return value


def clipping(estimate):
    """Full-scale receive sample that clips against an estimate."""
    for value in (m.join_iq(32767, -32768), m.join_iq(-32768, 32767)):
        if m.clips(value, m.join_iq(*estimate)):
            return value
    raise ValueError("estimate %s clips no full-scale sample" % (estimate,))


def drive_full_scale(items):
    """Full-scale receive samples of alternating sign, which clip against
    most estimates."""
    for number, rx in enumerate(items):
        rx.data = m.join_iq(32767, -32768) if number % 2 else m.join_iq(-32768, 32767)


def check_own_estimates(case, items, offset=0):
    """Every receive sample after the start pairs with its own transmit sample."""
    started = False
    for rx in items:
        if rx.number is None:
            if started:
                raise ValueError("%s: receive index %d lost its estimate" % (case.name, rx.index))
            continue
        started = True
        if rx.source != rx.index + offset:
            raise ValueError("%s: receive index %d paired with sample %d"
                             % (case.name, rx.index, rx.source))
    if not started:
        raise ValueError("%s: pairing never started" % case.name)


# Runs

def case_workload(lanes):
    case = Case("workload", 1, lanes, HEADER_WORKLOAD)
    start_run(case)
    delay, gap = m.choose_delay_gap(44)
    case.write(m.ADDR_ALIGN, delay | gap << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    carriers = [8 * k for k in range(2100)]
    items = stream(case, carriers, 44, delay, flags=WORKLOAD)
    case.phase()
    case.read(m.ADDR_STATUS)
    case.checks = [lambda: check_own_estimates(case, items)]
    return case


def cadence_block(case, x_min, count=40, gap=None, first_rx=None):
    """Set D and G for a receive delay, then run both streams at
    122.88 MS/s at independent phases.  Returns the receive samples and
    the number of carrier samples."""
    delay, rule_gap = m.choose_delay_gap(x_min)
    case.phase()
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_ALIGN, delay | (rule_gap if gap is None else gap) << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    car_phase = case.random.random()
    rx_phase = case.random.random()
    count = count + delay
    carriers = cadence(count, car_phase, start=12)
    spread = [math.floor(k * m.STREAM_PERIOD + rx_phase) - math.floor(k * m.STREAM_PERIOD + car_phase)
              for k in range(-delay - 8, count)]
    shift = x_min - min(spread)

    def arrival(index):
        return 12 + math.floor(index * m.STREAM_PERIOD + rx_phase) + shift
    items = stream(case, carriers, arrival, delay,
                   first_rx=-delay - 4 if first_rx is None else first_rx)
    return items, count


def own_estimates(case, blocks):
    """Check the blocks of one core reset segment, in order."""
    def check():
        total = 0
        for items, count in blocks:
            check_own_estimates(case, items, offset=total)
            total += count
    return check


def case_cadence(lanes):
    case = Case("cadence", 2, lanes)
    case.on_edge = True
    start_run(case)
    blocks = []
    for x_min in list(range(26, 35)) + [45, 118]:
        blocks.append(cadence_block(case, x_min))
        case.phase(idle=24)
        status = case.read(m.ADDR_STATUS)
        case.write(m.ADDR_STATUS, 0xF)
        status.want = m.PAIRING
    case.phase()
    case.write(m.ADDR_CTRL, 0)
    case.read(m.ADDR_STATUS).want = 0
    case.checks = [own_estimates(case, blocks)]
    return case


def eight_cycle_block(case, slots, receive_delay, skipped=(), flags=0, start=16):
    """Both streams at one sample per 8 cycles with some slots left out.
    The receive sample of a left-out slot is left out too, so that every
    receive sample still meets an estimate."""
    items = []
    for slot in range(slots):
        if slot in skipped:
            continue
        cycle = start + 8 * slot
        case.car(cycle, case.sample(), case.sample())
        items.append(case.rx(cycle + receive_delay, case.sample(20000), flags, index=slot))
    return items


def case_ring(lanes):
    case = Case("ring", 3, lanes)
    start_run(case)
    blocks = []

    # D = 0, 1 and 255 at 122.88 MS/s
    for x_min in (27, 33, 22 + math.ceil(255 * m.STREAM_PERIOD) + 3):
        blocks.append(cadence_block(case, x_min))
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = m.PAIRING
        case.read(m.ADDR_ALIGN)
    case.checks = [own_estimates(case, blocks)]

    # Change D in traffic, each change in a slot left out
    case.phase()
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_ALIGN, 3 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    changes = [(20, 5), (40, 2), (60, 0), (80, 1), (100, 32), (120, 64), (140, 128), (160, 255),
               (180, 7)]
    eight_cycle_block(case, 210, 30, skipped=[slot for slot, _ in changes])
    for slot, delay in changes:
        case.write(m.ADDR_ALIGN, delay | 4 << 16, window=16 + 8 * slot - 6)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.write(m.ADDR_CTRL, 0)

    # Raise D past the samples taken since a core reset, in mid-traffic
    case.phase()
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    eight_cycle_block(case, 40, 30)
    case.core_reset(16 + 8 * 30 + 3)
    case.phase()
    for phase in range(m.PHASES):
        case.write(m.ADDR_PRUNE + 8 * phase, phase | (phase + 3) << 8)
        case.write(m.ADDR_PRUNE + 8 * phase + 1, (2 * phase) | (31 - phase) << 8)
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    eight_cycle_block(case, 100, 30, skipped=[20])
    case.write(m.ADDR_ALIGN, 60 | 4 << 16, window=16 + 8 * 20 - 6)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.read(m.ADDR_ALIGN)
    return case


def case_sets(lanes):
    case = Case("sets", 4, lanes)
    start_run(case, sets=(0, 1, 5, 7))
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()

    # Set switch, pruning entries and a coefficient word in continuous traffic
    eight_cycle_block(case, 90, 30)
    case.write(m.ADDR_CTRL, 1 | 1 << 4, window=16 + 8 * 10, flags=ALT_OK)
    case.write(m.ADDR_PRUNE + 8 * 3 + 1, 7 | 9 << 8, window=16 + 8 * 20, flags=ALT_OK)
    case.write(m.ADDR_PRUNE + 8 * 6 + 2, 30 | 31 << 8, window=16 + 8 * 30, flags=ALT_OK)
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(-2048 + 300 * lane, 2047 - 500 * lane))
    last_before_pause = 16 + 8 * 89
    case.write(m.ADDR_COEF_WRITE, 8 + 4, window=16 + 8 * 80, flags=SLOW | ACK_AFTER,
               not_before=last_before_pause + 8)
    case.phase(idle=40)

    # Set switches in continuous traffic, one at each phase of a sweep, from a
    # master on the falling reg_clk edge and then from one on the rising edge
    case.phase()
    eight_cycle_block(case, 206, 30)
    for step in range(16):
        case.on_edge = step >= 8
        case.write(m.ADDR_CTRL, 1 | (step % 2) << 4, window=16 + 8 * (8 + 12 * step) + step % 8,
                   flags=ALT_OK)
    case.on_edge = False
    case.phase(idle=40)

    # Set switch and pruning entry while the stream pauses
    eight_cycle_block(case, 60, 30, start=220)
    case.write(m.ADDR_CTRL, 1 | 5 << 4, window=60)
    case.write(m.ADDR_PRUNE + 8 * 0 + 0, 31 | 0 << 8)
    case.phase(idle=24)
    case.read(m.ADDR_CTRL)
    case.read(m.ADDR_PRUNE + 8 * 0 + 0)

    # Coefficient word of a set not in use at 122.88 MS/s, then switch to it
    case.phase()
    carriers = cadence(200, 0.4, start=16)
    stream(case, carriers, 30, 0, first_rx=0)
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(100 * lane - 700, 900 - 77 * lane))
    coef_write = case.write(m.ADDR_COEF_WRITE, 56 + 7, window=900, flags=SLOW)
    coef_write.arg = 12
    case.phase(idle=40)
    eight_cycle_block(case, 40, 30, start=120)
    case.write(m.ADDR_CTRL, 1 | 7 << 4, window=60)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    return case


def case_saturation(lanes):
    case = Case("saturation", 5, lanes)
    case.phase(idle=16)
    case.read(m.ADDR_ID)
    full = [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]
    for phase in range(m.PHASES):
        case.write_coefficients(phase, [full[(phase + lane) % 4] for lane in range(lanes)])
        case.write_coefficients(8 + phase, [(2047, 2047) if phase == 0 else (-2048, -2048)] * lanes)
        case.write_coefficients(16 + phase, [(-2048, 2047) if phase < 2 else (2047, -2048)] * lanes)
        case.write_coefficients(24 + phase, [(37 * (lane + 1), -29 * (phase + 1)) for lane in range(lanes)])
    case.random_prune(depth=4)
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    extremes = [-32768, -32767, -32736, -32704, -96, -33, -32, -31, 0, 31, 32, 33, 96, 1024,
                32704, 32735, 32736, 32767]
    receive = [m.join_iq(32767, 32767), m.join_iq(-32768, -32768), m.join_iq(-32768, 32767),
               m.join_iq(32767, -32768), 0]
    for number, coefficient_set in enumerate((0, 1, 2, 3)):
        case.phase()
        if number:
            case.write(m.ADDR_CTRL, 1 | coefficient_set << 4, window=8)
        for slot in range(64):
            cycle = 40 + 8 * slot
            pick = case.random.choice
            if slot % 4 == 3:
                case.car(cycle, case.sample(32767), case.sample(32767))
            else:
                case.car(cycle, m.join_iq(pick(extremes), pick(extremes)),
                         m.join_iq(pick(extremes), pick(extremes)))
            case.rx(cycle + 30, pick(receive) if slot % 3 else case.sample(32767))
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
    case.write(m.ADDR_STATUS, m.CLIP)
    case.read(m.ADDR_STATUS).want = m.PAIRING

    # Fill the history with one carrier pair, so that every estimate is the
    # same, then take the residual to full scale exactly and one LSB past
    # it.  The second pair negates the estimate for the other ends.
    data1 = m.join_iq(20000, 3000)
    probes = []
    for data2 in (m.join_iq(15000, 2000), m.join_iq(-15000, -2000)):
        e_i, e_q = constant_estimate(case, 3, data1, data2)
        case.phase()
        constant_block(case, data1, data2, [0] * 34)
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = m.PAIRING

        # Exact full scale in I, then in Q, sets nothing
        case.phase()
        exact = [m.join_iq(full_scale(e_i), e_q), m.join_iq(e_i, full_scale(e_q))]
        items = constant_block(case, data1, data2, exact)
        probes += [(items[0], "I", 0), (items[1], "Q", 0)]
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = m.PAIRING

        # One LSB past full scale in I, then in Q
        for part, receive in (("I", m.join_iq(full_scale(e_i, 1), e_q)),
                              ("Q", m.join_iq(e_i, full_scale(e_q, 1)))):
            case.phase()
            items = constant_block(case, data1, data2, [receive])
            probes.append((items[0], part, 1))
            case.phase(idle=24)
            case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
            case.write(m.ADDR_STATUS, m.CLIP)
            case.read(m.ADDR_STATUS).want = m.PAIRING
    case.checks = [lambda: report_saturation(case), lambda: check_full_scale(probes)]
    return case


def check_full_scale(probes):
    """Each probe pairs and ends exactly at full scale, every part at both
    ends, with and without the clip."""
    ends = set()
    for rx, part, beyond in probes:
        if rx.number is None:
            raise ValueError("saturation: full-scale probe at %d not paired" % rx.cycle)
        i, q = m.split_iq(rx.expected)
        value, other = (i, q) if part == "I" else (q, i)
        if value not in (32767, -32768) or other != 0:
            raise ValueError("saturation: probe at %d gives residual %08x" % (rx.cycle, rx.expected))
        ends.add((part, value, beyond))
    if len(ends) != 8:
        raise ValueError("saturation: full-scale probes reach only %s" % sorted(ends))
    print("gen_cases: saturation: residuals at both ends of I and Q, exact and one LSB past")


def report_saturation(case):
    """Count the samples whose roundings saturate."""
    counts = {}
    for _, segment in case.segment_models:
        for _, data1, data2 in segment.taken:
            i, q = m.split_iq(data1)
            for name, value in (("square I", ((i + q) * (i - q) + (1 << 20)) >> 21),
                                ("square Q", (2 * i * q + (1 << 20)) >> 21)):
                if value > 511 or value < -512:
                    counts[name] = counts.get(name, 0) + 1
            i, q = m.split_iq(data2)
            for name, value in (("conjugate I", (i + 32) >> 6), ("conjugate Q", (-q + 32) >> 6)):
                if value > 511 or value < -512:
                    counts[name] = counts.get(name, 0) + 1
        counts["accumulator"] = counts.get("accumulator", 0) + segment.clipped_sweeps
        for _, value, _ in segment.estimates:
            i, q = m.split_iq(value)
            for name, part in (("estimate I", i), ("estimate Q", q)):
                if part in (32767, -32768):
                    counts[name] = counts.get(name, 0) + 1
        for cycle, (value, number) in segment.results.items():
            i, q = m.split_iq(value)
            if number is not None and (i in (32767, -32768) or q in (32767, -32768)):
                counts["residual"] = counts.get("residual", 0) + 1
    print("gen_cases: saturation: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
    # The basis rounding cannot saturate: a square has |s.i| + |s.q| under
    # 900, so |b| stays under 900 as well
    for name in ("square I", "square Q", "conjugate I", "conjugate Q", "accumulator", "estimate I",
                 "estimate Q", "residual"):
        if not counts.get(name):
            raise ValueError("saturation: no sample saturates the %s rounding" % name)


def case_status(lanes):
    case = Case("status", 6, lanes)
    case.on_edge = True
    start_run(case)

    # Fields and addresses that are not listed
    case.phase()
    for addr in (0x0006, 0x000F, 0x0010 + lanes, 0x001F, 0x0100 + lanes, 0x0107, 0x0140, 0x0FFF,
                 0x2000, 0xFFFF):
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    case.write(m.ADDR_ID, 0)
    case.read(m.ADDR_ID)
    case.write(m.ADDR_ALIGN, 0xFFFFFFFF)
    case.read(m.ADDR_ALIGN)
    case.write(m.ADDR_PRUNE + 8 * 7 + lanes - 1, 0xFFFFFFFF)
    case.read(m.ADDR_PRUNE + 8 * 7 + lanes - 1)
    case.write(m.ADDR_COEF_STAGE + lanes - 1, 0xFFFFFFFF)
    case.read(m.ADDR_COEF_STAGE + lanes - 1)
    case.write(m.ADDR_CTRL, 0xFFFFFFFE)
    case.read(m.ADDR_CTRL)
    for addr in (m.ADDR_CAPTURE, m.ADDR_COEF_WRITE, m.ADDR_STATUS):
        case.read(addr)
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_ALIGN, 0)

    # Addresses one bit away from a register
    def listed_side_effect(alias):
        return alias in (m.ADDR_CAPTURE, m.ADDR_COEF_WRITE) or m.ADDR_CAP_CAR1 <= alias < m.ADDR_CAP_RES + 1024
    registers = [m.ADDR_CTRL, m.ADDR_ALIGN] + [m.ADDR_COEF_STAGE + lane for lane in range(lanes)]
    for addr in registers:
        case.write(addr, 0x00050003)
        for bit in range(4, 16):
            alias = addr ^ (1 << bit)
            if not listed_side_effect(alias):
                case.write(alias, 0xFFFFFFFF)
                case.read(alias)
        case.read(addr)
    entries = [m.ADDR_PRUNE + 8 * phase + lane for phase in range(m.PHASES) for lane in range(lanes)]
    for number, addr in enumerate(entries):
        case.write(addr, 0x00000301)
    for number, addr in enumerate(entries):
        for bit in (15, 9 + number % 7):
            alias = addr ^ (1 << bit)
            if not listed_side_effect(alias):
                case.write(alias, 0xFFFFFFFF)
    for addr in entries:
        case.read(addr)
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_ALIGN, 0)
    case.read(m.ADDR_STATUS).want = 0

    # MISMATCH from either strobe alone
    case.phase()
    case.car(8, case.sample(), case.sample(), valid1=1, valid2=0)
    case.car(40, case.sample(), case.sample(), valid1=0, valid2=1)
    case.rx(60, case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.MISMATCH
    case.write(m.ADDR_STATUS, 0)
    case.read(m.ADDR_STATUS).want = m.MISMATCH
    case.write(m.ADDR_STATUS, m.MISMATCH)
    case.read(m.ADDR_STATUS).want = 0

    # A mismatch in every cycle keeps the bit set through its clear
    case.phase()
    for cycle in range(8, 120):
        case.car(cycle, 0, 0, valid1=0, valid2=1)
    case.write(m.ADDR_STATUS, m.MISMATCH, window=50)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.MISMATCH
    case.write(m.ADDR_STATUS, m.MISMATCH | m.PAIRING | m.BUSY | m.DONE)
    case.read(m.ADDR_STATUS).want = 0

    # EARLY: the sample 5 cycles after the last is dropped
    case.phase()
    case.car(8, case.sample(), case.sample())
    case.car(13, case.sample(), case.sample())
    case.car(16, case.sample(), case.sample())
    case.car(24, case.sample(), case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.EARLY
    case.write(m.ADDR_STATUS, m.EARLY | m.MISMATCH)
    case.read(m.ADDR_STATUS).want = 0

    # No receive sample yet: estimates are not queued and nothing overflows
    case.write(m.ADDR_ALIGN, 0)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    for slot in range(4):
        case.car(8 + 8 * slot, case.sample(), case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = 0

    # OVERFLOW: estimates after a receive sample with no more to take them
    case.phase()
    case.rx(4, case.sample())
    for slot in range(4):
        case.car(8 + 8 * slot, case.sample(), case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.OVERFLOW
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_STATUS, m.OVERFLOW)
    case.read(m.ADDR_STATUS).want = 0

    # OVERFLOW while pairing waits to start: the queue empties, the next
    # receive sample starts the wait again, and pairing has not started
    # when the last one comes
    case.write(m.ADDR_ALIGN, 15 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    case.rx(4, case.sample())
    for slot in range(4):
        case.car(8 + 8 * slot, case.sample(), case.sample())
    for cycle in (8 + 42, 8 + 43, 8 + 50):
        case.rx(cycle, case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.OVERFLOW
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_STATUS, m.OVERFLOW)
    case.write(m.ADDR_ALIGN, 0)
    case.read(m.ADDR_STATUS).want = 0

    # UNDERRUN with a late estimate, which the next receive sample takes
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    case.rx(4, case.sample())
    for slot in range(3):
        case.car(8 + 8 * slot, case.sample(), case.sample())
    for cycle in (8 + 22, 8 + 29, 8 + 37, 8 + 39):
        case.rx(cycle, case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.UNDERRUN | m.PAIRING
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_STATUS, m.UNDERRUN)

    # UNDERRUN: the receive stream runs on after the carriers stop
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    for slot in range(8):
        if slot < 6:
            case.car(8 + 8 * slot, case.sample(), case.sample())
        case.rx(8 + 8 * slot + 26, case.sample())
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.UNDERRUN | m.PAIRING
    case.write(m.ADDR_STATUS, m.UNDERRUN)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.write(m.ADDR_CTRL, 0)
    case.read(m.ADDR_STATUS).want = 0

    # CLIP from one paired receive sample, against the estimate of a history
    # that holds one carrier pair.  Only a write of 1 to bit 4 clears it.
    data1 = m.join_iq(-12000, 9000)
    data2 = m.join_iq(7000, 11000)
    estimate = constant_estimate(case, 0, data1, data2)
    level = m.join_iq(*estimate)
    case.write(m.ADDR_ALIGN, 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    constant_block(case, data1, data2, [0] * 34)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.phase()
    constant_block(case, data1, data2, [level, clipping(estimate), level])
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
    case.write(m.ADDR_STATUS, 0)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
    case.write(m.ADDR_STATUS, m.STICKY & ~m.CLIP)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
    case.write(m.ADDR_STATUS, m.CLIP)
    case.read(m.ADDR_STATUS).want = m.PAIRING

    # Clears stepped across a clip.  MISMATCH is set in every cycle up to
    # the clip and EARLY in every cycle before it, so the read after the
    # clear tells a clear in the clip's own cycle from one before or after.
    # Each step runs at six alignments of reg_clk to the traffic, one core
    # cycle apart, so that wherever the clear falls in its window some
    # trial puts the clip in the same cycle.
    clip_cycle = 38 + 8 * 4
    receive = [level] * 11
    receive[4] = clipping(estimate)
    for offset in RACE_OFFSETS:
        for shift in range(RACE_SHIFTS):
            case.phase(idle=48 + shift)
            for cycle in range(8, clip_cycle):
                case.car(cycle, data1, data2, valid1=1, valid2=0)
            case.car(clip_cycle, 0, 0, valid1=0, valid2=1)
            for slot in (8, 9, 10):
                case.car(8 + 8 * slot, data1, data2)
            items = [case.rx(38 + 8 * slot, data) for slot, data in enumerate(receive)]
            clear = case.write(m.ADDR_STATUS, m.MISMATCH | m.EARLY | m.CLIP,
                               window=clip_cycle - offset)
            clear.race = (case.current, items[4])
            case.phase(idle=24)
            read = case.read(m.ADDR_STATUS)
            read.outcome_of = clear
            clear.outcome_reads = [read]
            case.write(m.ADDR_STATUS, m.STICKY)
            case.read(m.ADDR_STATUS).want = m.PAIRING

    # Receive samples that pass unchanged never clip: while pairing waits
    # out G with the first estimate queued, while pairing is off, and on an
    # underrun after the carriers stop
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_ALIGN, 15 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    case.rx(4, level)
    case.car(8, data1, data2)
    for cycle in (32, 36, 40):
        case.rx(cycle, clipping(estimate))
    case.rx(46, level)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_ALIGN, 4 << 16)
    case.phase()
    constant_block(case, data1, data2, [clipping(estimate)] * 3)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = 0
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    constant_block(case, data1, data2, [level] * 4)
    for slot in range(4, 7):
        case.rx(40 + 8 * slot + 30, clipping(estimate))
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.UNDERRUN | m.PAIRING
    case.write(m.ADDR_CTRL, 0)
    case.write(m.ADDR_STATUS, m.UNDERRUN)
    case.read(m.ADDR_STATUS).want = 0
    return case


def case_latency(lanes):
    case = Case("latency", 7, lanes)
    start_run(case)
    case.write(m.ADDR_PRUNE, 0)
    case.write(m.ADDR_ALIGN, 0)
    for receive_delay in range(19, 27):
        case.phase()
        case.write(m.ADDR_CTRL, 0)
        case.write(m.ADDR_CTRL, 1)
        case.phase()
        case.rx(60, case.sample()).paired_wanted = False
        case.car(100, case.sample(), case.sample())
        probe = case.rx(100 + receive_delay, case.sample(), PROBE, probe=receive_delay)
        probe.paired_wanted = receive_delay >= m.ESTIMATE_LATENCY
    case.phase()
    case.write(m.ADDR_CTRL, 0)

    def check():
        for phase in case.phases:
            for rx in phase.rxs:
                if (rx.number is not None) != rx.paired_wanted:
                    raise ValueError("latency: probe %d pairing %s" % (rx.probe, rx.number))
                if rx.paired_wanted and rx.expected == rx.data:
                    raise ValueError("latency: probe %d estimate is zero" % rx.probe)
    case.checks = [check]
    return case


def case_capture(lanes):
    case = Case("capture", 8, lanes)
    start_run(case)
    case.write(m.ADDR_ALIGN, 0 | 2 << 16)
    case.write(m.ADDR_CTRL, 1)

    def traffic(count, phase_offset):
        carriers = cadence(count, phase_offset, start=40)
        stream(case, carriers, 27, 0, first_rx=0)

    # First capture, started in a pause
    case.phase()
    case.write(m.ADDR_CAPTURE, 1)
    traffic(1040, 0.2)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.DONE | m.PAIRING

    # Read every word of each record once, the slot turning with the word,
    # and every slot of the first four words
    for addr in (m.ADDR_CAP_CAR1, m.ADDR_CAP_CAR2, m.ADDR_CAP_RES):
        for k in range(16):
            case.read(addr + k)
        for word in range(4, 256):
            case.read(addr + 4 * word + (word + addr // 0x400) % 4)

    # Second capture, read during it and restarted in a pause
    case.phase()
    case.write(m.ADDR_CAPTURE, 1)
    traffic(600, 0.7)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.BUSY | m.PAIRING
    for k in (0, 1, 2, 3, 100, 401, 600, 700, 1023):
        for addr in (m.ADDR_CAP_CAR1, m.ADDR_CAP_CAR2, m.ADDR_CAP_RES):
            case.read(addr + k)
    case.phase()
    traffic(120, 0.5)
    case.phase()
    case.write(m.ADDR_CAPTURE, 1)
    for k in (4, 700, 800):
        case.read(m.ADDR_CAP_CAR1 + k)
        case.read(m.ADDR_CAP_RES + k)
    case.read(m.ADDR_STATUS).want = m.BUSY | m.PAIRING
    case.phase()
    traffic(1040, 0.9)

    # Read words of the first capture while the third one writes its memories
    for k in range(960, 1024, 2):
        for addr in (m.ADDR_CAP_RES, m.ADDR_CAP_CAR2, m.ADDR_CAP_CAR1):
            case.read(addr + k)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.DONE | m.PAIRING
    for k in (0, 1, 2, 3, 4, 511, 512, 1020, 1021, 1022, 1023):
        for addr in (m.ADDR_CAP_CAR1, m.ADDR_CAP_CAR2, m.ADDR_CAP_RES):
            case.read(addr + k)
    case.write(m.ADDR_CTRL, 0)
    return case


def case_core_reset(lanes):
    case = Case("core_reset", 9, lanes)
    start_run(case, sets=(0, 1, 4, 5))
    case.write_coefficients(42, [(0, 0)] * lanes)
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1 | 1 << 4)

    # A coefficient word waits in traffic when the core reset comes
    case.phase()
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(-1000 + 400 * lane, 555 - 100 * lane))
    waiting = case.write(m.ADDR_COEF_WRITE, 8 + 2, window=16 + 8 * 40, flags=SLOW)
    waiting.across_reset = True
    eight_cycle_block(case, 72, 30)
    case.core_reset(16 + 8 * 70 + 3)
    release = 16 + 8 * 70 + 3 + 8 + 4

    # Samples in the last ignored cycle and the first cycle out of reset
    case.car(release - 1, case.sample(), case.sample())
    case.rx(release - 1, case.sample())
    for slot in range(4):
        case.car(release + 8 * slot, case.sample(), case.sample())
        case.rx(release + 8 * slot, case.sample())
    case.phase()
    case.read(m.ADDR_CTRL)
    case.read(m.ADDR_ALIGN)
    case.read(m.ADDR_STATUS)
    for lane in range(lanes):
        case.read(m.ADDR_COEF_STAGE + lane)
    for phase in range(m.PHASES):
        case.write(m.ADDR_PRUNE + 8 * phase, (12 - phase) | (11 - phase) << 8)
        case.write(m.ADDR_PRUNE + 8 * phase + 2, (phase + 4) | (15 - phase) << 8)
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1 | 1 << 4)
    case.phase()
    eight_cycle_block(case, 40, 30)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.write(m.ADDR_CTRL, 0)

    # CLIP set in traffic and cleared by a long core reset in mid-traffic.
    # A STATUS read requested during the reset is performed in the first
    # cycle out of it, and pairing after the reset sets CLIP again.
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    items = eight_cycle_block(case, 40, 30)
    drive_full_scale(items[8:])
    case.read(m.ADDR_STATUS, window=16 + 8 * 20).want = m.CLIP | m.PAIRING
    reset_cycle = 16 + 8 * 30 + 3
    case.core_reset(reset_cycle, length=24)
    held = case.read(m.ADDR_STATUS, window=reset_cycle + 4, flags=SLOW, arg=40)
    held.in_reset = True
    held.want = 0
    case.phase()
    case.write(m.ADDR_ALIGN, 0 | 4 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    items = eight_cycle_block(case, 12, 30)
    drive_full_scale(items[6:])
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING
    case.write(m.ADDR_CTRL, 0)

    # Core reset stepped across a read and a write of ALIGN
    case.phase(idle=8)
    for offset in range(-10, 21):
        case.step(True, offset, m.ADDR_ALIGN, 0, 0x000A0055)
    for offset in range(-10, 21):
        case.step(False, offset, m.ADDR_ALIGN, 0x00050033, 0)

    # Core reset stepped across a write of coefficient word 42 (set 5,
    # phase 2), with no carriers.  The write is performed before the reset
    # or after it from cleared staging registers, so word 42 ends as the
    # new word or as zeros, its old value, and no other word changes.
    phase = case.phase(idle=8)
    offsets = list(range(-6, 13)) + [2]
    for number, offset in enumerate(offsets):
        values = [(-900 + 97 * number + 150 * lane, 800 - 61 * number - 110 * lane)
                  for lane in range(lanes)]
        for lane in range(lanes):
            case.step(STEP_PLAIN, 0, m.ADDR_COEF_STAGE + lane, m.stage_value(*values[lane]), 0)
        case.step(STEP_COEF, offset, m.ADDR_COEF_WRITE, 42, 0)
    last = m.coefficient_word([m.stage_value(*value) for value in values], lanes)
    phase.outcomes = {42: (last, 0)}

    # Read every word that a partly reset address could reach, through the
    # estimates of sets 0, 1, 4 and 5 with the pruning table at reset
    for coefficient_set in (0, 1, 4, 5):
        case.phase()
        case.write(m.ADDR_ALIGN, 0 | 4 << 16)
        case.write(m.ADDR_CTRL, 1 | coefficient_set << 4)
        case.phase()
        case.rx(8, case.sample())
        eight_cycle_block(case, 12, 30)
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = m.PAIRING
        case.write(m.ADDR_CTRL, 0)

    def check():
        if not getattr(case, "word_outcome_residuals", 0):
            raise ValueError("core_reset: no residual shows word 42")
    case.checks = [check]
    return case


def case_reg_reset(lanes):
    case = Case("reg_reset", 10, lanes)
    start_run(case)
    case.write(m.ADDR_ALIGN, 0 | 2 << 16)
    case.write(m.ADDR_CTRL, 1)
    stage = {}
    for lane in range(lanes):
        stage[lane] = m.stage_value(11 * lane + 5, -7 * lane - 3)
        case.write(m.ADDR_COEF_STAGE + lane, stage[lane])

    # Register reset stepped around a staging write, in traffic
    case.phase()
    carriers = cadence(260, 0.35, start=16)
    stream(case, carriers, 27, 0)
    for offset in range(1, 9):
        new = m.stage_value(-300 * offset, 250 * offset)
        case.write(m.ADDR_COEF_STAGE + 2, new, flags=REG_RESET, arg=offset | 3 << 8)
        case.read(m.ADDR_COEF_STAGE + 2, flags=AFTER_RELEASE | EARLY_REQUEST,
                  alt=stage[2] if offset <= 2 else None)
        stage[2] = new
        case.read(m.ADDR_COEF_STAGE + 1)
        case.read(m.ADDR_CTRL)
        case.read(m.ADDR_ALIGN)
        case.read(m.ADDR_PRUNE + 8 * 3 + 1)

    # Short register resets while the acknowledge returns
    for offset in range(2, 8):
        new = m.stage_value(91 * offset, -83 * offset)
        case.write(m.ADDR_COEF_STAGE + 3, new, flags=REG_RESET, arg=offset | 1 << 8)
        case.read(m.ADDR_COEF_STAGE + 3, flags=AFTER_RELEASE, alt=stage[3] if offset <= 2 else None)
        stage[3] = new
        case.read(m.ADDR_COEF_STAGE + 2)

    # Register reset pulses that end before the next reg_clk edge, after the
    # core has performed the access and while its acknowledge returns
    for offset in range(1, 6):
        new = m.stage_value(-57 * offset, 61 * offset)
        case.write(m.ADDR_COEF_STAGE + 1, new, flags=REG_RESET, arg=offset | 0 << 8)
        case.read(m.ADDR_COEF_STAGE + 1, flags=AFTER_RELEASE)
        case.read(m.ADDR_COEF_STAGE + 3)

    # Register reset while a coefficient write waits for a pause, stepped
    # so that the first free cycle falls on each core cycle around it
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(*case.words[5][lane]))
    for step in range(8):
        case.phase()
        eight_cycle_block(case, 30, 30, start=16 + step)
        case.write(m.ADDR_COEF_WRITE, 5, window=16 + 8 * 20, flags=REG_RESET, arg=16 | 2 << 8)
        case.read(m.ADDR_COEF_STAGE + 0, flags=AFTER_RELEASE)
    case.phase(idle=24)
    eight_cycle_block(case, 40, 30)

    # Coefficient write to word 3 cut by a register reset while it waits
    # in traffic with no free cycle, then new staging values and a write to
    # word 6 that waits for the pause.  Word 3 keeps its old value.
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(700 - 90 * lane, -650 + 70 * lane))
    case.phase()
    eight_cycle_block(case, 90, 30)
    cut = case.write(m.ADDR_COEF_WRITE, 3, window=40, flags=REG_RESET, arg=8 | 2 << 8)
    cut.dropped = True
    case.read(m.ADDR_COEF_STAGE + 0, flags=AFTER_RELEASE)
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(-1500 + 333 * lane, 1400 - 222 * lane))
    case.write(m.ADDR_COEF_WRITE, 6, flags=SLOW | ACK_AFTER, not_before=16 + 8 * 89 + 8)
    case.phase(idle=24)
    eight_cycle_block(case, 30, 30)

    # The same with a register reset pulse shorter than a reg_clk cycle and
    # the write to word 1 requested in the first cycle after the release
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(1010 - 77 * lane, -990 + 55 * lane))
    case.phase()
    eight_cycle_block(case, 60, 30)
    cut = case.write(m.ADDR_COEF_WRITE, 0, window=40, flags=REG_RESET, arg=8 | 0 << 8)
    cut.dropped = True
    case.write(m.ADDR_COEF_WRITE, 1, flags=SLOW | ACK_AFTER | AFTER_RELEASE,
               not_before=16 + 8 * 59 + 8)
    case.phase(idle=24)
    eight_cycle_block(case, 30, 30)

    # The same with the pause before the next request: word 2 keeps its
    # old value
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(-444 + 21 * lane, 1777 - 300 * lane))
    case.phase()
    eight_cycle_block(case, 30, 30)
    cut = case.write(m.ADDR_COEF_WRITE, 2, window=40, flags=REG_RESET, arg=8 | 2 << 8)
    cut.dropped = True
    case.read(m.ADDR_COEF_STAGE + 1, window=16 + 8 * 30 + 40)
    case.phase(idle=24)
    eight_cycle_block(case, 30, 30)

    # The same at 122.88 MS/s, where the first write finds a free cycle
    # before the register reset
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(1200 - 45 * lane, 300 + 190 * lane))
    case.phase()
    carriers = cadence(120, 0.45, start=16)
    stream(case, carriers, 27, 0, first_rx=0)
    case.write(m.ADDR_COEF_WRITE, 4, window=40, flags=REG_RESET | ALT_OK, arg=16 | 2 << 8)
    case.read(m.ADDR_COEF_STAGE + 0, flags=AFTER_RELEASE)
    for lane in range(lanes):
        case.write(m.ADDR_COEF_STAGE + lane, m.stage_value(-333 * lane, 1900 - 500 * lane))
    coef_write = case.write(m.ADDR_COEF_WRITE, 7, flags=SLOW | ALT_OK)
    coef_write.arg = 12
    case.phase(idle=24)
    items = eight_cycle_block(case, 30, 30)
    drive_full_scale(items[20:24])
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.PAIRING

    # Register reset after a capture start has been performed.  CLIP stays
    # set through it.
    case.phase()
    case.write(m.ADDR_CAPTURE, 1, flags=REG_RESET, arg=2 | 3 << 8, window=20)
    case.read(m.ADDR_STATUS, flags=AFTER_RELEASE).want = m.CLIP | m.BUSY | m.PAIRING
    carriers = cadence(1040, 0.6, start=40)
    stream(case, carriers, 27, 0, first_rx=0)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.CLIP | m.DONE | m.PAIRING
    for k in (0, 1, 2, 3, 1023):
        case.read(m.ADDR_CAP_CAR1 + k)
        case.read(m.ADDR_CAP_RES + k)
    case.write(m.ADDR_CTRL, 0)
    return case


def receive_cadence(case, carriers, x_min, rx_phase, indices):
    """Receive samples of the given transmit indices on their own
    122.88 MS/s phase, x_min or x_min + 1 cycles after their carriers."""
    start = carriers[0]
    spread = [math.floor(k * m.STREAM_PERIOD + rx_phase) - (carriers[k] - start)
              for k in range(len(carriers))]
    shift = x_min - min(spread)
    items = []
    for index in indices:
        cycle = start + math.floor(index * m.STREAM_PERIOD + rx_phase) + shift
        items.append(case.rx(cycle, case.sample(20000), index=index))
    return items


def check_restarts(case, items, restarts):
    """Receive samples pair with their own estimates, except the one that
    each start of the receive stream waits for."""
    paired = 0
    for rx in items:
        if rx.index < 0:
            continue
        if rx.index in restarts:
            if rx.number is not None:
                raise ValueError("%s: receive index %d, which starts the wait, took an estimate"
                                 % (case.name, rx.index))
            continue
        if rx.number is None:
            raise ValueError("%s: receive index %d passed unchanged" % (case.name, rx.index))
        if rx.source != rx.index + case.offset:
            raise ValueError("%s: receive index %d paired with sample %d"
                             % (case.name, rx.index, rx.source))
        paired += 1
    print("gen_cases: %s: %d receive samples paired with their own estimates" % (case.name, paired))


def case_late_rx(lanes):
    case = Case("late_rx", 11, lanes)
    start_run(case)
    delay, gap = m.choose_delay_gap(26)
    case.write(m.ADDR_ALIGN, delay | gap << 16)
    checks = []
    case.offset = 0
    taken = 0

    # CTRL.ENABLE set with the carriers running and the receive stream
    # starting at least ten samples later
    for car_phase, rx_phase, first in ((0.1, 0.6, 16), (0.85, 0.3, 17), (0.5, 0.95, 20)):
        case.phase()
        carriers = cadence(48, car_phase, start=12)
        for cycle in carriers:
            case.car(cycle, case.sample(), case.sample())
        items = receive_cadence(case, carriers, 26, rx_phase, range(first, 48))
        case.write(m.ADDR_CTRL, 1, window=40)
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = m.PAIRING
        case.write(m.ADDR_CTRL, 0)
        checks.append((items, {first}, taken))
        taken += len(carriers)

    # Receive stream stopped for 3, 9 and 5 samples while pairing runs:
    # the queue overflows, samples pass unchanged, and pairing starts again.
    # In the last stop one receive sample comes in the first cycle in which
    # the third estimate can be used.  It takes the oldest estimate from the
    # full queue, so the third one is queued and the next one overflows.
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    carriers = cadence(100, 0.2, start=12)
    for cycle in carriers:
        case.car(cycle, case.sample(), case.sample())
    indices = [k for k in range(100) if not 30 <= k < 33 and not 60 <= k < 69 and not 75 <= k < 80]
    items = receive_cadence(case, carriers, 26, 0.7, indices)
    extra = case.rx(carriers[77] + m.ESTIMATE_LATENCY, case.sample(20000), index=-1)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.OVERFLOW | m.PAIRING
    case.write(m.ADDR_STATUS, m.OVERFLOW)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.write(m.ADDR_CTRL, 0)
    checks.append((items, {0, 33, 69, 80}, taken))
    stop_offset = taken
    taken += len(carriers)

    # Receive samples 16 cycles after their estimates, both streams at one
    # sample per 8 cycles.  Every receive sample takes from a full queue in
    # the cycle in which the estimate two samples later arrives, so that
    # estimate is queued, each one passes through the third entry, and the
    # queue never overflows.
    case.write(m.ADDR_ALIGN, 15 << 16)
    case.write(m.ADDR_CTRL, 1)
    case.phase()
    full = eight_cycle_block(case, 40, m.ESTIMATE_LATENCY + 16)
    case.phase(idle=24)
    case.read(m.ADDR_STATUS).want = m.PAIRING
    case.write(m.ADDR_CTRL, 0)
    starts = [(full, 3, 0, taken)]
    taken += len(full)

    # Receive samples 2 cycles after their estimates.  The first one after
    # q0 comes in cycle q0 + 2, so with G = 2 it starts pairing and with
    # G = 3 it passes unchanged and the next one takes its estimate.
    for gap, first, lag in ((2, 1, 0), (3, 2, 1)):
        case.write(m.ADDR_ALIGN, gap << 16)
        case.write(m.ADDR_CTRL, 1)
        case.phase()
        items = eight_cycle_block(case, 16, m.ESTIMATE_LATENCY + 2)
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = m.PAIRING
        case.write(m.ADDR_CTRL, 0)
        starts.append((items, first, lag, taken))
        taken += len(items)

    def check_extra():
        if extra.number is None or extra.source != stop_offset + 75:
            raise ValueError("late_rx: the sample in the stop did not take estimate 75")

    def check_starts():
        for items, first, lag, offset in starts:
            for rx in items:
                if rx.index < first and rx.number is not None:
                    raise ValueError("late_rx: receive index %d paired before the start" % rx.index)
                if rx.index >= first and (rx.number is None or rx.source != offset + rx.index - lag):
                    raise ValueError("late_rx: receive index %d did not take estimate %d"
                                     % (rx.index, rx.index - lag))
            print("gen_cases: late_rx: pairing starts at receive index %d, %d samples behind"
                  % (first, lag))

    def check():
        for items, restarts, offset in checks:
            case.offset = offset
            check_restarts(case, items, restarts)
        check_extra()
        check_starts()
    case.checks = [check]
    return case


def case_capture_align(lanes):
    case = Case("capture_align", 12, lanes)
    start_run(case)
    starts = 0

    def aligned(write, base):
        for first, record, _ in write.outcomes:
            if record["first_rx"] is None:
                raise ValueError("capture_align: no residual record")
            if write.enable and base.results[record["first_rx"]][1] != first:
                raise ValueError("capture_align: residual 0 of the start at %d is not paired with "
                                 "the estimate of sample %d" % (write.visible[0], first))

    # Starts at each cycle of two sample periods, with D = 0 and D = 2 and
    # pairing running, then two with CTRL.ENABLE low.  The start is
    # performed on the reg_clk grid, so the carriers move by one cycle
    # from one start to the next while the start's window stays.
    for x_min, enable, shifts in ((26, 1, range(16)), (45, 1, range(16)), (26, 0, (3, 7))):
        delay, gap = m.choose_delay_gap(x_min)
        case.phase()
        case.write(m.ADDR_CTRL, 0)
        case.write(m.ADDR_ALIGN, delay | gap << 16)
        case.write(m.ADDR_CTRL, enable)
        for shift in shifts:
            case.phase()
            carriers = cadence(24, 0.3, start=16 + shift)
            stream(case, carriers, x_min, delay, first_rx=-delay)
            start = case.write(m.ADDR_CAPTURE, 1, window=48)
            start.enable = enable
            start.outcome_checks = [aligned]
            case.phase(idle=24)
            reads = [case.read(m.ADDR_CAP_CAR1 + k) for k in range(5)]
            reads += [case.read(m.ADDR_CAP_CAR2)]
            reads += [case.read(m.ADDR_CAP_RES + k) for k in range(5)]
            for read in reads:
                read.outcome_of = start
            start.outcome_reads = reads
            starts += 1
    case.phase()
    case.write(m.ADDR_CTRL, 0)

    def check():
        count = sum(len(getattr(a, "outcomes", [])) for p in case.phases for a in p.accesses)
        print("gen_cases: capture_align: %d starts, %d first samples in their windows" % (starts, count))
    case.checks = [check]
    return case


def case_enable_clear(lanes):
    case = Case("enable_clear", 13, lanes)
    start_run(case)
    case.write(m.ADDR_ALIGN, 14 << 16)
    case.write(m.ADDR_CTRL, 1)
    trials = []
    taken = 0

    # Carriers every 9 cycles, each receive sample 40 cycles after its
    # carrier.  With G = 14, pairing starts at receive index 3 with the
    # estimates of samples 3 and 4 queued, and from then on each receive
    # sample takes from a full queue in the pin cycle from which the
    # estimate two samples later can be used.  The clear of ENABLE is
    # stepped across the arrival of estimate 12, and STATUS must then read
    # zero, OVERFLOW included.
    #
    # The window stays put and the traffic moves instead.  Each trial
    # starts on the reg_clk edge that ends the accesses before it, so the
    # clear is performed in about the same cycle of every trial, and 18
    # offsets put two arrivals on that cycle in each pass.
    for number in range(CLEAR_PASSES * len(CLEAR_OFFSETS)):
        offset = CLEAR_OFFSETS[number % len(CLEAR_OFFSETS)]
        case.phase()
        first = CLEAR_WINDOW - offset - m.ESTIMATE_LATENCY - 9 * 12
        carriers = [first + 9 * k for k in range(20)]
        for cycle in carriers:
            case.car(cycle, case.sample(), case.sample())
        items = [case.rx(cycle + 40, case.sample(20000), index=k) for k, cycle in enumerate(carriers)]
        case.write(m.ADDR_CTRL, 0, window=CLEAR_WINDOW, flags=ALT_OK)
        case.phase(idle=24)
        case.read(m.ADDR_STATUS).want = 0
        case.write(m.ADDR_STATUS, m.OVERFLOW)
        case.write(m.ADDR_CTRL, 1)
        trials.append((items, taken))
        taken += len(carriers)

    # Check that every receive sample from index 3 to the window takes its
    # own estimate, so that the queue is full at each arrival
    def check():
        for items, offset in trials:
            for rx in items:
                if rx.index < 3 and rx.number is not None:
                    raise ValueError("enable_clear: receive index %d paired before the start" % rx.index)
                if rx.index >= 3 and rx.cycle < CLEAR_WINDOW and (rx.number is None
                                                                   or rx.source != offset + rx.index):
                    raise ValueError("enable_clear: receive index %d did not take its own estimate"
                                     % rx.index)
        print("gen_cases: enable_clear: %d clears of ENABLE, windows %d to %d cycles from an arrival"
              % (len(trials), CLEAR_OFFSETS[0], CLEAR_OFFSETS[-1]))
    case.checks = [check]
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=m.LANES)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    builders = [case_workload, case_cadence, case_ring, case_sets, case_saturation, case_status,
                case_latency, case_capture, case_core_reset, case_reg_reset, case_late_rx,
                case_capture_align, case_enable_clear]
    for builder in builders:
        name = builder.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        print("gen_cases: building %s" % name, flush=True)
        case = builder(arguments.lanes)
        lines = case.lines()
        for check in getattr(case, "checks", []):
            check()
        path = os.path.join(arguments.out, "%s.txt" % name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("gen_cases: wrote %s, %d lines" % (os.path.relpath(path, ROOT), len(lines)), flush=True)


if __name__ == "__main__":
    main()
