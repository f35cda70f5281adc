Runs E2 to E7: incremental routed repair
========================================

The routed repair stage (``flow/eco.tcl``) used to take the wire off every
signal net after ``repair_timing`` and route the block again from a new
global route. Clock nets are signal nets to it, so run E1 rerouted the
clock tree too and lost 27 ps of shift hold (``clock_fixes.rst``). The
stage did so because a detailed route of only the changed nets, after
``global_route -start_incremental`` and ``-end_incremental``, had
stopped with ``checkConnectivity break`` on about 1,250 untouched nets.

Runs E2 to E5 tried an incremental reroute, the procedures of
``flow/eco_route.tcl``, on a copy of run R10's routed database
(``5_3_fillcell.odb`` with ``5_1_grt.sdc``). R10 misses no setup or hold
check, so the change is forced: two data-path cells are resized to a
larger footprint and one buffer is put on a data net. E2 and E3 were
probe sessions with a single buffer on ``_003696_``, and E4 and E5 ran
``scripts/eco_trial.tcl``. Every run used OpenROAD 26Q2 on 4 threads,
from the working tree at c454c5f, through ORFS's ``run`` target as the
Makefile runs the eco stage. E2's detailed route ran in a plain
``openroad`` session on the database that its first session wrote. E6
and E7 then ran the stage itself (commits f7bc78a and 2b4a023) with a
real repair, and found the cause of E1's breaks.

Guides of the routed database
-----------------------------

The routed database keeps the global route's guides of every routed net
(55,362 of 55,362; the other 168 nets have neither wire nor guide). In a
fresh session, ``-start_incremental`` builds the global router's grid
and nets but no routes, and ``-end_incremental`` routes the dirty nets
and writes guides only for the nets that it holds a route for. With one
buffer and nothing else in the session (E2) it routed the new net alone
and changed no other guide.

The global router takes the guides of every net as its routes as soon
as a command asks whether global routes exist (``grt::have_routes``).
The resizer's parasitic estimate asks, and so does the antenna checker.
``-end_incremental`` then writes the guides of every net again (E3, with
one buffer):

.. code-block:: text

   [INFO GRT-0009] rerouting 1 nets.
   [INFO GRT-0014] Routed nets: 55363
   guides changed on 7236 nets

In 26Q2 the rewritten guides cover the same area. In E5's database,
where they were left as written, each of the 7,236 nets has its own
boxes back with every box written twice, and only three rerouted nets
changed beyond that. The guides were not found to move, and E2 to E5
did not break any net. The breaks came from the extraction (E6 below).

Note that the detailed router leaves its guides in a normal route. By a
centre-line test, 28,040 of R10's 55,362 routed nets have a wire or via
outside their own guides. Such wires are kept as they are in an
incremental route, because up to its third iteration the router runs in
``RipUpMode::INCR`` and leaves alone every net that still has a wire.
After that it repairs markers in the usual way and can reroute untouched
nets next to a marker.

Incremental reroute
-------------------

``flow/eco_route.tcl`` holds these procedures.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Use
   * - ``eco_note_cells``
     - each cell's master, location and orientation, before the change
   * - ``eco_note_guides``
     - the guides of every routed signal net, before the change
   * - ``eco_changed_cells``
     - the cells added, resized or moved since the note, fillers left out
   * - ``eco_legalize``
     - ``detailed_placement`` with every other cell locked, then each
       status set back, and ``check_placement``
   * - ``eco_reroute``
     - takes the wires off the nets on the changed cells' pins, runs
       ``global_route -end_incremental``, puts the noted guides back on
       every other net and runs ``detailed_route``. When the router stops
       with DRT-1231, the nets of the pins that it names lose their wire
       too and the route runs again, three runs at most.

The stage calls them in this order:

.. code-block:: tcl

   set cells [eco_note_cells]
   set guides [eco_note_guides]
   global_route -start_incremental
   remove_fillers
   # repair_timing as now
   set changed [eco_changed_cells $cells]
   eco_legalize $changed
   set rerouted [eco_reroute [eco_changed_cells $cells] $guides $arguments]
   # design_is_routed, filler_placement, global_connect as now

