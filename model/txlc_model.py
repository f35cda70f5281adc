"""TXLC bit-exact model"""

import math

LANES = 4
PHASES = 8
HISTORY = 32
RING_DEPTH = 256
CAPTURE_SAMPLES = 1024
QUEUE_DEPTH = 2
SAMPLE_SPACING = 8
ESTIMATE_LATENCY = 22
RESIDUAL_LATENCY = 2
STREAM_PERIOD = 1062.5 / 122.88
ID_TAG = 0x54584C

ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_ALIGN = 0x0002
ADDR_STATUS = 0x0003
ADDR_CAPTURE = 0x0004
ADDR_COEF_WRITE = 0x0005
ADDR_COEF_STAGE = 0x0010
ADDR_PRUNE = 0x0100
ADDR_CAP_CAR1 = 0x1000
ADDR_CAP_CAR2 = 0x1400
ADDR_CAP_RES = 0x1800

MISMATCH = 1 << 0
EARLY = 1 << 1
OVERFLOW = 1 << 2
UNDERRUN = 1 << 3
CLIP = 1 << 4
STICKY = MISMATCH | EARLY | OVERFLOW | UNDERRUN | CLIP
PAIRING = 1 << 8
BUSY = 1 << 9
DONE = 1 << 10


# Number formats

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd(value, shift, bits):
    return sat((value + (1 << (shift - 1))) >> shift, bits)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# Datapath stages

def square(sample):
    i, q = split_iq(sample)
    return rnd((i + q) * (i - q), 21, 10), rnd(2 * i * q, 21, 10)


def conjugate(sample):
    i, q = split_iq(sample)
    return rnd(i, 6, 10), rnd(-q, 6, 10)


def basis(sq, cj):
    return (rnd(sq[0] * cj[0] - sq[1] * cj[1], 9, 11),
            rnd(sq[0] * cj[1] + sq[1] * cj[0], 9, 11))


def lane_coefficient(word, lane):
    field = (word >> (24 * lane)) & 0xFFFFFF
    return signed(field >> 12, 12), signed(field, 12)


def lane_term(b, w):
    return b[0] * w[0] - b[1] * w[1], b[0] * w[1] + b[1] * w[0]


def sweep(history, prune, words, lanes=LANES, clips=None):
    """Estimate of one sample: history is a list of (square, conjugate)
    pairs, prune[p][l] an (SQ, CJ) pair and words the eight coefficient
    words of the active set.  clips, if given, collects the phases in
    which the accumulator saturated."""
    acc_i = 0
    acc_q = 0
    for phase in range(PHASES):
        sum_i = 0
        sum_q = 0
        for lane in range(lanes):
            sq_index, cj_index = prune[phase][lane]
            b = basis(history[sq_index][0], history[cj_index][1])
            t = lane_term(b, lane_coefficient(words[phase], lane))
            sum_i += t[0]
            sum_q += t[1]
        if clips is not None and (sat(acc_i + sum_i, 24) != acc_i + sum_i
                                  or sat(acc_q + sum_q, 24) != acc_q + sum_q):
            clips.append(phase)
        acc_i = sat(acc_i + sum_i, 24)
        acc_q = sat(acc_q + sum_q, 24)
    return join_iq(rnd(acc_i, 5, 16), rnd(acc_q, 5, 16))


def residual(rx, estimate):
    x_i, x_q = split_iq(rx)
    e_i, e_q = split_iq(estimate)
    return join_iq(sat(x_i - e_i, 16), sat(x_q - e_q, 16))


def clips(rx, estimate):
    """True when the residual saturates in I or in Q."""
    x_i, x_q = split_iq(rx)
    e_i, e_q = split_iq(estimate)
    return sat(x_i - e_i, 16) != x_i - e_i or sat(x_q - e_q, 16) != x_q - e_q


def coefficient_word(lane_values, lanes=LANES):
    """Pack COEF_STAGE values (23:12 I, 11:0 Q) into one memory word."""
    word = 0
    for lane in range(lanes):
        word |= (lane_values[lane] & 0xFFFFFF) << (24 * lane)
    return word


