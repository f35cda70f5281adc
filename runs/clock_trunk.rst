Runs T1 to T5: the designed clock trunk
=======================================

Run R3's tree was the tree builder's own, with clusters of 24 flip-flops
within 45 um. On the routed block its ``core_clk`` flip-flops spread over
46.9 ps at SS against the goal of 30 ps (``scripts/check_clock.tcl`` as
it now counts, flip-flops alone), with 264.5 ps of insertion delay. Its
trunk rule was cleared before detailed routing, and hold repair put about
five buffers on every fakeram input. T1 to T5 rebuilt the clock tree stage
of R3's placed database (rebuilt from commit 1c2e13d, identical to R3) with
the designed trunk. Figures are the flow's own, at SS without derates and
with placement parasitics (clock wires estimated on M5), unless a line
says otherwise.

R3's arrival map
----------------

``scripts/clock_map.tcl`` lists the mean arrival of every leaf and of the
flip-flops in 20 um bins along the block. On R3's clock tree stage:

.. code-block:: text

   core_clk flip-flops: 4748, arrival 255.4 to 310.1 ps (spread 54.7), 1st 256.9, 5th 259.6,
     median 275.1, 95th 285.1, 99th 291.5
     x  40 to  60 um:   427 flip-flops, mean  282.6
     x 180 to 200 um:   409 flip-flops, mean  260.8
     x 240 to 260 um:    35 flip-flops, mean  285.2
   Earliest clock gate leaves 185.7 and 187.0 ps (clkbuf_1_1__f_core_clk, clkbuf_1_0__f_core_clk)
   Latest leaf clkbuf_leaf_133_core_clk_regs: 24 flip-flops over 100.2 um, 293.2 to 310.1 ps

The map shows three causes. The flip-flops drift by 20 ps from the west
end to the east lanes, because the builder's tree is not symmetric about
the sink span. The clock gates sit on a short branch of their own, 90 ps
ahead of the flip-flops, and rely on the delay buffers of
``cts_finish.tcl``. A few leaves in the capture zone gather flip-flops
over up to 100 um and come 25 to 35 ps late. The capture SRAM clock pins
hung from the nearest leaf's parent at 300 to 306 ps, behind most
flip-flops, and every fakeram input took hold buffers.

Changes
-------

- ``flow/clock_trunk.tcl`` builds a binary trunk of ``BUFx12`` along the
  middle row: the pin drives a buffer at the centre of the flip-flops'
  span, which drives two at a quarter of the span either side, which drive
  four taps at the centres of four zones of equal length. The flip-flops
  of each zone move to its tap, the clock gates to the level above, and
  the tree builder builds a local tree below each tap and gate
  (``-clk_nets``).
- ``flow/cts_finish.tcl`` balances the taps towards the latest tap and the
  gates towards the free flip-flops, first with ``BUFx4`` delay buffers
  that are kept only when they bring the mean nearer, then by sizing the
  local tree's root. Early leaves get a sized delay buffer, late leaves a
  stronger driver.
- The SRAM clock pins hang on a branch of their own from the pin, each
  delayed to 70 ps ahead of the flip-flops' median at SS.
- The trunk rule is 0.16 um wide at 0.072 um spacing on M6 and M7 only
  (see below), and the block's clock layer range keeps every inner clock
  net on M6 and M7. The rule is no longer cleared before detailed routing.

Why the trunk rule left markers
-------------------------------

R2 and R3 gave the trunk nets a rule of twice the width and twice the
spacing on M2 to M7. ASAP7's technology file allows only listed widths on
these layers (``LEF58_WIDTHTABLE``: 0.024, 0.12, 0.216 um and up on M4 and
M5; 0.032, 0.16, 0.288 um and up on M6 and M7), marks M4 and M5
``RECTONLY``, and asks 0.072 um beside any wire wider than the minimum. A
width of 0.048 um on M4 is in no table, so every wide segment that the
router drew down to a buffer pin broke a rule it could not repair. The new
rule uses the first legal wide width of M6 and M7 and the wide-metal
spacing, and names no lower layer, so the pin stacks below M6 are drawn
at the default width.

Trials
------

