TXLC specification
==================

TXLC cancels the third-order intermodulation product that two transmit
carriers leave in one receive path of the 8T8R FDD radio unit. Carrier 1 is
squared and carrier 2 is conjugated, and 32 delayed entries of each are kept
in a history. In each of eight phases per sample, every lane multiplies one
delayed square by one delayed conjugate and by a coefficient. The lane
results are accumulated over the eight phases into an estimate, and the
estimate is subtracted from the aligned receive sample. The chip carries
eight copies of the block, one per receive path.

The block is one flat level, top module ``txlc``, hardened on ASAP7 at
1.0625 GHz. It holds about 52,000 placed cells and five SRAM macros.
Release 1.6 is a metal-only change of release 1.5's layout (section Spare
cells). Its sign-off configuration is ``signoff/txlc_eco.toml``, and
``signoff/txlc.toml`` signs off the release 1.5 layout that it starts from.

Overview
--------

.. table:: Main figures

   ========================  ==============================================
   Item                      Value
   ========================  ==============================================
   Core clock                ``core_clk``, 1.0625 GHz (941.176 ps)
   Register clock            ``reg_clk``, 200 MHz, asynchronous
   Modes                     ``func``, and ``shift`` (scan shift, 100 MHz)
   Lanes                     ``LANES`` = 4, 32 kernel terms per sample
   Stream rate               122.88 MS/s, one sample per 8.647 cycles
   Throughput                one residual per 8 core cycles at most
   Receive to residual       2 cycles (bound 4)
   Carrier to estimate       22 cycles with zero alignment (bound 24)
   Ring delay ``D``          0 to 255 samples
   Start gap ``G``           0 to 15 cycles
   ========================  ==============================================

``LANES`` is a parameter of ``txlc`` from 3 to 6. The value in the table is
the one that the RTL and every figure of this document use, chosen from the
cell count of the first synthesis (see the run records).

The RTL is frozen at commit 0cd36d0. A later RTL change needs a reason from
a report, a review or a failing test. Commit 014b5d8 changed it for DR12 to
DR14 of the design review (reset pipelines, queue start and overflow,
capture alignment).

Release 1.2 added ``STATUS.CLIP`` after hand-off, as an ECO on release
1.1's routed block that kept its pins, pin order and outline. The RTL now
holds that change, so the sources build release 1.2's function. Release
1.3 adds the clock gating of section Clock gating and is laid out again
from its RTL on the same outline, pins and pin order, so its LEF and pin
order file are byte-equal to release 1.2's, and so are those of releases
1.4 and 1.5, laid out the same way. Release 1.6 qualifies
``STATUS.OVERFLOW`` with ``CTRL.ENABLE`` as a metal-only ECO on release
1.5's routed block with two of its spare cells. ``rtl/`` holds release
1.5's RTL, and ``eco/overflow.patch`` the change, which ``make eco-src``
applies to a copy. The README's release table says how to rebuild each
earlier release from its commit.

The outline is frozen with the RTL: the die is 344.52 x 89.37 um
(30,789.8 um\ :sup:`2`, run R3) and must stay within 30,800 um\ :sup:`2`.
A change that needs a larger die makes a derivative block, not a new
release of this one.

The planned size is about 52,000 placed cells. ``scripts/check_cells.py``
holds the routed block to that figure within 10% (at most 57,200 standard
cells, taps and fillers not counted). The sign-off limit on synthesized
cells is a ceiling at twice the planned size, because synthesis settings
alone move the count by about half.

Number formats
--------------

Every complex value has an I and a Q part of the same width, both two's
complement. A value of width *n* and scale 2\ :sup:`-f` stands for the
integer times 2\ :sup:`-f`. Every rounding adds half an LSB, shifts right
arithmetically (truncation toward minus infinity) and saturates to the
target width. In the formulas below, ``rnd(v, s, n)`` is
``sat_n((v + 2**(s-1)) >> s)`` and ``sat_n`` clamps to the range from
-2\ :sup:`n-1` to 2\ :sup:`n-1`-1. Intermediate sums never wrap.

.. table:: Formats along the datapath

   =====================  =====  ======  =============================================
   Quantity               Bits   Scale   Definition
   =====================  =====  ======  =============================================
   Sample (stream port)   16     2^-15   I in bits 31:16, Q in bits 15:0
   Square ``s``           10     2^-9    ``s.i = rnd((I+Q)*(I-Q), 21, 10)``,
                                         ``s.q = rnd(2*I*Q, 21, 10)``, from carrier 1
   Conjugate ``c``        10     2^-9    ``c.i = rnd(I, 6, 10)``, ``c.q = rnd(-Q, 6, 10)``,
                                         from carrier 2
   Basis ``b``            11     2^-9    ``b.i = rnd(s.i*c.i - s.q*c.q, 9, 11)``,
                                         ``b.q = rnd(s.i*c.q + s.q*c.i, 9, 11)``
   Coefficient ``w``      12     2^-11   from the coefficient memory
   Lane term ``t``        24     2^-20   ``t.i = b.i*w.i - b.q*w.q``,
                                         ``t.q = b.i*w.q + b.q*w.i``, exact
   Lane sum               26     2^-20   sum of the lane terms of one phase, exact
   Accumulator ``a``      24     2^-20   ``a = sat_24(a + lane sum)``, cleared at phase 0
   Estimate ``e``         16     2^-15   ``e = rnd(a, 5, 16)`` after phase 7
   Residual ``r``         16     2^-15   ``r = sat_16(x - e)``, I and Q apart
   =====================  =====  ======  =============================================

The conjugate is negated before it is rounded, so ``c.q`` of a sample with
Q = -32768 saturates to 511. The lane term needs no rounding, because
the largest magnitude, 2\ :sup:`22`, fits in 24 bits. The accumulator
saturates after each phase, so a sum that leaves the range and comes back
is not the same as the exact sum. The lane sum is 26 bits wide at four
lanes and 27 bits at five or six.

Function
--------

Carrier samples
~~~~~~~~~~~~~~~