def stage_value(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


# Choice of ring delay and start gap

def choose_delay_gap(x_min):
    """D and G for a receive delay of x_min or x_min + 1 cycles."""
    delay = None
    for d in range(RING_DEPTH):
        if x_min - ESTIMATE_LATENCY - math.ceil(d * STREAM_PERIOD) >= 0:
            delay = d
    if delay is None:
        raise ValueError("receive delay %d is shorter than the estimate" % x_min)
    o_min = x_min - ESTIMATE_LATENCY - math.ceil(delay * STREAM_PERIOD)
    o_max = x_min + 1 - ESTIMATE_LATENCY - math.floor(delay * STREAM_PERIOD)
    gap = (max(0, o_max - 7) + o_min) // 2
    return delay, gap


# Segment of operation between two core resets

class Write:
    """One register write as the core sees it.

    visible is the first core cycle in which the new value can be read,
    counted in pin cycles of the segment.  offset is the cycle, counted from
    the carrier sample at the pins, at which a sweep reads its set, pruning
    entry or coefficient word of phase 0; the bench does not know it, so the
    case generator tries both ends of its range."""

    def __init__(self, addr, data, visible, offset=8, order=0):
        self.addr = addr
        self.data = data
        self.visible = visible
        self.offset = offset
        self.order = order
        self.performed = None


class Segment:
    """Everything from one release of core_rst_n to the next reset.

    Cycles are pin cycles, 0 being the first cycle in which the core is out
    of reset.  cars holds (cycle, valid1, valid2, data1, data2) and rxs
    (cycle, data).  coef and capture are the memories as the segment finds
    them (dicts, a missing key being unknown); the segment updates them."""

    def __init__(self, cars, rxs, writes, coef, capture, lanes=LANES,
                 store_delay=3):
        self.lanes = lanes
        self.cars = sorted(cars)
        self.rxs = sorted(rxs)
        self.writes = list(writes)
        self.coef = coef
        self.capture = capture
        self.store_delay = store_delay
        self.events = []
        self.words_read = set()
        self.by_addr = {}
        for write in self.writes:
            self.by_addr.setdefault(write.addr, []).append(write)
        self._take_samples()
        self._place_coefficient_writes()
        self._run_sweeps()
        self._pair()
        self._run_capture()

    # register value from the writes visible by a cycle, or from the writes
    # performed before a read of the given program order
    def _field(self, addr, cycle, default=0, order=None):
        value = default
        for write in self.by_addr.get(addr, ()):
            if order is None and write.visible <= cycle or order is not None and write.order < order:
                value = write.data
        return value

    def _field_at_read(self, addr, cycle, offset_of):
        value = 0
        for write in self.by_addr.get(addr, ()):
            if write.visible <= cycle + offset_of(write):
                value = write.data
        return value

    def _take_samples(self):
        self.taken = []
        last = None
        for cycle, valid1, valid2, data1, data2 in self.cars:
            if cycle < 0:
                continue
            if valid1 != valid2:
                self.events.append((cycle, MISMATCH))
            if not valid1:
                continue
            if last is not None and cycle - last < SAMPLE_SPACING:
                self.events.append((cycle, EARLY))
                continue
            last = cycle
            self.taken.append((cycle, data1, data2))

    def _first_free(self, cycle, offset):
        for start, _, _ in self.taken:
            begin = start + offset
            if begin + PHASES <= cycle:
                continue
            if begin > cycle:
                break
            cycle = begin + PHASES
        return cycle

    def _place_coefficient_writes(self):
        for write in self.by_addr.get(ADDR_COEF_WRITE, ()):
            write.performed = self._first_free(write.visible, write.offset)
            lanes = [self._stage_at(write, lane) for lane in range(self.lanes)]
            write.word = coefficient_word(lanes, self.lanes)

    def _stage_at(self, coef_write, lane):
        value = 0
        for write in self.writes:
            if write is coef_write:
                break
            if write.addr == ADDR_COEF_STAGE + lane:
                value = write.data & 0xFFFFFF
        return value

    def _word_for_sweep(self, address, start, offset_of):
        value = self.coef.get(address)
        for write in self.by_addr.get(ADDR_COEF_WRITE, ()):
            if (write.data & 0x3F) != address:
                continue
            if write.performed < start + offset_of(write):
                value = write.word
        return value

    def _run_sweeps(self):
        history = [((0, 0), (0, 0))] * HISTORY
        self.estimates = []
        self.ring_pairs = []
        self.clipped_sweeps = 0
        for number, (cycle, _, _) in enumerate(self.taken):
            delay = self._field(ADDR_ALIGN, cycle + 1) & 0xFF
            source = number - delay
            if source >= 0:
                pair = self.taken[source]
                entry = (square(pair[1]), conjugate(pair[2]))
                self.ring_pairs.append((pair[1], pair[2]))
            else:
                entry = ((0, 0), (0, 0))
                self.ring_pairs.append((0, 0))
            history = [entry] + history[:-1]

            def offset_of(write):
                return write.offset
            control = self._field_at_read(ADDR_CTRL, cycle, offset_of)
            active_set = (control >> 4) & 7
            prune = []
            for phase in range(PHASES):
                row = []
                for lane in range(self.lanes):
                    addr = ADDR_PRUNE + 8 * phase + lane

                    def phase_offset(write, phase=phase):
                        return write.offset + phase
                    entry_value = self._field_at_read(addr, cycle, phase_offset)
                    row.append((entry_value & 0x1F, (entry_value >> 8) & 0x1F))
                prune.append(row)
            words = []
            for phase in range(PHASES):
                address = 8 * active_set + phase
                word = self._word_for_sweep(address, cycle, offset_of)
                if word is None:
                    raise ValueError("sweep %d at cycle %d reads coefficient word %d, never written"
                                     % (number, cycle, address))
                self.words_read.add(address)
                words.append(word)
            clips = []
            value = sweep(history, prune, words, self.lanes, clips)
            if clips:
                self.clipped_sweeps += 1
            self.estimates.append((cycle + ESTIMATE_LATENCY, value, source))
        for write in self.writes:
            if write.addr == ADDR_COEF_WRITE:
                self.coef[write.data & 0x3F] = write.word

    def _pair(self):
        """Queue of estimates in front of the subtractor, by pin cycle."""
        enable_changes = sorted(set([w.visible for w in self.writes if w.addr == ADDR_CTRL]))
        times = set(enable_changes)
        times.update(a for a, _, _ in self.estimates)
        times.update(r for r, _ in self.rxs if r >= 0)
        estimates_at = {}
        for number, (available, value, source) in enumerate(self.estimates):
            estimates_at.setdefault(available, []).append(number)
        rx_at = {r: data for r, data in self.rxs if r >= 0}
        enabled = False
        queue = []
        state = None
        first = None
        pairing = False
        self.pairing_spans = []
        self.overflows = []
        self.results = {}
        for cycle in sorted(times):
            now_enabled = bool(self._field(ADDR_CTRL, cycle) & 1)
            if now_enabled != enabled:
                enabled = now_enabled
                queue = []
                state = "wait" if enabled else None
                first = None
                if pairing:
                    self.pairing_spans[-1][1] = cycle
                    self.pairing_spans[-1][2] = [w for w in self.by_addr[ADDR_CTRL]
                                                 if w.visible == cycle][-1]
                pairing = False
            gap = (self._field(ADDR_ALIGN, cycle) >> 16) & 0xF

            # A receive sample that takes from a full queue makes room for
            # an estimate of the same cycle
            takes = (cycle in rx_at and state == "queue" and queue
                     and (pairing or cycle >= first + gap))
            overflow = False
            for number in estimates_at.get(cycle, []):
                if state == "armed":
                    state = "queue"
                    first = cycle
                    queue.append(number)
                elif state == "queue" and len(queue) < QUEUE_DEPTH + (1 if takes else 0):
                    queue.append(number)
                elif state == "queue":
                    # Empty the queue and wait for the receive stream again
                    self.events.append((cycle, OVERFLOW))
                    self.overflows.append(cycle)
                    overflow = True
                    queue = []
                    state = "wait"
                    first = None
                    if pairing:
                        self.pairing_spans[-1][1] = cycle
                    pairing = False
            if cycle in rx_at:
                data = rx_at[cycle]
                # A sample in the cycle of the overflow does not restart the wait
                if state == "wait" and not overflow:
                    state = "armed"
                if state == "queue" and not pairing and cycle >= first + gap:
                    pairing = True
                    self.pairing_spans.append([cycle, None, None])
                if pairing and queue:
                    number = queue.pop(0)
                    estimate = self.estimates[number][1]
                    self.results[cycle] = (residual(data, estimate), number)
                    if clips(data, estimate):
                        self.events.append((cycle, CLIP))
                elif pairing:
                    # The late estimate stays queued for the next receive sample
                    self.events.append((cycle, UNDERRUN))
                    self.results[cycle] = (data, None)
                else:
                    self.results[cycle] = (data, None)
            if len(queue) > QUEUE_DEPTH:
                raise ValueError("queue holds %d estimates at %d" % (len(queue), cycle))

    def _run_capture(self):
        start_writes = [w for w in self.writes if w.addr == ADDR_CAPTURE and w.data & 1]
        starts = [w.visible for w in start_writes]
        self.captures = []
        rx_cycles = sorted(self.results)
        for index, start in enumerate(starts):
            stop = starts[index + 1] if index + 1 < len(starts) else None
            numbers = [n for n, (c, _, _) in enumerate(self.taken)
                       if c >= start and (stop is None or c < stop)][:CAPTURE_SAMPLES]

            # Carrier pairs as they leave the ring
            cars = [(self.taken[n][0],) + self.ring_pairs[n] for n in numbers]

            # Residuals from the receive sample that meets the estimate of m0
            outputs = []
            first_rx = None
            if numbers:
                usable = self.estimates[numbers[0]][0]
                for r in rx_cycles:
                    gap = (self._field(ADDR_ALIGN, r) >> 16) & 0xF
                    if r >= usable + gap:
                        first_rx = r
                        break
            if first_rx is not None:
                outputs = [(r + RESIDUAL_LATENCY, self.results[r][0]) for r in rx_cycles
                           if r >= first_rx
                           and (stop is None or r + RESIDUAL_LATENCY < stop)][:CAPTURE_SAMPLES]
            record = {"start": start, "done": None, "stores": [], "write": start_writes[index],
                      "first": numbers[0] if numbers else None, "first_rx": first_rx}
            for word in range(CAPTURE_SAMPLES // 4):
                group = cars[4 * word:4 * word + 4]
                if len(group) == 4:
                    cycle = group[3][0] + self.store_delay
                    record["stores"].append((cycle, "car", word, group))
                group = outputs[4 * word:4 * word + 4]
                if len(group) == 4:
                    cycle = group[3][0] + self.store_delay
                    record["stores"].append((cycle, "res", word, group))
            if len(cars) == CAPTURE_SAMPLES and len(outputs) == CAPTURE_SAMPLES:
                record["done"] = max(c for c, _, _, _ in record["stores"])
            self.captures.append(record)
        self.store_log = {}
        for record in self.captures:
            for cycle, kind, word, group in record["stores"]:
                for slot, sample in enumerate(group):
                    k = 4 * word + slot
                    if kind == "car":
                        self.store_log.setdefault(ADDR_CAP_CAR1 + k, []).append((cycle, sample[1]))
                        self.store_log.setdefault(ADDR_CAP_CAR2 + k, []).append((cycle, sample[2]))
                    else:
                        self.store_log.setdefault(ADDR_CAP_RES + k, []).append((cycle, sample[1]))
        for stores in self.store_log.values():
            stores.sort(key=lambda item: item[0])

    # observation

    def residual_at(self, rx_cycle):
        return self.results.get(rx_cycle)

    def status(self, cycle, order=None):
        """STATUS as a read of the given program order sees it in a cycle.
        Writes before the read count as performed by then, later ones not
        at all."""
        def done_by(write):
            if order is None:
                return write.visible <= cycle
            return write.order < order

        def when(write):
            return write.visible if order is None else min(write.visible, cycle)
        value = 0

        # An event survives unless a later clear of its bit came by the read
        last_clear = {}
        for write in self.by_addr.get(ADDR_STATUS, ()):
            if done_by(write) and when(write) <= cycle:
                for bit in (MISMATCH, EARLY, OVERFLOW, UNDERRUN, CLIP):
                    if write.data & bit:
                        last_clear[bit] = max(last_clear.get(bit, when(write)), when(write))
        for event_cycle, bit in self.events:
            if event_cycle < cycle and last_clear.get(bit, event_cycle) <= event_cycle:
                value |= bit
        for start, stop, closing in self.pairing_spans:
            if closing is not None:
                stop = when(closing) if done_by(closing) else None
            if start < cycle and (stop is None or cycle < stop):
                value |= PAIRING
        started = [record for record in self.captures
                   if done_by(record["write"]) and when(record["write"]) <= cycle]
        if started:
            record = started[-1]
            if record["done"] is not None and record["done"] < cycle:
                value |= DONE
            else:
                value |= BUSY
        return value

    def read(self, addr, cycle, order=None):
        """Register read performed in a cycle of the segment."""
        if addr == ADDR_ID:
            return (ID_TAG << 8) | self.lanes
        if addr == ADDR_CTRL:
            return self._field(ADDR_CTRL, cycle, order=order) & 0x71
        if addr == ADDR_ALIGN:
            return self._field(ADDR_ALIGN, cycle, order=order) & 0xF00FF
        if addr == ADDR_STATUS:
            return self.status(cycle, order)
        if ADDR_COEF_STAGE <= addr < ADDR_COEF_STAGE + self.lanes:
            return self._field(addr, cycle, order=order) & 0xFFFFFF
        if ADDR_PRUNE <= addr < ADDR_PRUNE + 64 and (addr - ADDR_PRUNE) % 8 < self.lanes:
            return self._field(addr, cycle, order=order) & 0x1F1F
        if ADDR_CAP_CAR1 <= addr < ADDR_CAP_RES + CAPTURE_SAMPLES:
            value = self.capture.get(addr)
            for store_cycle, data in self.store_log.get(addr, ()):
                if store_cycle <= cycle:
                    value = data
            return value
        return 0

    def commit_capture(self):
        """Fold this segment's capture stores into the memory contents."""
        for addr, stores in self.store_log.items():
            self.capture[addr] = stores[-1][1]
