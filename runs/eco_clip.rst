Runs E8 to E11: the clip flag ECO
=================================

Release 1.2 adds ``STATUS.CLIP`` to release 1.1's routed block by an ECO.
``eco/clip_logic.sv`` computes the new sticky bit and the new D of read
data bit 4 from release 1.1's register outputs, and Yosys maps it to 117
LVT gates at the slow corner. ``eco/clip_eco.tcl`` then works on release
1.1's final database (``6_final.odb`` of the release run, copied as
``5_0_release.odb``):

1. It finds the 99 register outputs that the patch reads by their
   registers' names (every one is the QN net of a scan flip-flop, so the
   patch logic takes them inverted) and the D net of read data bit 4.
2. It adds the flip-flop ``u_regs.sticky[4]`` as a ``SDFHx1`` beside
   STATUS bit 3, on that bit's clock leaf
   (``clknet_leaf_53_clock_trunk_tap_1_out``) and scan enable, and
   stitches it into scan chain 3 between STATUS bit 3 and
   ``u_sequencer.coef_active_delay[0]``.
3. It adds the 117 gates and their 118 nets, places and legalizes the new
   cells with every other cell locked, and routes the 221 nets on the new
   cells' pins (the 118 new nets, the 100 tapped nets, the clock leaf, the
   scan enable and the scan link) with ``flow/eco_route.tcl``: an
   incremental global route, the other nets' guides put back, and a
   detailed route of the destroyed nets alone.

The routed repair stage of the flow (``flow/eco.tcl``) then extracts the
block, times both modes at SS and FF and would repair a miss. It runs with
the clock balance's goal at the clock check's 30 ps, so that it swaps no
clock cell of the frozen tree while skew meets the check. The final stage
of the flow writes the GDS. Each run used OpenROAD 26Q2 on 6 threads.