A carrier sample is taken in a cycle in which ``car1_valid`` is high, the
core is out of reset, and at least 8 cycles have passed since the last
sample was taken. ``car2_data`` is taken in the same cycle, whatever
``car2_valid`` is. A cycle in which ``car1_valid`` and ``car2_valid``
differ sets ``STATUS.MISMATCH``. A sample on ``car1_valid`` less than
8 cycles after the last one is dropped and sets ``STATUS.EARLY``. The
samples that are taken are numbered *m* = 0, 1, 2 ... from the last release
of the core reset.

Alignment ring
~~~~~~~~~~~~~~

The ring delays both carriers by ``D`` samples (``ALIGN.DELAY``). For
sample *m*, the history receives the pair *x*\ [*m* - ``D``], where ``D`` is
the register's value in the cycle after sample *m* is taken. A sample
number below zero stands for a pair of zeros, so the history never shows
data from before the last reset, even when ``D`` is raised. ``D`` = 0
passes sample *m* itself. A change of ``D`` applies from the next sample
taken, and the history then repeats or skips samples as the new delay
dictates.

History and pruning table
~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample shifts one square and one conjugate into the history, so that
entry *k* holds ``s`` and ``c`` of *x*\ [*m* - ``D`` - *k*] for *k* from
0 to 31. Entries not yet filled since reset hold zeros.

The pruning table holds, for each phase *p* (0 to 7) and lane *l*, a square
index ``SQ`` and a conjugate index ``CJ``, each 0 to 31. In phase *p*,
lane *l* forms the basis from square entry ``SQ[p][l]`` and conjugate
entry ``CJ[p][l]`` and weighs it with coefficient ``w[set][p][l]``. The
table resets to zeros.

Estimate
~~~~~~~~

Each sample taken starts a sweep of eight phases, one per cycle. The active
coefficient set (``CTRL.SET``) is read in phase 0 and holds for the whole
sweep. The estimate of sample *m* is

   *e*\ [*m*] = ``rnd(a7, 5, 16)``, with ``a(-1) = 0`` and
   ``a(p) = sat_24(a(p-1) + sum over l of t[p][l])``

where ``t[p][l]`` is the lane term of lane *l* in phase *p*. With
``D`` = 0 the estimate of the sample at the north pins in cycle *c* is
available to a receive sample at the south pins in cycle *c* + 22 or
later. With ``D`` > 0 it is the estimate of the transmit pair
*x*\ [*m* - ``D``], available 22 cycles after sample *m* arrives.

Receive pairing
~~~~~~~~~~~~~~~

Estimates are paired with receive samples by count, through a queue of two
entries in front of the subtractor.

1. While ``CTRL.ENABLE`` is low, the queue is empty, no estimate is queued
   and every receive sample passes unchanged to the residual.
2. When ``CTRL.ENABLE`` is set, the block waits for a receive sample at
   the south pins. The first estimate that becomes available in a later
   cycle than that sample is queued, in pin cycle *q0* (the cycle of the
   receive pins from which it can be used), and so is every later one.
   Earlier estimates are not queued. Waiting for the receive stream keeps
   a stream that starts late from meeting a queue that filled, and
   dropped estimates, before it arrived.
3. Pairing starts with the first receive sample at the south pins in a
   cycle *r* with *r* >= *q0* + ``G`` (``ALIGN.GAP``). Receive samples
   before it pass unchanged and take nothing from the queue.
4. From then on, every receive sample takes the oldest queued estimate and
   the residual is ``sat_16(x - e)``, for I and Q alike. A residual part
   that saturates (*x* - *e* above 32767 or below -32768) sets
   ``STATUS.CLIP`` (release 1.2).
5. A receive sample that finds the queue empty passes unchanged and sets
   ``STATUS.UNDERRUN``. The late estimate is queued when it arrives and is
   taken by the next receive sample, so the pairing slips by one sample
   until ``CTRL.ENABLE`` is cleared and set again.
6. An estimate that finds the queue full sets ``STATUS.OVERFLOW``. The
   queue is emptied, that estimate is dropped, pairing stops and receive
   samples pass unchanged, and the block starts again at step 2 with the
   next receive sample. An estimate that arrives in the cycle in which a
   receive sample takes from a full queue is queued.

The receive stream must carry one sample for each carrier sample while
pairing runs. A missing receive sample can shift the pairing by one sample
until ``CTRL.ENABLE`` is cleared and set again.

``STATUS.PAIRING`` reads high from step 3 until ``CTRL.ENABLE`` is
cleared or the queue overflows. A holding register paired by time would not serve here, because
with both streams on the 8 and 9 cycle cadence of 122.88 MS/s the window of
one estimate is 7.65 cycles, while ``D`` moves it in steps of 8.65 cycles.

Choosing D and G
~~~~~~~~~~~~~~~~

Let *X* be the receive delay, the number of cycles from a carrier sample at
the north pins to its receive sample at the south pins, which may take two
neighbouring values *X*\ min and *X*\ min + 1 on the 122.88 MS/s cadence.
Let *T* = 1062.5/122.88 = 8.6466 cycles. The rule is:

- ``D`` is the largest value from 0 to 255 for which
  *o*\ min = *X*\ min - 22 - ceil(``D`` *T*) is 0 or more.
- With *o*\ max = *X*\ min + 1 - 22 - floor(``D`` *T*), ``G`` is
  floor((max(0, *o*\ max - 7) + *o*\ min) / 2).

Every receive sample then meets its own estimate as long as *X*\ min is
from 22 cycles to 22 + ceil(255 *T*) cycles. *o*\ min is at most 8 and
*o*\ max at most 10, so the queue never holds a third estimate. For the tightest band pair,
*X* = 26 or 27, the rule gives ``D`` = 0 and ``G`` = 2. For *X* = 29 or 30
it gives ``D`` = 0 and ``G`` = 4, and for *X* = 45 or 46 it gives
``D`` = 2 and ``G`` = 2.

Residual
~~~~~~~~

A receive sample at the south pins in cycle *r* appears on ``res_data``
with ``res_valid`` in cycle *r* + 2. ``res_valid`` is high exactly once
for each receive sample taken while the core is out of reset.

