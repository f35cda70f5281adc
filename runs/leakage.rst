Runs E14 to E16: leakage recovery on the routed block
=====================================================

Synthesis and the flow's timing repairs choose SLVT cells wherever they
need the speed, and release 1.1 has 11,022 SLVT and 8,157 LVT logic
cells, many of them on paths that keep hundreds of picoseconds of setup
slack once routed. ASAP7's SLVT, LVT and
RVT flavours of a cell share one layout, so a cell can move to a slower,
less leaky flavour on the routed block without moving a wire.

``flow/leakage.tcl`` is a stage of its own between the routed repair and
the final stage. It reads the repair's ``5_4_repaired.odb``, extracts it
in a session of its own as the repair does, and times both modes with
setup at SS and hold at FF. It then swaps logic cells one flavour slower
(SLVT to LVT, LVT to RVT) with ``replace_cell`` and nothing else: no
placement, no global or detailed route. It writes ``5_route.odb``, which
the final stage reads, and the flow compares every wire of it with the
repair's database.

Which cells swap
----------------

Every cell on a clock network keeps its flavour, because the clock
balance of the routed repair owns it. The stage finds them by tracing
each clock from its port through buffers, inverters and clock gates. A
flip-flop's clock pin ends the trace, and any other cell on a clock net
is a clock cell, the lockup latch included. On release 1.1 that gives
416 clock cells on 360 nets, which are exactly the nets typed CLOCK, and
the stage stops if a net typed CLOCK is left out of the trace. Macros,
taps and fill are left out too, which leaves 54,304 logic cells,
flip-flops among them.

A cell swaps only to a flavour whose LEF macro has the same size, the
same pins with the same shapes, and the same obstructions. The threshold
implant layers (SLVTN, LVTN, RVTN and their P twins) are left out of
that comparison, because they are what the flavours differ in. All 212
cell types agree in all three flavours, while the same comparison finds
INVx1 and INVx2, or NAND2x1 and NAND2x1p5, different. The first run (E14) compared the implant
layers too, found every pair different and swapped nothing:

.. code-block:: text

   No swap for NAND3x1_ASAP7_75t_L: its slower flavor is missing or differs in layout.
   Round 1, guard 320.0 ps: 0 swaps tried, 0 undone, 2 min

Floors and batches
------------------

The swaps may take the worst setup slack at SS down to 20 ps
(``LEAKAGE_SETUP_MARGIN``) and the worst hold slack at FF down to the
repair's hold margin of 5 ps (``ECO_HOLD_MARGIN``), in both modes. An
endpoint below its floor before the stage may not get worse. Slack is
taken over both corners, so setup at FF and hold at SS count too.

The stage works in rounds. Each round takes every cell whose worst setup
slack in the functional mode lies a guard above the floor, swaps it one
flavour slower, and times the functional mode and then the shift mode.
On each path that now lies below a floor, half of the round's swaps on
it go back, those with the least slack first, and the mode is timed
again until no path is below. A cell whose swap went back never swaps
again. The guard starts at 320 ps and halves each round, and the stage
stops at the first round under 2 ps that keeps no swap. At the end it
checks the worst slacks of both modes against the floors, and only then
names its database ``5_route.odb``.

Runs
----

E15 ran the stage on a copy of release 1.1's routed database
(``5_route.odb`` of run R15, copied as ``5_4_repaired.odb``, with
``5_1_grt.sdc``), from the working tree at cf3739b with OpenROAD 26Q2 on
6 threads. It ran twice, before and after the final slack check was
added, and both runs wrote the same database byte for byte:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$WORK NUM_CORES=6 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" CORNERS="slow fast" \
     LEAKAGE_SETUP_MARGIN=20 run RUN_SCRIPT=$PWD/flow/leakage.tcl RUN_LOG_NAME_STEM=5_6_leakage