.. list-table:: Clock tree stage of R3's placement, SS, placement parasitics
   :header-rows: 1

   * - Run
     - Change
     - Flip-flop spread (ps)
     - 1st to 99th (ps)
     - Median (ps)
     - SRAM pins (ps)
     - Hold buffers
     - Cells
     - Setup (ps)
   * - R3 tree
     - tree builder's own
     - 54.7
     - 256.9 to 291.5
     - 275.1
     - 271.9 to 305.8
     - 4,018 + 17
     - 56,666
     - +37.7
   * - T1
     - trunk with a root buffer at the pin, taps delayed by whole
       ``BUFx4`` steps
     - 37 (stopped)
     -
     -
     -
     -
     -
     -
   * - T2
     - steps kept only when they bring the mean nearer
     - 44.3
     - 295.6 to 335.4
     - 316.3
     - 227.7 to 245.2
     - 1,582 + 51 + 8
     - 54,381
     - +46.5
   * - T4
     - tap delays below the tap buffer, roots and leaves sized
     - 27.1
     - 298.4 to 321.5
     - 311.2
     - 234.2 to 249.6
     - 1,740 + 16 + 1
     - 54,472
     - +71.7
   * - T5
     - T4 without the root buffer at the pin
     - see R5
     -
     -
     -
     - 1,724 + 16 + 1
     -
     - +71.7
   * - T7
     - R5's placement, ``reg_clk`` balanced 15 ps ahead of ``core_clk``
     - as R5
     -
     - 316.2 (mean)
     -
     -
     -
     -

In T1 and T2 a delay buffer at a tap's input changed the load of the
level above and moved the other tap on the same branch by up to 23 ps,
so the taps ended 17 ps apart. T4 delays below the tap buffer, which
keeps the trunk's loads as built, and sizes the root of each local tree
to the nearest step: the four taps then lay within 5.5 ps and the ten
gate branches within 4 ps of their targets. T2 went on to global route
with no overflow (12.60% of M1 to M7), +12.7 ps of setup and +14.7 ps of
hold, and the trunk nets' guides ran on M6 and M7. The hold buffers fell
from 4,035 to about 1,760, because the fakeram inputs no longer need
them, and the block from 56,666 to 54,472 cells at this stage.

The trunk costs insertion delay. On placement parasitics the latest
flip-flop of T4 is 322 ps against R3's 310 ps, with the trunk's 150 um
run from the pin to the centre estimated at the M5 rate of 19 ohm/um. The
routed trunk is 0.16 um wide on M6, about a fifth of that resistance.

Run R5
------

R5 ran ``make final`` from a clean checkout of commit 85fac2e, with the
trunk of T5 and the new stitcher, and then a whole sign-off run. Routed,
``scripts/check_clock.tcl`` gave:

.. code-block:: text

   ok   core_clk slow insertion  289.9 ps (limit 300), skew  28.3 ps over 4748 flip-flops (limit 30), median 276.6
          SRAM u_capture.u_cap_car1_ram.u_sram/clk  205.4 ps,  71.2 ps ahead of the flip-flops' median
          SRAM u_ring.u_ring_ram.u_sram/clk         226.8 ps,  49.8 ps ahead of the flip-flops' median
   ok   core_clk fast insertion  191.1 ps (limit 300), skew  23.4 ps over 4748 flip-flops (limit 30), median 181.0
   FAIL reg_clk  slow insertion  300.2 ps (limit 300), skew  18.7 ps over 81 flip-flops (limit 30), median 290.3
   ok   reg_clk  fast insertion  195.4 ps (limit 300), skew  17.7 ps over 81 flip-flops (limit 30), median 186.3

.. list-table:: R3 against R5, routed
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - ``core_clk`` skew over flip-flops, SS / FF (ps)
     - 46.9 / 43.2
     - 28.3 / 23.4
   * - ``core_clk`` insertion, SS (ps)
     - 264.5
     - 289.9
   * - SRAM clock lead on the flip-flops' median, SS / FF (ps)
     - -21 to -1 / -22 to 0
     - 50 to 71 / 34 to 46
   * - Hold buffers at the clock tree stage
     - 4,035
     - 1,625
   * - Cells after routing
     - 56,764
     - 54,689
   * - Setup at SS / hold at FF, sign-off (ps)
     - +23.5 / +8.3
     - +32.3 / +8.2
   * - Detailed routing
     - 35 min, no marker
     - 22 min, 3 markers