Coefficient memory
~~~~~~~~~~~~~~~~~~

The 64 x 256 memory holds eight sets of eight words, one word per phase, at
word address 8 x set + phase. Lane *l* uses bits 24\ *l* + 23 to 24\ *l*,
with I in the upper 12 bits and Q in the lower 12. The bits above lane
``LANES`` - 1 are written as zeros. The memory is read once in each phase
of every sweep and keeps its contents through a core reset.

A coefficient word is written from the staging registers ``COEF_STAGE``
by a write to ``COEF_WRITE``. The memory write takes a cycle in which no
phase is read. Sweeps are back to back when samples come every 8 cycles, so
a coefficient write then waits for a pause in the carrier stream, and the
register access is not acknowledged until the word is written. At
122.88 MS/s a free cycle comes at least once every two samples. Because a
write falls between sweeps, every sweep uses one consistent word for each
phase, and a write to the active set applies from the next sweep.

Capture
~~~~~~~

A write of 1 to ``CAPTURE.START`` starts a capture, and a start during a
capture restarts it. The carrier record holds the pairs as they leave the
alignment ring, that is the pair *x*\ [*m* - ``D``] that enters the
history for sample *m*, for the next 1,024 samples taken. Pair 0 belongs
to the first sample taken in or after the cycle before the core performs
the start, *m0*, and a pair from before the last reset is zeros, as in
the history.

The residual record starts with the first receive sample at the south pins
in a cycle *r* >= *q* + ``G``, where *q* is the pin cycle from which the
estimate of *m0* can be used, and holds the next 1,024 residuals from
there. With ``D`` and ``G`` chosen by the rule above, residual *k* is the
receive sample of carrier pair *k*, whenever the capture starts and
whether or not ``CTRL.ENABLE`` is set. While pairing runs without an
underrun, it is that receive sample less the estimate of pair *k*, so
firmware can fit coefficients to the two records sample by sample. The
first captured sample is marked at its take, and the mark travels with
its sweep to the estimate.

Sample *k* of a capture lies in word *k*/4, bits
32(*k* mod 4) + 31 to 32(*k* mod 4), of its memory. Words are assembled in
registers and written whole every four samples. ``STATUS.BUSY`` is high
from the start until both records are complete, and ``STATUS.DONE`` is set
then and cleared by the next start or a core reset.

A register read of a capture record takes a cycle in which that memory is
not written, so it can wait one cycle behind a capture write. It returns
the word as it is after any write in the same cycle. A read of a sample
not yet stored since the capture started returns what the memory held
before.

Registers
---------

The register port, the register map and the outcome of every access that
meets the stream traffic are given in the *TXLC interface*, sections
Register port, Registers and When requests meet. The request crosses to
``core_clk`` through a two flip-flop synchronizer, with the address and
data held stable, and the acknowledge returns through a two flip-flop
synchronizer on ``reg_clk``. ``reg_rdata`` is taken into a ``reg_clk``
register as the acknowledge rises.

Clocks, resets and modes
------------------------

Every flip-flop is on ``core_clk`` except the register port's front end on
``reg_clk``. Each reset port clears ``txlc_reset_sync`` of its own domain
asynchronously, and the synchronizer releases two cycles of that clock
after the port rises. Two ordinary flip-flops of the domain follow the
synchronizer, and every other flip-flop takes a synchronous reset from the
second, because no ASAP7 scan flip-flop has an asynchronous reset. The
synchronizer's output falls at any time, so the first of the two can go
metastable on the assertion and the second gives the whole domain one
clean edge. Both edges of the reset then reach every flip-flop of the
domain on the same clock edge and are timed like any other path. A reset
that reached the address and write enable of a memory on different edges
could otherwise write a word to the wrong address.

The domain's flip-flops take their reset values at the third clock edge
after the port falls, so the clock must run during a reset. The domain is
out of reset four cycles after the port rises, and stream samples before
that point are ignored.

What each reset alone does at the pins is given in the *TXLC interface*,
section Resets.

The core's acknowledge flag and read data hold are cleared by the falling
synchronized request, not by ``core_rst_n``, so an acknowledge never
carries data that a reset has cleared. The register side's address and data
holds have no reset, so a request that the core has already seen is
performed with the values requested. The core performs an access at most
once, and only while the synchronized request is high. An access that
still waits (a ``COEF_WRITE`` waiting for a free cycle, or a capture read
waiting behind a capture write) when the synchronized request falls is
dropped, neither performed nor acknowledged. A request that
``reg_rst_n`` cuts is therefore performed before the cut or not at all,
and never with the address or data of the request after it.

.. table:: Modes

   ============  ===========  =============  =======================================================
   Mode          ``scan_en``  ``test_mode``  Clocks
   ============  ===========  =============  =======================================================
   func          0            0              ``core_clk`` 941.176 ps, ``reg_clk`` 5 ns, asynchronous
   shift         1            1              both clock ports at 10 ns in phase, from the tester
   scan capture  0            1              single pulses from the tester (section Test)
   ============  ===========  =============  =======================================================

The sign-off modes are func and shift. Scan capture differs from func only
in the reset bypass of ``test_mode`` (section Test).

Clock gating
------------

The block gates the clock of registers and memories that do nothing in
most cycles. Every gate is a ``txlc_clock_gate`` (ASAP7 ``ICGx1``) on
``core_clk`` with its test enable on ``scan_en``. The gates of the SRAMs,
the history line and the pruning table take their enable from ``core_clk``
flip-flops alone, with no port, ``reg_clk`` flip-flop or macro output on
the way. The history gates take ``history_shift`` straight from its
flip-flop, and the capture gates decode theirs in up to six levels of
logic. The older gates of the
coefficient staging decode the register port's address hold under the
synchronized request, as the staging writes always did. A gate
removes only clock edges at which its registers would keep their value or
its memory's chip enable is low. No register value and no output changes
in any cycle of the functional mode, and the latencies stay as given in
section Pipeline and latency.