.. code-block:: text

   Round 1, guard 320.0 ps: 2608 swaps tried, 0 undone, 3 min
   Round 2, guard 160.0 ps: 8712 swaps tried, 26 undone, 4 min
   Round 3, guard 80.0 ps: 9462 swaps tried, 1587 undone, 5 min
   Round 4, guard 40.0 ps: 3148 swaps tried, 947 undone, 7 min
   Round 5, guard 20.0 ps: 1647 swaps tried, 922 undone, 8 min
   Round 6, guard 10.0 ps: 803 swaps tried, 623 undone, 10 min
   Round 7, guard 5.0 ps: 574 swaps tried, 530 undone, 11 min
   Round 8, guard 2.5 ps: 350 swaps tried, 349 undone, 12 min
   Round 9, guard 1.2 ps: 293 swaps tried, 293 undone, 13 min
   Swapped 16760 cells, now 13158 R, 3602 L.
   Leakage recovery took 14.9 min
   compare_wires: 55530 nets, 55530 unchanged, 0 expected changes, 0 unexpected changes
   compare_wires: 360 of 360 clock nets unchanged, 0 of the unchanged nets coded anew
   compare_wires: PASS

.. list-table:: Run E15 on release 1.1's routed block
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Leakage at TT, whole block
     - 782.1 uW
     - 681.5 uW
   * - Leakage at TT, standard cells
     - 137.6 uW
     - 37.0 uW (-73%)
   * - Leakage at SS, whole block
     - 1,562.2 uW
     - 927.1 uW
   * - Leakage at SS, standard cells
     - 917.7 uW
     - 282.6 uW (-69%)
   * - SLVT, LVT, RVT cells
     - 11,022, 8,157, 35,541
     - 1,860, 4,161, 48,699
   * - SLVT share of 54,720 cells
     - 20.1%
     - 3.4%
   * - Setup at SS, func and shift
     - +32.8 ps, +4,721.6 ps
     - +20.0 ps, +4,700.0 ps
   * - Hold, func and shift
     - +9.0 ps, +9.0 ps
     - +11.9 ps, +11.9 ps
   * - core_clk skew over flip-flops, SS and FF
     - 23.9 ps, 24.8 ps
     - 23.9 ps, 24.7 ps
   * - Wires changed
     -
     - none (55,530 of 55,530 nets)
   * - Stage time on 6 threads
     -
     - 14.9 min, 15.3 min with loading (E16: 12.0 and 12.4)

Leakage is the power report's leakage with no activity set, at SS in
the stage's session and at TT in a session of its own with the typical
libraries. The five fakeram macros leak 644.5 uW in both, from their
single typical view, so every whole-block figure is an estimate, and the
standard-cell rows are the whole block less the macros. The skew is
measured as the clock balance measures it, without derates. A fresh
session that read ``5_route.odb`` with the stage's parasitics timed it
again to the same slacks.

E16 ran the stage on the database of the forced routed repair E13
(``routed_hold.rst``), as the flow would run it after a repair, with the
hold floor at the flow's 5 ps. It made nearly the same swaps and left
every wire as the repair routed it:

.. code-block:: text

   Before: func setup 32.8 ps, func hold 12.2 ps, shift setup 4721.6 ps, shift hold 12.2 ps
   Swapped 16756 cells, now 13189 R, 3567 L.
   After: leakage 681.5 uW at TT, 927.1 uW at SS (macros 644.5 uW)
   After: 54725 cells, SLVT 1864, LVT 4126, RVT 48735, SLVT share 3.4%
   After: func setup 20.0 ps, func hold 12.9 ps, shift setup 4700.0 ps, shift hold 12.9 ps
   Leakage recovery took 12.0 min
   compare_wires: 55535 nets, 55535 unchanged, 0 expected changes, 0 unexpected changes

What it buys
------------

The swaps remove 73% of the standard cells' leakage at TT and 69% at
SS, and the SLVT share falls well under the 35% target. In the block's power they
count for little: at TT the whole block leaks 0.78 mW against 49.2 mW on
the workload (run R15), and the saving is 0.10 mW. They also spend most
of the setup margin at SS, which falls from 32.8 to the floor of 20 ps
in the functional mode, so later ECOs and repairs have 20 ps to work
with. Hold improves by 2.9 ps, because the slower cells delay the data.

Not checked
-----------

- Power on the workload, sign-off and the clock check of a final stage
  built from E15's or E16's database. The stage's own timing, and the
  fresh session that repeated it on E15's database, are the only timing
  of them.
- The final slack check of the stage has not been seen to fail, because
  the undo step leaves no path below a floor. The undo step itself
  undid 5,277 swaps in E15.
- Which swaps pay most. The rounds swap by slack alone, not by each
  cell's leakage.