The sign-off run passed every check but ``record``, whose figures were
still those of R3 (cell area 6,969.6 against 7,115.8 um2). It read the
three router markers as none, but the router's report keeps them:

.. code-block:: text

   violation type: Rect Only
       srcs: net:core_clk
       bbox = (0.0640, 44.6400) - (0.0960, 44.7040) on Layer M6

They sit where the 0.16 um trunk wire joins the ``core_clk`` pin, which
was 0.032 um wide on M6: the union of the two is no rectangle. The pin is
now as wide as the wire. ``reg_clk`` was balanced on placement parasitics
to ``core_clk``'s mean, but the estimate takes the trunk's wide M6 wires
at the M5 rate, so routing took 50 ps off ``core_clk`` and only 29 ps off
``reg_clk``, which ended 14 ps behind and 0.2 ps over the insertion goal.
``reg_clk`` is now balanced 15 ps ahead of ``core_clk``'s mean on
placement parasitics (T7: 292.0 ps against 316.2 ps).

Run R6
------

R6 ran ``make final`` from a clean checkout of commit ce2787b, with the
``core_clk`` pin widened and ``reg_clk`` balanced 15 ps ahead, and then
``make signoff`` with ``--record``. Detailed routing ended with no marker,
and the sign-off run gave SIGNOFF PASS with 27 checks passed. Its clock
tree stage was identical to R5's (the same tap, gate and leaf lines), but
the routed clock differed:

.. code-block:: text

   FAIL core_clk slow insertion  292.9 ps (limit 300), skew  32.3 ps over 4748 flip-flops (limit 30), median 278.6
   FAIL core_clk fast insertion  197.9 ps (limit 300), skew  31.1 ps over 4748 flip-flops (limit 30), median 183.0
   ok   reg_clk  slow insertion  275.1 ps (limit 300), skew  14.1 ps over 81 flip-flops (limit 30), median 269.6

The arrival map of the routed block shows a step between the halves of
the trunk:

.. code-block:: text

   x  40 to  60 um:   427 flip-flops, mean  280.9
   x 120 to 140 um:   635 flip-flops, mean  281.5
   x 180 to 200 um:   409 flip-flops, mean  267.0
   x 280 to 300 um:   111 flip-flops, mean  264.7

Arrivals along the trunk, placement parasitics at the clock tree stage
against the routed block (SS, no derates):

.. list-table::
   :header-rows: 1

   * - Pin
     - Tree stage (ps)
     - Routed (ps)
     - Change (ps)
   * - ``clock_trunk_1_0/Y``, ``clock_trunk_1_1/Y``
     - 159.2, 159.8
     - 135.3, 135.7
     - -23.9, -24.1
   * - local roots of taps 0 and 1
     - 232.8, 223.7
     - 205.6, 196.1
     - -27.2, -27.6
   * - local roots of taps 2 and 3
     - 222.5, 268.5
     - 190.2, 233.0
     - -32.3, -35.5

The trunk itself stays symmetric. Below the taps the placement estimate,
which takes every clock wire at the M5 rate, overstates the east trees
more: their zones hold fewer flip-flops over more area (tap 3 has 73
flip-flops across the capture strip and channels), so a larger part of
their delay is the inner nets that the router puts on M6 and M7. R5 and
R6 differ only in routing noise around this step, 28.3 ps against
32.3 ps.

Rebalancing on global-route parasitics (R7 to R9, T8 to T12)
-------------------------------------------------------------

Three ways of balancing towards the router's layers were tried.

- R7 (698526a) and R8 (1003c82) balanced taps, gates and leaves again in
  the global-route stage, inside an incremental global route. Both stopped
  there at the first delay buffer:

  .. code-block:: text

     [INFO FLW-0952] Clock tap clock_trunk_tap_0_out: 1332 flip-flops at 310.6 ps, 0 delay buffers, ...
     [ERROR EST-0104] inconsistent parasitics state

- T10 limited that step to sizing the local roots and the leaf drivers,
  which ran, but sizing could not delay tap 3 (17 ps early) or the
  capture gates (about 20 ps early), and the flip-flops still spread from
  281.2 to 315.4 ps on global-route parasitics.