.. table:: Clock gates

   ===================================  =========================  ====================================================  ===================
   Gate                                 Clocks                     Enable                                                Cycles open
   ===================================  =========================  ====================================================  ===================
   ``u_ring.u_ram_gate``                ring memory                ``take`` or ``held_valid``, the memory's chip enable  2 in 8
   ``u_capture.u_car1_ram_gate``,       carrier capture memories   capture write of a carrier word, or a register        while capturing, 1
   ``u_capture.u_car2_ram_gate``                                   access pending                                        in 32
   ``u_capture.u_residual_ram_gate``    residual capture memory    capture write of a residual word, or a register       as above
                                                                   access pending
   ``u_coef.u_ram_gate``                coefficient memory         ``coef_read``, or a register access pending           8 in 8 in traffic
   ``u_history.g_square[0..3]``,        history entries, 8 of one  ``history_shift``, one flip-flop                      1 in 8
   ``u_history.g_conjugate[0..3]``      kind each
   ``u_crossbar.g_table[0..3]``         pruning table, one lane    a register access pending, or the core reset          during accesses
                                        each
   ``u_capture.g_word[0..2]``           capture word slots         store of that slot                                    while capturing
   ``u_coef.g_stage[0..3]``             coefficient staging        staging write of that lane, or the core reset         during accesses
   ===================================  =========================  ====================================================  ===================

A register access is pending from the cycle in which the synchronized
request rises until the access is performed, while the core is out of
reset (``pending`` in ``txlc_regs``). Every table write, every staging
write and every capture read falls in such a cycle, so each of those gates
opens on a superset of its registers' loads and the registers keep their
write decode. A capture memory therefore sees clock edges during every
register access, not only during reads of its own words, because its read
decode comes from the register port's address hold. The history line shifts
only on ``history_shift``, so its entries have no hold path and load on
every edge that the gate passes. The pruning table's gates open during the
core reset, so the table takes its synchronous reset as before.

The coefficient memory is read in all eight phases of every sample, so at
one sample per 8 cycles its gate stays open in traffic. Its gate saves the
cycles without a sweep, one in 8.65 at 122.88 MS/s and every cycle while
the streams stop. The ring's read of sample m - D and write of sample m
come in the two cycles after the take whatever ``D`` is, so ``D`` = 0 and
``D`` = 255 open the ring's gate in the same cycles.

Each SRAM gate stands 4 um west of its macro's clock pin, ahead of the
buffer of the SRAM clock branch that drives the pin (section Clock tree).
An ``ICGx1`` that drove the pin itself would take 177 ps at SS with a slew
of 357 ps. The lead of the SRAM clock on the flip-flops is measured at the
macro pin with the gate included, so the gate's clock input is about
170 ps ahead of the flip-flops at SS, and its enable must meet the gate's
setup within the rest of the cycle. The gates of the history line and the
pruning table hang on the trunk with the gates of the capture words and
the coefficient staging (section Clock tree), and their branches are
balanced with them. The SRAM gates are SLVT cells, so that the capture
memories at the end of the SRAM branch keep most of their lead.

While ``scan_en`` is 1 every gate passes every edge, so the chains shift
through the gated flip-flops. In a scan capture cycle ``scan_en`` is 0 and
each gate passes the edge only if its functional enable is 1, as in
function (section Test).

Test
----

Full scan uses eight chains of equal length within one flip-flop.
Flip-flops are swapped to scan cells after floorplan and stitched by
location after global placement. The ``reg_clk`` flip-flops lead one chain
and a lockup latch follows them. The reset synchronizer flip-flops stay out
of the chains, and ``test_mode`` bypasses them. The two reset pipeline
flip-flops behind each synchronizer are ordinary scan flip-flops in the
chains. No chain ends on a synchronizer's first stage. The scan ports are
in the RTL, with ``scan_out`` tied low until the chains are stitched. The
SRAMs stay out of the chains.

Every clock gate takes ``scan_en`` as its test enable (the ``SE`` pin of
the ``ICGx1``), and ``test_mode`` reaches only the reset bypass. The
controls act as follows.

.. table:: Test controls

   ===========  =============  ============================================================================
   ``scan_en``  ``test_mode``  Behaviour
   ===========  =============  ============================================================================
   1            1              shift: every flip-flop takes its scan input, every gate open, SRAM clocks
                               running with their chip enables as the logic drives them
   0            1              scan capture: every flip-flop takes its functional input, every gate passes
                               the edge only under its functional enable, resets come from the pins
   0            0              function
   1            0              not used
   ===========  =============  ============================================================================

A capture cycle therefore observes every gate's enable stuck at 0, which
leaves its flip-flops holding the shifted-in value. An enable stuck at 1
shows only at the 18 gates of the history line, the capture words and the
coefficient staging, which then load where the pattern expects a hold. The
pruning table's registers keep their write decode and an SRAM ignores an
edge while its chip enable is low, so an extra edge through those nine
gates changes no state and costs only power. An SRAM clocked in a capture
cycle reads or writes as its chip enable and write enable decide.

With ``test_mode`` at 1 and ``scan_en`` at 0 outside a pattern, the block
runs its function except for the resets. Each reset takes effect
asynchronously from its pin, bypassing the synchronizer, and its domain
leaves reset two edges after the pin rises instead of four, because the
two reset pipeline flip-flops stay in the path.

The shift SDC holds ``scan_en`` at 1 at the scan flip-flops' ``SE`` pins
and leaves the port free. OpenSTA passes no clock edge through an ASAP7
``ICGx1`` whose ``SE`` is held at 1, so a case on the port would leave
every flip-flop behind a gate, and the scan ports of the chains that start
or end there, untimed in a stock session.

Pipeline and latency
--------------------

A sample at the north pins in cycle 0 is in the input register in cycle 1.
The table counts register stages to the estimate register in front of the
queue.

