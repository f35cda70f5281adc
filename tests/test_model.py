#!/usr/bin/env python3
"""TXLC model unit test"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import txlc_model as m  # noqa: E402

failures = []


def check(name, seen, wanted):
    if seen == wanted:
        print("test_model: %-36s ok" % name)
    else:
        print("test_model: %-36s FAIL: %r, expected %r" % (name, seen, wanted))
        failures.append(name)


def test_rounding():
    check("rnd half up", m.rnd(5, 1, 4), 3)
    check("rnd negative half", m.rnd(-1, 1, 8), 0)
    check("rnd negative", m.rnd(-3, 1, 8), -1)
    check("rnd saturates high", m.rnd(1000, 1, 8), 127)
    check("rnd saturates low", m.rnd(-1000, 1, 8), -128)


def test_square_and_conjugate():
    # 0.5 squared is 0.25, or 128 at 2^-9
    check("square of 0.5", m.square(m.join_iq(16384, 0)), (128, 0))

    # 2 I Q = 2^31 gives 1024, saturated to 511
    check("square of -1 - 1j", m.square(m.join_iq(-32768, -32768)), (0, 511))

    # -Q = 32768 gives 512 after rounding, saturated to 511
    check("conjugate full scale", m.conjugate(m.join_iq(32767, -32768)), (511, 511))

    # -32735 >> 6 rounds down to -512
    check("conjugate negative", m.conjugate(m.join_iq(-32768, 32767)), (-512, -512))
    check("conjugate half", m.conjugate(m.join_iq(16384, 16384)), (256, -256))


def test_basis_and_term():
    # (128 * 256 + 256) >> 9 = 64 and (-32768 + 256) >> 9 = -64
    check("basis", m.basis((128, 0), (256, -256)), (64, -64))
    check("lane term", m.lane_term((64, -64), (1024, 0)), (65536, -65536))
    check("lane field", m.lane_coefficient(m.coefficient_word(
        [m.stage_value(5, -6), m.stage_value(-2048, 2047), 0, 0]), 1), (-2048, 2047))


def test_sweep():
    history = [((128, 0), (256, -256))] * m.HISTORY
    prune = [[(0, 0)] * m.LANES for _ in range(m.PHASES)]

    # Lane sum 4 * 64 * 16 = 4096 per phase, a = 32768, e = 1024
    words = [m.coefficient_word([m.stage_value(16, 0)] * m.LANES)] * m.PHASES
    check("estimate", m.sweep(history, prune, words), m.join_iq(1024, -1024))

    # Five phases of +4175880 and three of -4177920: the accumulator
    # clips at 8388607 and ends at -4145153, while the exact sum is positive
    history = [((511, 0), (511, 0))] * m.HISTORY
    words = [m.coefficient_word([m.stage_value(2047, 0)] * m.LANES)] * 5 \
        + [m.coefficient_word([m.stage_value(-2048, 0)] * m.LANES)] * 3
    check("accumulator saturation", m.sweep(history, prune, words), m.join_iq(-32768, 0))


def test_residual():
    check("residual saturates", m.residual(m.join_iq(-30000, 30000), m.join_iq(10000, -10000)),
          m.join_iq(-32768, 32767))
    check("residual", m.residual(m.join_iq(2000, 3000), m.join_iq(1024, -1024)), m.join_iq(976, 4024))


def test_clip():
    # A difference of 32768 or -32769 clips, one of 32767 or -32768 does not
    check("clip I above full scale", m.clips(m.join_iq(32767, 0), m.join_iq(-1, 0)), True)
    check("clip I below full scale", m.clips(m.join_iq(-32768, 0), m.join_iq(1, 0)), True)
    check("clip Q above full scale", m.clips(m.join_iq(0, 32767), m.join_iq(0, -1)), True)
    check("clip Q below full scale", m.clips(m.join_iq(0, -32768), m.join_iq(0, 1)), True)
    check("I at +32767 exactly", m.clips(m.join_iq(30000, 5), m.join_iq(-2767, 5)), False)
    check("I at -32768 exactly", m.clips(m.join_iq(-32767, 5), m.join_iq(1, 5)), False)
    check("Q at +32767 exactly", m.clips(m.join_iq(-9, 32767), m.join_iq(-9, 0)), False)
    check("Q at -32768 exactly", m.clips(m.join_iq(7, -30000), m.join_iq(7, 2768)), False)


def clip_segment(rxs, writes=()):
    """Every carrier sample gives the estimate (1024, -1024), and the
    receive sample at 20 starts the wait, so those at 26 and later pair."""
    coef = {phase: m.coefficient_word([m.stage_value(16, 0)] * m.LANES) for phase in range(8)}
    cars = [(16 * k, 1, 1, m.join_iq(16384, 0), m.join_iq(16384, 16384)) for k in range(4)]
    writes = [m.Write(m.ADDR_ALIGN, 4 << 16, 0), m.Write(m.ADDR_CTRL, 1, 0)] + list(writes)
    return m.Segment(cars, [(20, 0)] + rxs, writes, coef, {})


def test_clip_status():
    # Exact full scale at 26, clips at 42 (I low) and 58 (Q high)
    rxs = [(26, m.join_iq(-31744, 31743)), (42, m.join_iq(-31745, 0)), (58, m.join_iq(0, 31744))]
    segment = clip_segment(rxs)
    check("residual at full scale", segment.residual_at(26), (m.join_iq(-32768, 32767), 0))
    check("full scale does not clip", segment.status(40), m.PAIRING)
    check("residual clipped in I", segment.residual_at(42), (m.join_iq(-32768, 1024), 1))
    check("clip in I sets CLIP", segment.status(43), m.CLIP | m.PAIRING)
    check("residual clipped in Q", segment.residual_at(58), (m.join_iq(-1024, 32767), 2))

    # Writes of 1 to the other bits leave it, a write of 1 to bit 4 clears it
    segment = clip_segment(rxs[:2], [m.Write(m.ADDR_STATUS, m.STICKY & ~m.CLIP, 50),
                                     m.Write(m.ADDR_STATUS, m.CLIP, 60)])
    check("other bits leave CLIP", segment.status(55), m.CLIP | m.PAIRING)
    check("write of 1 clears CLIP", segment.status(65), m.PAIRING)

    # A clip in the cycle of the clear survives it, one a cycle earlier not
    segment = clip_segment(rxs[:3], [m.Write(m.ADDR_STATUS, m.CLIP, 58)])
    check("clip in the cycle of its clear", segment.status(70), m.CLIP | m.PAIRING)
    segment = clip_segment(rxs[:3], [m.Write(m.ADDR_STATUS, m.CLIP, 59)])
    check("clip a cycle before its clear", segment.status(70), m.PAIRING)

    # Receive samples that pass unchanged never clip
    segment = clip_segment([(23, m.join_iq(-32768, 32767))])
    check("unchanged sample does not clip", segment.status(40), 0)


def test_delay_rule():
    check("D and G for 26 cycles", m.choose_delay_gap(26), (0, 2))
    check("D and G for 29 cycles", m.choose_delay_gap(29), (0, 4))
    check("D and G for 45 cycles", m.choose_delay_gap(45), (2, 2))


def test_pairing():
    # Carrier at 0 gives the estimate 0x0400fc00 at 22, the carrier at 5 is
    # early, the one at 16 gives a zero estimate at 38, and the receive
    # sample at 46 finds the queue empty
    coef = {phase: m.coefficient_word([m.stage_value(16, 0)] * m.LANES) for phase in range(8)}
    cars = [(0, 1, 1, m.join_iq(16384, 0), m.join_iq(16384, 16384)),
            (5, 1, 1, m.join_iq(100, 100), m.join_iq(100, 100)),
            (16, 1, 1, 0, 0)]
    rxs = [(20, 0x11112222), (26, m.join_iq(2000, 3000)), (40, 0x12345678), (46, 0x0BAD0BAD)]
    writes = [m.Write(m.ADDR_ALIGN, 4 << 16, 0), m.Write(m.ADDR_CTRL, 1, 0)]
    segment = m.Segment(cars, rxs, writes, coef, {})
    check("receive before the start", segment.residual_at(20), (0x11112222, None))
    check("receive paired at q0 + G", segment.residual_at(26), (m.join_iq(976, 4024), 0))
    check("second estimate", segment.residual_at(40), (0x12345678, 1))
    check("underrun passes unchanged", segment.residual_at(46), (0x0BAD0BAD, None))
    check("status", segment.status(60), m.EARLY | m.UNDERRUN | m.PAIRING)


def test_pairing_start():
    # Estimates at 22, 30 and 38 come before any receive sample and are
    # not queued.  The receive sample at 40 starts the wait, the estimate
    # at 46 is q0, and the sample at 47 pairs with it (G = 0)
    coef = {phase: m.coefficient_word([m.stage_value(16, 0)] * m.LANES) for phase in range(8)}
    cars = [(8 * k, 1, 1, m.join_iq(1000 * k, 0), 0) for k in range(4)]
    rxs = [(40, 0x11110000), (47, 0x22220000)]
    writes = [m.Write(m.ADDR_CTRL, 1, 0)]
    segment = m.Segment(cars, rxs, writes, coef, {})
    check("sample that starts the wait", segment.residual_at(40), (0x11110000, None))
    check("first estimate after it", segment.residual_at(47)[1], 3)
    check("no overflow before the stream", segment.status(60), m.PAIRING)


def test_overflow_restart():
    # Pairing runs from 22.  No receive sample from 30 to 60, so the
    # estimate at 46 overflows; the sample at 62 starts the wait again and
    # the estimate at 70 is the new q0
    coef = {phase: m.coefficient_word([m.stage_value(16, 0)] * m.LANES) for phase in range(8)}
    cars = [(8 * k, 1, 1, m.join_iq(500 * k, 0), 0) for k in range(8)]
    rxs = [(20, 1), (22, 2), (62, 3), (66, 4), (70, 5), (78, 6)]
    writes = [m.Write(m.ADDR_CTRL, 1, 0)]
    segment = m.Segment(cars, rxs, writes, coef, {})
    check("paired before the overflow", segment.residual_at(22)[1], 0)
    check("overflow at the third estimate", segment.overflows, [46])
    check("sample after the overflow", segment.residual_at(62), (3, None))
    check("before the new q0", segment.residual_at(66), (4, None))
    check("paired again at q0", segment.residual_at(70)[1], 6)
    check("status after the restart", segment.status(90), m.OVERFLOW | m.PAIRING)
    check("no pairing between", segment.status(64) & m.PAIRING, 0)


def test_capture_alignment():
    # D = 2 and G = 2: the carrier record starts with the ring output of
    # the first sample after the start, and the residual record with the
    # receive sample that meets its estimate
    coef = {phase: m.coefficient_word([m.stage_value(16, 0)] * m.LANES) for phase in range(8)}
    cars = [(8 * k, 1, 1, 0x1000 + k, 0x2000 + k) for k in range(12)]
    rxs = [(8 * k + 30, 0x3000 + k) for k in range(-3, 10)]
    writes = [m.Write(m.ADDR_ALIGN, 2 | 2 << 16, 0), m.Write(m.ADDR_CTRL, 1, 0),
              m.Write(m.ADDR_CAPTURE, 1, 27)]
    segment = m.Segment(cars, rxs, writes, coef, {})
    record = segment.captures[0]
    check("first sample after the start", record["first"], 4)
    check("carrier pair 0 from the ring", segment.read(m.ADDR_CAP_CAR1, 200), 0x1002)
    check("residual record start", record["first_rx"], 8 * 4 + 22 + 2 + 6)
    check("residual 0 of pair 0", segment.residual_at(record["first_rx"])[1], 4)


def main():
    for test in (test_rounding, test_square_and_conjugate, test_basis_and_term, test_sweep,
                 test_residual, test_clip, test_clip_status, test_delay_rule, test_pairing, test_pairing_start,
                 test_overflow_restart, test_capture_alignment):
        test()
    if failures:
        print("test_model: FAIL, %d checks failed" % len(failures))
        sys.exit(1)
    print("test_model: PASS")


if __name__ == "__main__":
    main()