The ECO's own targets were set as sign-off goals before the first run,
from the patch: at most 130 cells added (118 and room for repair
buffers), none removed or moved, and at most 230 nets rerouted (the 221
on the new cells' pins and room for a repair).

Why run E7 moved 100 nets
-------------------------

Run E7 (``routed_repair.rst``) was reproduced iteration by iteration
with a database kept after each detailed-route iteration. Its first
iteration had 102 markers in three groups, and the 100 moved nets come
from three causes:

.. list-table::
   :header-rows: 1

   * - Markers after iteration 0
     - Where
     - Nets moved, and when
   * - 93, on the repair's own nets
     - x = 0.3 to 131.6 um, beside the new buffers
     - 6 untouched nets at x = 43 to 69 um, one a clock leaf, in iteration 3
   * - 5 on ``clock_trunk_1_1_out`` (M6 min width and rectangle rules)
     - x = 270.5 um, y = 53.1 um, in the capture area
     - 93 nets, 6 of them clock nets, in iteration 17
   * - 4 on ``_004592_``
     - x = 131 to 136 um
     - the net itself, which had lost its wire but was not in the reroute list

The five trunk markers were in run R11's routed database before the
repair: the router's own ``check_drc`` finds them there. They stayed from
iteration 4 to 16, and iteration 17, which rips up every net in a region
that still has a marker, moved the 93 nets around them. R11's trunk was
the designed one of runs R11 to R13 and is not in any release. On release
1.1's database the same check finds nothing on M6 or M7, and a detailed
route with no change ends at iteration 0 with every wire as it was. So a
change to release 1.1's block moves other nets only where its own new
wires need their tracks.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the new cells
     - Markers after iteration 0, then on
     - Other nets moved
     - Clock nets changed
     - Result
   * - E8
     - at the mean of the pins each cell connects, then the detailed placer
     - 488, 72, 60, 1, 1, 0
     - 43
     - the new flip-flop's leaf only
     - not taken further: ``nets_rerouted`` would have been 269 against the goal of 230
   * - E9
     - on the nearest free sites with no other net's metal on M1, V1 or M2 above them
     - 562, 11, 3, 1, 1, 0
     - 0
     - the leaf only
     - sign-off FAIL in ``routing`` (one M6 spacing) and ``record`` (no row yet), 28 checks passed
   * - E10
     - as E9, top routing layer set to M5 for the route
     - none
     - none
     - none
     - detailed route stopped at once (DRT-0415, a net already has routes)
   * - E11
     - as E9, M6 and M7 closed to the global route of the changed nets
     - 547, 3, 1, 0
     - 1 (``_019533_``, one M3 jog moved by one track)
     - the leaf only
     - sign-off: 29 checks passed, ``record`` failed (no row yet); goals ``cells_added`` 118, ``nets_rerouted`` 226

E8 ran the patch on a copy of the database outside the stage. Most of the
43 nets that it moved lie under or beside the new cells: a cell that the
placer drops under another net's M2 wire can only be reached by moving
that wire. E9 gives each cell the nearest stretch of free sites, 1 site
clear on each side, with no other net's shape on M1, V1 or M2 above it.
The cells moved 651 um in all from their pin means (5.5 um on average),
the new flip-flop 12 um from STATUS bit 3, and the detailed placer then
moved none of them. The router left every other wire as it was.

E9's sign-off found one marker that the router had not seen:

.. code-block:: text

   fail rules/Metal_Spacing/M6: 1 in routing/violations.txt: _002358_ and clock_trunk_1_0_out at 113.849 44.208 um

The trunk's nets carry a rule of 160 nm wires at 72 nm spacing on M6
and M7, and the detailed router reads a routed wire back at the layer's
default width, so it placed a rerouted tap net at default spacing from
the wide wire. 16 of E9's 221 rerouted nets used M6 or M7. E10 lowered
the signal layers to M5 for the route, which stopped the detailed router
(``[ERROR DRT-0415] Net car1_data[11] already has routes``). E11 instead
sets the global route's capacity adjustment of M6 and M7 to 1.0 for the
incremental route and back to the platform's 0.25 after it, so that the
changed nets' guides, and so their wires, stay on M2 to M5.

E11 is the stage as committed. The repair stage found no miss and
swapped no clock cell:

.. code-block:: text

   Placed 118 cells on clear sites, 651.1 um from their points in all.
   Rerouting 221 nets of 118 changed cells.
   Guides put back on 0 nets outside the reroute.
   Clock balance of core_clk after: slow 23.6 ps, fast 25.2 ps, 0 swaps
   Clock balance of reg_clk after: slow 14.1 ps, fast 13.3 ps, 0 swaps
   Routed: func setup 33.3 ps, func hold 9.1 ps, shift setup 4722.1 ps, shift hold 9.1 ps
   No setup or hold miss on the routed database, nothing to repair.
   compare_wires: 55648 nets, 55426 unchanged, 221 expected changes, 1 unexpected changes
   compare_wires: 359 of 360 clock nets unchanged, 6 of the unchanged nets coded anew

The first comparison lists every net that the router moved
(``5_5_moved_nets.txt``). The second takes every net but a clock net as
allowed to change and fails on any clock net outside the reroute, and it
passed: the only changed clock net is the leaf that gained the new
flip-flop.

.. list-table:: Release 1.1 (run R14) against the ECO (run E11), sign-off figures
   :header-rows: 1

   * - Figure
     - R14
     - E11
   * - Setup at SS, func
     - +32.8 ps
     - +33.3 ps
   * - Hold at FF, func and shift
     - +8.8 ps
     - +8.9 ps
   * - Setup, shift
     - +4,721.6 ps
     - +4,722.1 ps
   * - Static IR drop, VDD / VSS
     - 0.97 / 1.28%
     - 0.97 / 1.28%
   * - Clock pin slew at TT
     - 43.3 ps
     - 43.4 ps
   * - core_clk skew over flip-flops, SS / FF (``scripts/check_clock.tcl``)
     - 23.9 / 24.8 ps
     - 23.6 / 25.2 ps
   * - core_clk insertion at SS
     - 291.9 ps
     - 292.7 ps
   * - Placed cells (``scripts/check_cells.py``)
     - 54,720
     - 54,838
   * - Fresh global route of the final placement (``eco/grt_check.tcl``)
     - 12.66%, no overflow
     - 12.78%, no overflow
   * - SLVT share
     - 20.1%
     - 20.1%

The fresh global route takes every wire off and routes all nets again in a
session that writes nothing, because the ECO's own global route is
incremental and prints no congestion report.

Not checked
-----------

- A trial that held every untouched wire as FIXED during E7's detailed
  route kept all of them (compare_wires passed with 0 unexpected changes)
  and is not in the stage. The ECO did not need it, since E11's router
  moved one net by one track. A change whose new wires need an old
  wire's track would leave markers under such a hold.
- Why the router's own ``check_drc`` reports about 180 markers on
  release 1.1's routed database that its first iteration does not, and
  whether R11's trunk markers were in real metal.
- E8 and E10 went through no sign-off.
- ``eco/clip_eco.tcl`` indexes the registers by their RTL names and would
  take the last of two registers that share a name without a warning.
  The review checked that each of the 99 tapped registers is a single
  scan flip-flop of release 1.1, so the index is right for this ECO.