.. table:: Estimate pipeline, ``D`` = 0

   ======================================================  ======  =====
   Stage                                                   Cycles  Total
   ======================================================  ======  =====
   Input register at the north pins                        1       1
   Ring read of *m* - ``D``, read data or bypass register  2       3
   Square of carrier 1 (17 x 17 products)                  2       5
   Rounding and shift into history entry 0                 1       6
   Crossbar, two stages, the second at the lane            2       8
   Basis product and rounding to 11 bits                   2       10
   Coefficient product                                     2       12
   Lane sum                                                1       13
   Accumulation, phase 0 to phase 7                        8       21
   Estimate rounding to 16 bits                            1       22
   ======================================================  ======  =====

The bound is 24 cycles, so two cycles are in reserve. The conjugate of
carrier 2 takes one stage and is delayed to meet the square at the
history. The ring is single-port, so the read of *m* - ``D`` comes in the
cycle after sample *m* is taken and the write of *m* one cycle later, from
a holding register. The coefficient word of phase *p* is read three cycles
ahead of its use and registered on its way to the lanes. The receive path
is the input register and one stage of subtraction and saturation into
the residual register.

One stage has 941 ps, less 28 ps of setup uncertainty, 5% on-chip variation
and the scan flip-flop's overhead. With LVT ``SDFHx1`` at SS (94 ps clock
to output, 23 ps setup) about 745 ps remains for logic and wire. A 10 x 10
product does not fit, so every product takes two stages. The lane sum
carries about 130 um of wire from the outermost lane and can take a second
stage from the reserve.

Floorplan
---------

The block fills a long, narrow slot between the transmit front end to the
north and the receive front end to the south. Carrier inputs are on the
north edge, receive and residual on the south edge, and the register port,
clocks, resets and scan on the west edge. The east edge has no pins.
Signals use M1 to M7, and M8 and M9 carry the top's grid.

The core area is the standard-cell area, scan cells counted, plus the
6,471 um\ :sup:`2` of the macros, divided by 0.46, at a width-to-height
ratio of 4. The 256 x 128 capture macros are 84.0 um tall and keep their
drawn orientation, because a FinFET SRAM is never turned by 90 degrees
and its M4 pins need horizontal access. The core height is therefore the
larger of the area rule and 312 rows (84.24 um), and the width is four
times the height. Where the macros set the height, the starting
utilization falls below 46% and the run records give the figure.

The pins follow the bus order of the neighbours, which fix it at their
facing edges.

.. table:: Pin order

   =====  ==============  =================================================================
   Edge   Runs            Pins
   =====  ==============  =================================================================
   North  west to east    the transmit front end's carrier buses: ``car1_valid``,
                          ``car1_data[31]`` to ``[0]``, ``car2_valid``, ``car2_data[31]``
                          to ``[0]``, centred over the ring macro
   South  west to east    the receive front end's buses: ``rx_valid``, ``rx_data[31]`` to
                          ``[0]``, ``res_valid``, ``res_data[31]`` to ``[0]``, centred on
                          the same x as the north pins
   West   south to north  ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
                          ``scan_en``, ``test_mode``, ``core_rst_n``; then ``core_clk``
                          alone at the middle of the edge, 1 um clear of its neighbours;
                          then ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
                          ``reg_addr[15]`` to ``[0]``, ``reg_wdata[31]`` to ``[0]``,
                          ``reg_ack``, ``reg_rdata[31]`` to ``[0]``
   East                   none
   =====  ==============  =================================================================

North and south pins alternate between M5 and M7, and west pins between
M4 and M6, at a pitch of 0.384 um. ``scripts/gen_pin_order.py`` writes
``flow/pin_order.tcl`` from these orders, ``make views`` writes the pin
file for the top (``txlc_pins.csv``), and the integration notes list every
pin with its offset.

The flow places the macros and the pins by script and leaves the standard
cells to the placer without fences. The table gives the placement that the
flow builds, as measured on run R3 (*Lane zones on the routed R3
database*). Positions are die x coordinates in micrometres. The core runs
from x = 2.16 to 342.36 um (340.2 x 85.05 um in run R3), and the centre of
the table is at 137.2 um, midway between the ring and coefficient macros.

.. table:: Placement, west to east

   ==============  ==========  ==============================================================
   Region          x (um)      Contents
   ==============  ==========  ==============================================================
   West end        2 to 42     register port front end beside the west pins, otherwise empty
   Square side     42 to 97    square history and the square selection of all four lanes in
                               the north half, lanes 1 and 0 in the south half, pruning table
   Centre          97 to 142   ring macro at the north edge under the carrier pins, ring
                               logic, reduction and canceller under the receive pins, the
                               east part of lane 0 and the west part of lane 2
   Conjugate side  142 to 185  coefficient macro at the south edge, conjugate history and the
                               conjugate selection of all four lanes above it, lane 2
   East lanes      185 to 220  lane 3 in the south half, the east end of lane 2
   Band            220 to 267  history input (square of carrier 1 and its rounding) at about
                               10% density in the north half, otherwise empty
   Capture         267 to 342  capture control beside the first pillar and in the two
                               channels, then the three 256 x 128 macros flush with the south
                               edge, pins facing west
   ==============  ==========  ==============================================================

From west to east the lanes lie in the order 1, 0, 2, 3. Lanes 0 and 1
lie west of the centre, lane 3 east of it, and lane 2 runs along the
north half across it.

Selection happens beside the history, which is placed in two halves. The
square entries and their selection trees lie west of the ring, and the
conjugate entries and theirs lie over the coefficient macro. Every entry
is within a few micrometres of the selection cells that it feeds, and at
most 51 history nets cross any point of the block, so the 1,280 history
bits never travel along it. Each lane takes the half of its basis that
lies on its own side. The other 20 bits travel lengthwise, so about 80
basis bits cross the centre, 100 with the history input's return to the
square history, mostly on M4 and M6 and on M6 alone over the ring. The conjugates
of lanes 0 and 1 travel about 90 um west, and the squares of lanes 2 and
3 about 110 um east, 70 to 87 um of it in the basis bus. The 24-bit
coefficient word of each lane runs from the coefficient macro's pins on
its west edge to registers beside the lane, up to 55 um in run R3,
because the coefficient registers of the west lanes sit between the macro
and the lanes. In run R3 these paths keep more than 620 ps of setup margin
at SS (an estimate, since the macros have typical views only), and no horizontal
layer over the lanes is more than 43% used in global routing, so the
lanes are not fenced.