- T11, T12 and R9 (7af9b5c) ran a global route of the block inside the
  clock tree stage, measured every set of clock pins on it, and balanced
  on placement parasitics less each set's offset. Sizing ran, but the
  first buffer inserted after the global route (the SRAM lead or the
  ``reg_clk`` root) stopped the stage with the same EST-0104, also with
  placement parasitics selected again. A small session that inserted and
  removed a buffer after a global route did not show it, so the trigger in
  the flow was not found in the time left.

The release flow (ce1e413) therefore keeps R6's balancing on placement
parasitics, and ``clock_skew`` stays open with R6's 32.3 ps. Measuring the
offsets in a session of its own and balancing in a fresh one, which never
holds a global route, is the next step.

Repair buffers on the trunk
---------------------------

In R6 and R10 the worst setup path's clock began with ``wire5604``
(``BUFx12f``), which the specification's tree did not name. The tree
builder's wire repair (``-repair_clock_nets`` in ``CTS_ARGS``) adds it in
the clock tree stage, half way along the 166 um net from the ``core_clk``
pin to the centre buffer, and splits the SRAM branch with two more
(``max_length5606`` beside the centre driving the ring and coefficient
feeds, ``wire5605`` at x = 221 um driving the capture feeds).

R11 to R13 built these buffers in ``flow/clock_trunk.tcl`` instead: a root
buffer half way from the pin to the centre, and a west and an east arm on
the SRAM branch half way between the centre and the mean of their pins,
all ``BUFx12f`` with the trunk rule. The clock tree stage then added no
repair buffer and matched R10's flip-flop arrivals within 0.5 ps, but the
routing moved. The router took ``reg_clk``'s leaf
``clknet_3_6__leaf_reg_clk`` onto M2 to M4 over 93 um, where R10 had it on
M5 and M6 over 53 um (M2 15.4, M3 55.1, M4 22.8 um against M2 13.9, M3 4.1,
M5 14.6, M6 19.7 um). Its eight flip-flops of ``u_reg_port`` reached
83.3 ps of clock pin slew at TT against the limit of 60 ps (R10: 43.3 ps),
and one data net (``place4991/A``) ended at 320.2 ps against the 320 ps
transition limit. Sign-off of R13 failed on both (``clocks``,
``electrical``).

T20 tried to mend the leaf at global route, in ``POST_GLOBAL_ROUTE_TCL``,
by sizing its driver up whenever a clock pin read over 60 ps at SS on
global-route parasitics and routing the changed nets again. The wire sets
that slew: the leaf read 93.2 ps with ``BUFx12``, 92.2 with ``BUFx12f``,
90.6 with ``BUFx16f`` and 90.5 ps with ``BUFx24``. The stage then stopped
on the same ``EST-0104`` (inconsistent parasitics state) as R7 to R9,
after the incremental global routes of the hook. The release flow
therefore keeps release 1.0's trunk script, and the wire repair's three
buffers are part of the trunk as built. The specification now names them.

Routed balance by threshold swaps (T16, R11, R14)
-------------------------------------------------

R10's routed arrival map (``scripts/clock_map.tcl`` on ``6_final.odb``
with sign-off's SS parasitics) shows the step between the halves and a
few late branches in the west:

.. code-block:: text

   core_clk flip-flops: 4748, arrival 260.7 to 292.9 ps (spread 32.3), median 278.6
     x 120 to 140 um:   635 flip-flops, mean  281.5, min  263.2, max  292.9 ps
     x 180 to 200 um:   409 flip-flops, mean  267.0, min  262.0, max  270.2 ps
     x 200 to 220 um:   314 flip-flops, mean  264.6, min  260.7, max  270.1 ps
     x 280 to 300 um:   111 flip-flops, mean  264.7, min  261.1, max  267.0 ps
   Latest leaves: the four coefficient stage gates' leaves (287.2 to 292.2 ps, behind
     ICGx1_ASAP7_75t_R) and tap 1's leaves 29, 30 and 20 (287.9 to 289.8 ps)

The east half is early as a whole, so the cure lies at the level that
feeds it, and sizing a clock buffer on the routed block would move its
pins and need its nets routed again. ASAP7's SLVT, LVT and RVT cells
have the same outline and pins and differ only in their implant layers
(``BUFx12``'s three LEF macros differ in their names and the two
``*VTN``/``*VTP`` layers alone), so a threshold swap slows or speeds a
clock cell by a few picoseconds and leaves every wire in place. The
clock buffers are SLVT, so they can be slowed, and the clock gates are
RVT, so they can be sped up.

