Runs D1 to D4: the gated block from its RTL
===========================================

Release 1.3 is laid out again from its RTL on release 1.2's outline, pins
and pin order, with the clock gates of the specification's section Clock
gating. D1 to D4 are the development runs, each ``make final`` on
8 threads from the working tree or a commit, into a build folder of its
own. They decided where the SRAM gates stand in the SRAM clock branch,
that the coefficient memory is gated too, and how the history line is
grouped. Timing figures rest on the fakeram macros' typical views and are
estimates.

D1: the SRAM gate at the macro pin
----------------------------------

D1 put each SRAM gate where the SRAM branch's buffer had been, 2 um west
of the macro's clock pin, and moved the buffer 2 um further west, so the
``ICGx1`` drove the 25 fF clock pin itself. The clock tree stage
reported the capture memories' clocks 133 to 145 ps behind their target
lead, and the ring memory's gate was balanced like a register gate, with
the macro counted as its register:

.. code-block:: text

   [INFO FLW-0944] Clock gate u_capture.u_car1_ram_gate.u_icg: 1 registers at 424.7 ps, 0 delay buffers, root none, now 424.7 ps against 372.4 ps.
   [INFO FLW-0944] Clock gate u_ring.u_ram_gate.u_icg: 1 registers at 346.3 ps, 1 delay buffers, root none, now 369.5 ps against 372.4 ps.
   [INFO FLW-0954] SRAM u_capture.u_cap_car1_ram.u_sram: clock at 424.7 ps, 0 delay buffers, now 424.7 ps against 291.5 ps.

Timed on the tree's database, the gate took 187 ps from ``CLK`` to
``GCLK`` at SS with a slew of 380.7 ps at the pin. The SRAM delay loop
only adds delay, so the lead could not come back. D1 was stopped in
global route. Since D2 each SRAM gate stands 4 um west of the pin and
drives the branch buffer alone, the buffer drives the pin, and the balance
of the register gates leaves the SRAM gates out (``flow/clock_trunk.tcl``,
``flow/cts_finish.tcl``). The design review's DR31 found the same fault
on paper. D2's tree put every SRAM pin within 11 ps of its target:

.. code-block:: text

   [INFO FLW-0954] SRAM u_capture.u_cap_car1_ram.u_sram: clock at 281.8 ps, 0 delay buffers, now 280.4 ps against 291.4 ps.
   [INFO FLW-0954] SRAM u_ring.u_ring_ram.u_sram: clock at 201.1 ps, 3 delay buffers, now 283.9 ps against 291.4 ps.

D2: the coefficient memory's idle cycles
----------------------------------------

The power breakdown of release 1.2 (``power.rst``) showed the coefficient
memory's chip enable low in 18.3% of the workload's cycles, 0.5 mW of
clock pin power, so the plan's condition for gating it was met. D2 was
stopped in global route, and the memory got its gate, enabled by the
phase read or a pending register access.

D3: history gates across both halves
------------------------------------

D3 gated the history line in eight groups of four entries, each group
holding squares and conjugates. The squares and the conjugates are placed
about 100 um apart, so each gate's local tree spanned both. On the routed
parasitics one gate's flip-flops spread over 32 ps at SS, and
``core_clk`` skew was 52.1 ps before the routed balance, the latest
flip-flops being conjugate entries under ``g_line[3]``:

.. code-block:: text

   Clock balance of core_clk before: slow 52.1 ps, fast 43.7 ps
   GROUP u_history.g_line\[3\].u_line_gate.u_icg    n  160 min  286.1 max  317.9
   Clock balance of core_clk: clkbuf_4_1__f_u_history.g_line\[3\].line_clock BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L: slow 31.4 ps, fast 31.3 ps

The balance had reached 31.4 ps after 20 swaps when D3 was stopped. The
history is now gated in groups of eight entries of one kind, four gates
for the squares and four for the conjugates (commit 52d2146).

D4: commit 52d2146 and the new routed stages
--------------------------------------------