The band between lane 3 and the first capture pillar is whitespace and
not a zone. The outline is sized for 46% utilization with the capture
pillars setting its height, so the cells need about a third of the
placeable area, and the placer, at a target density of 0.6, leaves the
rest at the two ends of the block. No blockage or macro channel lies in
the band. The history input is stretched through it, between the ring that
feeds it and the capture records of carrier 1. Synthesis merges the
history input's carrier 1 registers with the capture's sample registers,
which take the same data, and the merged registers and the alignment
logic in front of them drive both the squares and the capture records at
x = 269 um. The history input therefore reads the ring from about 100 um
away. In run R14 the macro's worst read path into it keeps 105 ps of
setup margin at SS (93 ps in run R10), because the ring is clocked ahead
of the flip-flops and the routed clock balance clocks the history
input's zone later. The margin
rests on the ring macro's typical view with sign-off's 10% derate and is
an estimate, and the path must be timed again once the macros have corner
views. A placement region puts the history input beside the ring, but it
gains less than 20 ps on that path, whose delay is the macro's access and
a 16-bit subtraction, and it moves lane 0 across the centre and the
conjugate history beside the square history. Neither a region nor a
split of the merged registers is therefore used (trials T13 to T19,
*Lane zones on the routed R3 database*, section *History input beside the
ring*), and the band is left open.

The ring and the coefficient macro are offset along the block, so that
together they never close the centre from north to south. Signals cross
macros on M5 to M7, because the macros block M1 to M4. Pins on the north
and south edges use M5 and M7, and pins on the west edge M4 and M6.

Spare cells
-----------

The base layers hold spare cells, so that a functional change after
tape-out can be made in the metal and via layers alone. The spares are
unused gates and flip-flops with their inputs tied and their outputs
open. A change disconnects a spare from its tie, wires it into the logic
and leaves every cell, fill cell and implant where it was.

Release 1.2's clip flag is the size of one change: 117 gates and one
flip-flop (run record *Runs E8 to E11: the clip flag ECO*). Mapped by the same ABC call onto the spare
kinds alone (``make spare-map``, ``eco/clip_logic.sv``), its logic takes
137 gates. The spare kinds are LVT, as synthesis maps, because the
threshold flavour is an implant and cannot change in metal. The mix is
that of the mapped change, together with a buffer for longer wires and
a scan flip-flop in each cluster.

A spare must lie close to the logic that it joins. Placement splits every
wire over 60 um, and a change adds no buffer of its own, so a wire from a
tapped net to a spare must stay under that length. Two distances follow.
Every flip-flop lies within 30 um, centre to centre along the routing
directions, of a spare of each kind, so that a small change keeps the
wire to its spare and on to the load under 60 um. A change of the clip
flag's size must find its whole mapped mix within 60 um of any flip-flop
that it reads, which is the capacity of one zone wherever the change
lands.

.. table:: Spare kinds

   =================  ===========  ==================  =============  ==========
   Kind (LVT)         Per cluster  Clip flag, mapped   Four clusters  Block
   =================  ===========  ==================  =============  ==========
   ``INVx2``          10           38                  40             400
   ``AND2x2``         6            22                  24             240
   ``AO21x1``         5            18                  20             200
   ``OR2x2``          3            10                  12             120
   ``AO22x1``         3            9                   12             120
   ``NAND2x1``        2            8                   8              80
   ``OA21x2``         2            8                   8              80
   ``OA22x2``         2            6                   8              80
   ``OAI22x1``        2            6                   8              80
   ``AOI21x1``        1            3                   4              40
   ``AOI22x1``        1            1                   4              40
   ``OAI21x1``        1            1                   4              40
   ``NOR2x1``         1            2                   4              40
   ``XOR2x1``         1            2                   4              40
   ``XNOR2x1``        1            3                   4              40
   ``BUFx4``          1            0                   4              40
   ``SDFHx1``         1            1 (flip-flop)       4              40
   ``TIELOx1``        4            ties                16             160
   Total              47           138                 188            1,880
   =================  ===========  ==================  =============  ==========

The block holds 40 identical clusters (``flow/spare_clusters.csv``,
written by ``scripts/spare_plan.py``). Their centres lie in three rows at
one sixth, one half and five sixths of the core height, with the middle
row 4.32 um (16 rows) below the clock trunk's row, 24 um apart along each
row and staggered by 12 um from row to row. A centre within 3 um of a
macro keep-out moves to the nearest point 3 um clear of it, which puts
clusters in both channels between the capture macros, and a centre within
12 um of another is dropped. Every free point of the core then lies
within 28.3 um of a centre, which leaves 1.7 um for a cluster's own width.
The four nearest centres of every flip-flop lie within 58.4 um of it on
the placement of run T22, so each cluster holds a quarter of the mapped
change of each kind, rounded up, and four clusters hold 188 cells against
the 138 that the change needs. The margin is nil for ``NAND2x1`` and
``OA21x2``, so a change mapped with more of those takes the next cluster.

.. table:: Clusters by placement region

   ==============  ==========  ========
   Region          x (um)      Clusters
   ==============  ==========  ========
   West end        2 to 42     5
   Square side     42 to 97    7
   Centre          97 to 142   6
   Conjugate side  142 to 185  4
   East lanes      185 to 220  4
   Band            220 to 267  6
   Capture         267 to 342  8
   ==============  ==========  ========

Each cluster fills a window 3.78 um wide around its centre, row by row
outward from the centre row, on free sites between the tap cells. Its
47 cells take about 17.2 um of row, or five rows. The four tie cells
stand first, and each ties up to 26 inputs low, well inside the SDC's
fanout limit of 64 and within the cluster's few micrometres. Every input
of every spare is tied, flip-flops' ``CLK``, ``D``, ``SE`` and ``SI``
included, and no output is connected.