``-start_incremental`` must come before the first change, or the global
router misses the moved pins. While the incremental route is open, the
global router takes the wire off every net that it marks as changed,
which are the nets of a moved or swapped cell and the nets that gain or
lose a pin. In E2 the buffered net ``_003696_`` lost its wire that way.
By the router's source a swap between threshold flavours marks its nets
too (no such swap was run here), so swaps that must keep their wires,
such as a balancing of the clock tree, come before
``-start_incremental``. Putting the guides back is not needed for
the wires in 26Q2 (E5), but it leaves every untouched net exactly as
routed, guides included.

Trial on R10
------------

E4 is ``scripts/eco_trial.tcl`` (in the tree up to commit d5a4a1c; it names
release 1.1's cells, so later trees leave it out). It resizes ``_053560_`` from
``NOR2x1_ASAP7_75t_R`` to ``NOR2x2_ASAP7_75t_R`` and ``_053566_``, which
it drives, from ``AND2x2_ASAP7_75t_R`` to ``AND2x4_ASAP7_75t_R``, and
puts a ``BUFx2_ASAP7_75t_R`` on ``_011094_`` in front of its two loads.
It loads the guides into the global router first, as the resizer would,
so that the guides are rewritten. E5 is the same run with the guides not
put back. ``scripts/compare_wires.tcl`` then compares every signal net's
wire with R10's, entry by entry, and where the coding differs by the
merged metal of each layer and the vias of each kind. E4 and E5 were
compared by the unmerged shapes. The merge was added after E6 showed
that the extractor splits and joins segments, and it can only count more
nets as unchanged. With ``WORK`` a copy of R10's ``build/flow`` holding
``5_3_fillcell.odb`` and ``5_1_grt.sdc`` in its results folder, E4 is
rerun from the repository's root by:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$WORK NUM_CORES=4 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" CORNERS="slow fast" \
     run RUN_SCRIPT=$PWD/scripts/eco_trial.tcl RUN_LOG_NAME_STEM=5_4_eco_trial
   RESULTS=$WORK/results/asap7/txlc/base
   WIRES_BEFORE=$RESULTS/5_3_fillcell.odb WIRES_AFTER=$RESULTS/5_4_eco_trial.odb \
     WIRES_EXPECTED=$RESULTS/5_4_eco_trial_nets.txt \
     openroad -no_init -no_splash -exit -threads 4 scripts/compare_wires.tcl

E4's lines:

.. code-block:: text

   eco_trial: 3 changed cells: _053560_, _053566_, eco_trial_buffer7934
   max displacement            0.7 u
   Rerouting 7 nets of 3 changed cells.
   Guides put back on 7236 nets outside the reroute.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco_trial: 0 router markers, design routed: 1, detailed route 15.866666666666667 min
   compare_wires: 55531 nets, 55524 unchanged, 7 expected changes, 0 unexpected changes
   compare_wires: 360 of 360 clock nets unchanged, 5 of the unchanged nets coded anew (clock_trunk_1_0_out,
      clock_trunk_1_1_out, clock_trunk_centre_out, clock_trunk_memory_out, core_clk)
   compare_wires: PASS

.. list-table:: Reroute against the full route of E1, 4 threads unless stated
   :header-rows: 1

   * - Figure
     - E1, full route (R2)
     - E2, one buffer
     - E4, guides put back
     - E5, guides left rewritten
   * - Nets rerouted
     - every signal net
     - 2
     - 7
     - 7
   * - Other nets unchanged
     - not measured
     - 55,529 of 55,529
     - 55,524 of 55,524
     - 55,524 of 55,524
   * - Clock nets unchanged
     - all rerouted
     - 360 of 360
     - 360 of 360
     - 360 of 360
   * - Untouched nets with rewritten guides, put back
     - all new
     - 0, 0
     - 7,236, 7,236
     - 7,236, 0
   * - Router markers after iterations 0 and 1
     - 0 at the end
     - 2, 0
     - 5, 0
     - 5, 0
   * - Antenna violations
     - not run
     - not run
     - 0
     - not run
   * - Detailed route (min)
     - 50 on 7 threads, whole reroute
     - 15.8
     - 15.9
     - 14.5
   * - Whole run (min)
     -
     -
     - 16.6
     - 15.3

The five trunk nets with the ``clock_trunk`` rule (``core_clk`` and the
four ``clock_trunk_*_out`` nets) come back from the router with the rule
written on segments that were coded without it. Their shapes and vias
are the same, so the comparison counts them as unchanged.

Each detailed route spends 4.8 minutes on pin access for the whole block
and about 5 minutes on each of its first two iterations, which also
cover the whole die. A small change therefore costs about 16 minutes on
4 threads, about what R10's full detailed route took on 8 threads
(11.9 minutes). What it buys is that every other wire stays as routed.

The comparison fails on a bad input. A copy of E4's database with the
wire of one untouched net (``_000003_``) destroyed gives exit 1:

.. code-block:: text

   UNEXPECTED: _000003_
   unrouted:   _000003_
   compare_wires: 55531 nets, 55523 unchanged, 7 expected changes, 1 unexpected changes
   compare_wires: FAIL

A missing database or net list gives ``compare_wires: ERROR`` and exit 2.

The stage with a repair (E6, E7)
--------------------------------

``flow/eco.tcl`` now calls the procedures in the order above, after the
clock balance. E6 and E7 ran it on a copy of run R11's routed database
(``5_3_fillcell.odb``, R10's placement with the release flow's clock
tree), on 4 threads, with the stage forced into its repair branch and
``ECO_HOLD_MARGIN=12`` so that ``repair_timing`` had work. Both repaired
the same 9 cells, hold buffers on ``reg_addr`` and ``reg_wdata`` inputs
and a few nets in the register port, and rerouted their 18 nets.

E6 (f7bc78a) extracted the parasitics in the stage's own session, as the
stage always had. Its detailed route printed zero-length segments and
then lost 1,276 untouched nets:

.. code-block:: text

   Error2: bp.y() >= ep.y()( 88209 59985 ) ( 88209 59985 )
   Error: _000003_ 6 pin not visited #guides = 54
   Error: checkConnectivity break, net _000003_

OpenRCX orders every wire of the block again (``odb::orderWires``)
before it extracts. The wires keep their metal, which
``scripts/compare_wires.tcl`` confirms on a database written right
after an extraction (55,539 nets unchanged), but some come back with
zero-length segments that the detailed router cannot read. E1 extracted
the same way before its reroute, which explains its breaks, and E2 to E5
did not extract at all. E7 (2b4a023) extracts in a child session of its
own (``flow/extract.tcl``), so that the stage's session keeps the
router's own wires. Its route finished clean, and the comparison then
showed what the router's repair iterations do:

.. code-block:: text

   Repair changed 9 cells.
   Rerouting 18 nets of 9 changed cells.
   Guides put back on 1 nets outside the reroute.
   [INFO DRT-0199]   Number of violations = 102.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Repaired: func setup 26.7 ps, func hold 7.7 ps, shift setup 4718.9 ps, shift hold 9.9 ps
   compare_wires: 55548 nets, 55430 unchanged, 18 expected changes, 100 unexpected changes
   compare_wires: 354 of 361 clock nets unchanged, 38 of the unchanged nets coded anew
   compare_wires: FAIL

With 102 markers after the first iteration, the later iterations ripped
up 100 nets that the repair had not touched, in the capture area and on
the trunk as well as near the new buffers. Seven of them are clock nets
(``clock_trunk_1_1_out``, two of tap 3's, one of tap 0's and three
capture gate leaves). The markers of the first iteration were not kept,
so it is not known why a repair at the west end raised markers in the
capture area. The stage runs ``scripts/compare_wires.tcl`` on its output
and fails on any such net, so a repair that disturbs other wires stops
the flow instead of passing them on. The release runs needed no repair,
and their stage wrote the routed wires unchanged.

Not checked
-----------

- Why the first iteration of E7's route found 102 markers, and which
  of them made the router move the 100 other nets. A repair that the
  router clears within its first iterations keeps every other wire (E4);
  one that does not fails the stage (E7), and nothing in the stage yet
  holds the other nets' wires.
- The DRT-1231 path of ``eco_reroute``: no run stopped with DRT-1231.
- Timing after E4's forced change. E7's timing is the stage's own
  check on the extracted parasitics.