D4 ran commit 52d2146 to detailed route, then commit 5fcb3fe's routed
repair, leakage recovery and final stages on that database (the stages
before them were up to date, their inputs unchanged). The history gates
now spread over 5 to 8 ps each, and skew before the routed balance was
38.2 ps at SS. The balance took it to 24.9 ps with 23 swaps:

.. code-block:: text

   Clock balance of core_clk before: slow 38.2 ps, fast 23.8 ps
   Clock balance of core_clk after: slow 24.9 ps, fast 22.9 ps, 23 swaps
   Clock balance of reg_clk after: slow 12.5 ps, fast 12.1 ps, 0 swaps

Shift hold at FF was 3.4 ps, under the routed repair's 5 ps margin, so
the repair ran. It changed one cell and rerouted its two nets with every
other wire held:

.. code-block:: text

   Routed: func setup 28.8 ps, func hold 9.7 ps, shift setup 4695.9 ps, shift hold 3.4 ps
   Repair changed 1 cells.
   Rerouting 2 nets of 1 changed cells.
   Held 53958 wires as FIXED, 53958 nets now coded FIXED (0 before).
   Detailed route left 0 markers.
   Set 53958 held wires back to ROUTED, 0 nets still coded FIXED.
   Repaired: func setup 28.8 ps, func hold 9.7 ps, shift setup 4695.9 ps, shift hold 7.9 ps
   compare_wires: 54128 nets, 54126 unchanged, 2 expected changes, 0 unexpected changes
   compare_wires: 535 of 535 clock nets unchanged, 0 of the unchanged nets coded anew

The leakage stage then took setup to its 20 ps floor and the SLVT share
from 18.2% to 4.4%, and the final stage wrote the GDS. Sign-off on D4's
final database (``signoff run signoff/txlc.toml -j 4``) and the clock
check found two faults:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 225 s
           fail slew/func/SS: 11 pins over; worst _80421_/A2 0.3389 ns (at most 0.32), _77279_/A 0.3388 ns (at most 0.32)
   FAIL core_clk slow insertion  313.5 ps (limit 300), skew  24.9 ps over 4749 flip-flops (limit 30), median 302.9
   FAIL reg_clk  slow insertion  324.7 ps (limit 300), skew  12.5 ps over 81 flip-flops (limit 30), median 318.6

The slew misses came from the leakage stage: its database before the
swaps had no pin over a limit, and slower flavors drive slower edges. The
stage now reads the slew and capacitance violators after each round and
undoes the round's swaps on their nets, and it fails if a pin is over a
limit at the end that was not before. Rerun on D4's repaired database it
undid four more swaps in its second round.

The insertion miss came from the clock tree stage. The trunk's west feed
carried its two taps and 16 clock gates, and on placement parasitics tap 1
came at 369.2 ps against 326.6 ps in R15, so every other branch was
delayed to 369 ps. Routed, the feed is fast again and the whole tree sat
about 20 ps later than R15's, with the median at 302.9 ps against
281.7 ps. Three trials of the clock tree stage on D4's placement (C1 to
C3) settled the fix:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates hung on
     - Latest tap (ps)
     - Gate branches before delay (ps)
     - Capture SRAM pins against target (ps)
   * - D4
     - the two feeds
     - 369.2
     - 301 to 345
     - 282 to 290 against 286
   * - C1
     - a buffer on each feed
     - 316.2
     - 335 to 387
     - 282 to 290 against 248
   * - C2
     - a buffer per half beside the centre buffer, fed from the pin
     - 323.9
     - 240 to 302
     - 290 to 298 against 251
   * - C3
     - as C2, and SLVT SRAM gates
     - 323.9
     - 240 to 302
     - 270 to 277 against 251

C2's gate branches all came early, and the clock tree stage delayed each
to the mean of the free flip-flops (median 320.8 ps, against D4's
356.5 ps and R15's 321.8 ps). The SRAM gates of C2 are RVT ``ICGx1``
cells, and the capture memories at the end of the SRAM branch came 40 to
47 ps after their target lead of 70 ps, so C3 gives the SRAM gates the
SLVT flavor, which leaves them 20 to 26 ps after it on placement
parasitics. The release run uses C3's scripts.