The spare flip-flops draw no clock power and are not sinks of either
clock tree, so the skew and insertion goals do not count them, and the
chain checks take a scan flip-flop whose clock is on a tie cell as an
unused spare that must stay out of the chains. A change connects a spare
flip-flop's ``CLK`` to the nearest leaf net of its clock that no clock
gate drives, unless the new register shares a gate's enable, and 12
clusters lie within 30 um of one of the 81 ``reg_clk`` flip-flops.
ASAP7's scan flip-flop has no reset, and the design's resets are
synchronous, so a reset takes a spare ``AND2x2`` on the D input. A new
``core_clk`` flip-flop enters a chain of 604 flip-flops (six of the eight
chains) on its ``SI`` and ``QN`` pins, with ``SE`` on the nearest
``scan_en`` net, so up to six new flip-flops keep the chains equal within
one. The ``reg_clk`` flip-flops lead chain 0, which holds 605, so a new
``reg_clk`` flip-flop also moves chain 0's last ``core_clk`` flip-flop to
the end of a chain of 604, in metal.

``flow/spare_cells.tcl`` places the clusters at the start of the resize
step of placement (``PRE_RESIZE_TCL``), after global placement and after
the chains are stitched, so that no spare joins a chain. The cells are
fixed and dont_touch, and their supplies are connected before they are
held. Detailed placement moves the logic off them. The repairs skip
dont_touch cells and nets, the tree builder finds no clock pin on them,
the routed clock balance swaps clock cells alone, the leakage stage passes
over dont_touch cells, and fill goes round them.
``scripts/check_spares.py`` reads the final database in ``make signoff``.
It checks the inventory of each cluster, that every input is tied and no
output loaded, that each cluster is where the plan puts it, the largest
distance from any flip-flop to the nearest spare of each kind, and the
stock of each kind within 60 um of every flip-flop against the mapped
change.

A change is mapped as follows. The changed registers' logic is written as
a patch module that reads the existing registers, as ``eco/clip_logic.sv``
did for release 1.2, and ``make spare-map SPARE_CHANGE=... SPARE_TOP=...``
maps it onto the spare kinds and compares it with the stock of four
clusters. A change that runs over the stock of a kind is mapped again
with that kind left out (``SPARE_WITHOUT``). A script on release 1.5's routed database
gives each mapped cell the nearest free spare of its kind to the mean of
its pins, clears dont_touch on that spare and on its tie nets,
disconnects it from its ties and connects it. It then routes the changed
nets with ``flow/eco_route.tcl`` (an incremental global route and a
detailed route of those nets alone, with every other wire kept), and the
used spares and the tie nets that they left must be passed to that route
explicitly, because it finds changed cells by master and place alone. The
final stage then writes the GDS again from the same cells and fill.
Neither the routed clock balance nor the leakage stage may run, because a
threshold swap changes an implant, and neither may the routed repair's
repairs, because a new buffer is a base-layer change. Skew and timing are
measured and judged by sign-off. ``scripts/check_spares.py --used FILE``
then holds every spare that the change did not use to the rules above,
and sign-off judges the result with ``[frozen]`` keeping ``base_layers``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``.

A metal-only change cannot add a cell beyond the spares, resize a cell or
change a threshold flavour, repair hold with new delay cells, or add more
flip-flops than the nearby clusters hold, one each. A change that needs any
of these is a base-layer change.

Release 1.6 is such a change, of two gates written straight into
``eco/overflow_eco.tcl`` rather than mapped. It qualifies the overflow
term with ``CTRL.ENABLE`` through a spare ``INVx2`` of cluster
``spare_c17`` on the enable register's output and a spare ``AND2x2`` of
the same cluster ahead of the gate that loads ``STATUS.OVERFLOW``. The
script finds both nets by query on release 1.5's database, connects the
spares, routes the five nets that they touch and holds the spares again.
The other 1,878 spares stay tied and unloaded. ``spare_c17`` keeps nine
``INVx2`` and five ``AND2x2``, so the four clusters nearest any flip-flop
still hold the clip flag's 38 and 22.

Power grid
----------

The grid uses the M1 and M2 rails, M5 and M7 vertical straps and M6
horizontal straps, with M5 straps over each macro joined to its M4 rails.
The block's supply pins are its M7 straps. M8 and M9 are left to the top's
grid, whose crossings with the M7 straps are the feed points of the drop
analysis. Static drop must be at most 3% on each rail, with 2.5 mW for the
64 x 256 macro, 1.2 mW for each 256 x 128 and 0.8 mW for the 256 x 64. The
grid is designed for 2%, because the drop in the top's grid comes on top.

Clock tree
----------

``core_clk`` enters at the middle of the west edge. The pin drives a trunk
along the middle row of the core, a binary tree of ``BUFx12`` buffers with
equal arms: one buffer at the centre of the flip-flops' span, two at a
quarter of the span on either side, and four taps at the centres of four
zones of equal length. The trunk script also places the root: a
``BUFx12f`` (``clock_trunk_root_0``) half way along the 161 um from the
pin to the centre buffer. The number of root buffers follows from that
length and the resizer's longest wire for a buffer, 151 um with the cells
and corners of the clock tree stage, with each stretch held 10% under it
for the spread of its loads. Up to release 1.4 the pin drove the centre
buffer, both gate feeds and the memory branch directly, and the tree
builder's wire repair split that net half way with a ``BUFx12f`` of its
own (``wire5604`` in runs R10 and R14, ``wire6003`` in run R21). Runs R11
to R13 placed a designed root once before and lost a ``reg_clk`` leaf to
the clock pin slew limit when the routing moved. The leaf driver moves of
the clock tree stage (below) now keep such leaves short. The flip-flops run from x = 12 to 319 um, because
capture control also sits in the channels between the pillars, so the
centre buffer stands at about 166 um and not at the centre of the
placement table. Each tap drives the flip-flops of its zone through
a local tree from the tree builder, in clusters of at most 24 flip-flops
within 45 um, which keeps the clock pin slew under 60 ps at TT. The 22
register clock gates (8 on the history line, 4 on the pruning table, 6 on
the capture words and 4 on the coefficient staging) have local trees of
their own. They hang on two buffers beside the centre buffer, one for the
gates nearer each feed of the taps, and the pin drives both like the
centre buffer. Hung on the feeds themselves, the 16 gates of the west half
loaded its arm so that its tap came 43 ps late on placement parasitics,
and the tree was balanced to that tap (run D4). Each history line gate
clocks the 160 flip-flops of eight entries of one kind, squares or
conjugates, which are placed apart. The five SRAM gates belong to the
SRAM branch.