``flow/clock_balance.tcl`` runs in the routed repair stage on the
extracted parasitics at SS and FF, without derates as the clock check
measures. Each round it tries one step slower on every cell above the
three earliest leaves of each corner that does not also clock the latest
flip-flop, and one step faster on the cells above the latest flip-flop,
and keeps the swap that lowers the worse corner's skew most, or failing
that the spread below a window of the goal's width. It stops at the goal
of 25 ps, when no swap helps, or after 40 rounds, and writes each swap to
``5_4_clock_balance.rpt``.

T16 ran a first version on a copy of R10's routed database. It tried only
the leaf of the single earliest flip-flop and its parent, and stopped
after 7 swaps at 27.1 ps (SS) and 28.0 ps (FF), because the earliest
flip-flops sat under several leaves at once and no single swap moved the
end. The window term and the whole path above the early leaves came from
that. The final version on the same database:

.. code-block:: text

   Clock balance of core_clk before: slow 32.3 ps, fast 31.1 ps
   Clock balance of core_clk: clock_trunk_1_1 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L: slow 29.8 ps, fast 28.5 ps
   Clock balance of core_clk: u_coef.g_stage\[3\].u_stage_gate.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L: slow 28.2 ps, fast 28.5 ps
   ...
   Clock balance of core_clk after: slow 23.9 ps, fast 24.8 ps, 15 swaps
   Clock balance of reg_clk before: slow 14.1 ps, fast 13.3 ps

The first swap takes the east quarter buffer of the trunk, which feeds
taps 2 and 3 and the capture gates, from SLVT to LVT, and so answers the
step that the maps of R6 and R10 show. The second speeds the latest
coefficient stage gate. The others slow single leaves and branch buffers
of taps 1 and 2 and the capture gates.

R11 ran the same stage on the designed trunk of the previous section and
went from 37.7 / 35.8 ps to 24.5 / 26.0 ps with 9 swaps (``reg_clk``
27.7 / 26.7 to 23.4 / 24.6 ps with 2). No setup or hold check missed, so
nothing was routed again, and ``scripts/compare_wires.tcl`` found every
wire of the stage's output equal to the routed database's (55,539 nets,
361 clock nets).

R14, the release run of 1.1, repeated R10 up to the routed database and
then made the same 15 swaps as the final version on R10's database above.
``scripts/check_clock.tcl`` on its final database (``r14_clock.txt``):

.. code-block:: text

   ok   core_clk slow insertion  291.9 ps (limit 300), skew  23.9 ps over 4748 flip-flops (limit 30), median 281.2
   ok   core_clk fast insertion  197.8 ps (limit 300), skew  24.8 ps over 4748 flip-flops (limit 30), median 183.2
   ok   reg_clk  slow insertion  275.1 ps (limit 300), skew  14.1 ps over 81 flip-flops (limit 30), median 269.6
   ok   reg_clk  fast insertion  177.9 ps (limit 300), skew  13.3 ps over 81 flip-flops (limit 30), median 172.4
   clock: PASS (insertion under 300.0 ps and skew under 30.0 ps for both clocks at SS and FF)

The swaps cost no timing: sign-off's setup slack at SS rose from +26.2 to
+32.8 ps, because the east quarter now clocks the capture side of R10's
worst path (``u_ring.use_bypass`` into the history input) later, and hold
at FF stayed at +8.8 ps. The SLVT share fell from 20.2% to 20.1%. The
``clock_skew`` row has left ``signoff/pending``.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: core_clk on the routed block, SS and FF without derates
   :header-rows: 1

   * - Run
     - Flow
     - Skew SS / FF (ps)
     - Insertion SS (ps)
   * - R6, R10
     - balance on placement parasitics
     - 32.3 / 31.1
     - 292.9
   * - T16
     - first routed balance on R10's database, 7 swaps
     - 27.1 / 28.0
     - not taken
   * - R11
     - designed root and SRAM arms, routed balance, 9 swaps
     - 24.5 / 26.0
     - 292.8
   * - R14
     - release 1.0's trunk, routed balance, 15 swaps
     - 23.9 / 24.8
     - 291.9