The trunk nets are routed on M6 and M7 with 0.16 um wires at 0.072 um
spacing, and the global router keeps every inner clock net on those two
layers. ASAP7's width tables allow only set widths on M4 to M7 (0.032,
0.16 and 0.288 um and up on M6 and M7), and a wire wider than the minimum
needs 0.072 um to its neighbours. A double width of 0.064 um is therefore
no legal width, and applied on every layer it left Rect Only and spacing
markers at the buffer pins. The rule names M6 and M7 alone, and the
``core_clk`` pin is 0.16 um wide on M6 like the wire that leaves it,
because a minimum-width pin joined by the wide wire is no rectangle.
Each trunk wire takes 5 of the M6 tracks. The M6 straps of the grid
(two 0.288 um straps every 5.4 um) leave about 1,150 of the 1,330 M6
tracks free over the core height, and the macro grids add no M6, so
the trunk and the signals that cross the pillars on M6 fit.

Once the local trees are built, ``flow/cts_finish.tcl`` first moves each
leaf driver whose farthest flip-flop lies 30 um or more away to the middle
of its flip-flops and legalizes it. The router puts leaf nets on the
signal layers, and a long leaf taken round on M2 and M3 breaks the 60 ps
clock pin slew limit at TT (84 ps on a ``reg_clk`` leaf of 82 um in
development run T21). Release run R21 moved 12 drivers, four of them on
``reg_clk``. The stage then balances the trees at SS with placement
parasitics. The root of each tap's local tree is
delayed and sized towards the latest tap's mean arrival, and each clock
gate's branch towards the mean arrival of the free flip-flops. A leaf more
than 8 ps early then gets a delay buffer ahead of its driver, sized to the
nearest step, and a leaf more than 5 ps late a stronger driver. The
placement estimate takes every clock wire at the M5 rate and overstates
the east half's local trees, whose inner nets the router puts on M6 and
M7, so that once routed that half arrives about 13 ps before the west.

The routed repair stage therefore balances both clocks again on the
extracted parasitics, at SS and FF without derates. It swaps clock cells
between SLVT, LVT and RVT one step at a time, slower above the earliest
flip-flops and faster above the latest, and keeps each swap that lowers
the skew, until the skew is under 25 ps or no swap helps. ASAP7's three
flavours of a cell share one layout, so the swaps move no wire. The goals
are under 300 ps of insertion delay and 30 ps of skew over every
``core_clk`` flip-flop at SS and FF, measured by
``scripts/check_clock.tcl`` on the routed block without derates. In run
R14 the balance takes the trunk's east quarter buffer from SLVT to LVT,
which answers the step between the halves, speeds the latest coefficient
stage gate from RVT to LVT, and slows twelve leaf and branch buffers and
one delay buffer to LVT. ``core_clk`` then has 291.9 ps of insertion delay
and 23.9 ps of skew at SS (24.8 ps at FF), and ``reg_clk`` 275.1 ps and
14.1 ps (13.3 ps), which needed no swap.

The five SRAM clock pins hang on a branch of their own, which leaves the
root buffer's net at the centre buffer and ends in each SRAM's clock gate
4 um west of its pin and a buffer 2 um west of the pin. The wire repair splits it at the centre into a west arm for the
ring and coefficient macros and an east arm for the capture macros. Each pin is delayed to 70 ps ahead of
the flip-flops' median arrival at SS on placement parasitics. Routed, the
lead is 58 to 77 ps at SS and 39 to 49 ps at FF in run R14. Every fakeram input needs 50 ps of
hold, and with the pins clocked together with the flip-flops each input
took about five hold buffers. With the lead the block needs about 1,600
hold buffers instead of 4,000, and the inputs that still need some are
those driven from flip-flops early in the spread. The macros' inputs come
from registers with several hundred picoseconds of setup margin, so the
earlier edge costs nothing. These figures rest on the fakeram models'
single typical corner and are estimates. The skew
goal therefore counts flip-flops alone, and the clock check reports the
SRAM arrivals and their lead beside it.

``reg_clk`` has a small local tree in the control zone, delayed at its
root to 15 ps ahead of the mean arrival of ``core_clk`` on placement
parasitics. The estimate takes the trunk's wide wires at the M5 rate, so
``core_clk`` comes out about 20 ps earlier than ``reg_clk`` once routed,
and in run R14 ``reg_clk``'s median was 12 ps ahead of ``core_clk``'s. The shift mode times both clocks
in phase, and without the delay the ``reg_clk`` to ``core_clk`` paths
missed hold by about 160 ps.

Verification
------------

The testbench compares every residual with the bit-exact model in
lock-step, and its sustained workload measures the throughput. A gate
held open, a chip enable held high or a gate clocked on the wrong edge
changes no output at the pins, so the clock edge bench
(``tests/txlc_clock_edges_tb.sv``) records every rising edge of each
memory's clock pin and each gate's output, with the memories' chip
enables, write enables and addresses, through probes bound to the clock
gate and SRAM cell types. It checks them in every cycle against this
specification: the table *Clock gates*, the ring's read and write after
each take, the eight phase reads of each sweep, the capture's word stores
and writes, register accesses and core resets. Where this specification
gives a bound and no exact cycle, the bench holds the design to the
bound and to one offset within each run (run record *Clock edge bench:
gated clocks and chip enables in every cycle*). With it,
every mutant of the five draws that holds a gate or chip enable open or
inverts a gate's clock is caught. One mutant of the clip subtraction
(bit 10 of a 17-bit difference) changes no output and stays undecided by
the proof.
