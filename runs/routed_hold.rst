Runs E12 and E13: routed repair with every other wire held
==========================================================

The routed repair stage (``flow/eco.tcl``) reroutes only the nets of the
cells that ``repair_timing`` changed, after an incremental global route
(``routed_repair.rst``). Until now nothing held the other wires during its
detailed route. Once the router's first iterations leave markers, its
later iterations rip up every net in a marked region, and run E7 moved
100 untouched nets that way, seven clock nets among them. The stage then
failed on its own wire comparison, as it should, and the repair was lost.

``eco_reroute`` in ``flow/eco_route.tcl`` now holds every routed signal
and clock net outside the reroute list before ``detailed_route``. Each such
wire is coded again with every path of type FIXED. The router takes a net
whose wire is coded FIXED as fixed (by its source, the type of the first
path decides) and never rips it up, so it clears its markers by moving the
rerouted nets alone. The net's own wire type (``setWireType``) is another
field, which the router reads only to tell whether the net is routed.
After the route every held wire is coded ROUTED again.
The stage counts both ways and stops when a count is off:

- the wires coded FIXED must equal the nets held, and the nets coded FIXED
  afterwards must equal those and the ones that were FIXED before,
- the wires coded ROUTED again must equal the nets held, and no net may
  stay FIXED that was not FIXED before,
- every held wire must come back with the same opcodes and operands as
  before the hold,
- the route must end with no marker, because a marker against a held net
  cannot be cleared by moving it.

Every recoding is checked to change nothing in the wire but the type bits
of its paths. ``scripts/compare_wires.tcl`` now also fails on a net that
lost its wire and on a net that the later database codes FIXED and the
earlier one did not, because a wire left FIXED would keep every later
route off it.

The stage also repairs when a slack lies below its own margins
(``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``), not only when it is negative,
so a raised margin forces a repair without a change to any script. It
now applies the flow's list of barred cells (``DONT_USE_CELLS``) before
the repair, because ORFS's ``run`` target loads the design without it.
Its database is now ``5_4_repaired.odb``, which the leakage recovery
stage reads (``leakage.rst``).

The runs
--------

E12 and E13 ran the stage on a copy of release 1.1's routed database
(``5_3_fillcell.odb`` and ``5_1_grt.sdc`` of run R15, which rebuilt release
1.1 byte for byte), from the working tree at cf3739b with OpenROAD 26Q2 on
6 threads, the way the Makefile runs it. A hold margin of 12 ps forces the
repair, because release 1.1 has 9.0 ps of hold in both modes:

.. code-block:: sh

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$WORK NUM_CORES=6 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" CORNERS="slow fast" \
     ECO_HOLD_MARGIN=12 run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
   RESULTS=$WORK/results/asap7/txlc/base
   WIRES_BEFORE=$RESULTS/5_3_fillcell.odb WIRES_AFTER=$RESULTS/5_4_repaired.odb \
     WIRES_EXPECTED=$RESULTS/5_4_eco_nets.txt \
     openroad -no_init -no_splash -exit -threads 2 scripts/compare_wires.tcl

E12 ran the stage before it applied the barred cells and read the
router's markers, and its hold repair took five ``HB4xp67`` delay cells,
which ``DONT_USE_CELLS`` bars. E13 is the stage as it stands. In both,
the clock balance made its 15 swaps of run R14 again, the repair in the
shift mode put five hold buffers on four register port inputs
(``reg_addr[2]``, ``reg_addr[3]``, ``reg_wdata[10]``, ``reg_wdata[12]``)
and one scan link (``_003362_``), and the functional repair found nothing
more. E13's lines:

.. code-block:: text

   Routed: func setup 32.8 ps, func hold 9.0 ps, shift setup 4721.6 ps, shift hold 9.0 ps
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   Repair changed 5 cells.
   Rerouting 10 nets of 5 changed cells.
   Guides put back on 0 nets outside the reroute.
   Held 55357 wires as FIXED, 55357 nets now coded FIXED (0 before).
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route left 0 markers.
   Set 55357 held wires back to ROUTED, 0 nets still coded FIXED.
   0 held wires differ after the route.
   Repaired: func setup 32.8 ps, func hold 12.2 ps, shift setup 4721.6 ps, shift hold 12.2 ps
   compare_wires: 55535 nets, 55525 unchanged, 10 expected changes, 0 unexpected changes
   compare_wires: 360 of 360 clock nets unchanged, 0 of the unchanged nets coded anew
   compare_wires: 0 nets lost their wire, 0 nets newly coded FIXED
   compare_wires: PASS

The markers after the first iteration (shorts on M2 and M4, and a
recheck) lay on the new nets, and the second iteration cleared them by
moving those nets alone.

.. list-table:: The forced repair on release 1.1's routed database
   :header-rows: 1

   * - Figure
     - Before (R15)
     - E12
     - E13
   * - Setup at SS, func and shift
     - +32.8 ps, +4,721.6 ps
     - +32.8 ps, +4,721.6 ps
     - +32.8 ps, +4,721.6 ps
   * - Hold, func and shift
     - +9.0 ps, +9.0 ps
     - +12.2 ps, +12.2 ps
     - +12.2 ps, +12.2 ps
   * - Cells changed by the repair
     -
     - 5 ``HB4xp67_ASAP7_75t_R``
     - 5 ``BUFx2_ASAP7_75t_R``
   * - Nets rerouted
     -
     - 10
     - 10 (the buffers' 5 new nets and the 5 nets they split)
   * - Nets held as FIXED during the route
     -
     - 55,357
     - 55,357 (every other routed net)
   * - Other nets moved
     -
     - 0
     - 0 (55,525 of 55,525 unchanged, 360 of 360 clock nets)
   * - Router markers after iterations 0 and 1
     -
     - 7, 0
     - 6, 0
   * - Detailed route
     -
     - 13.5 min
     - 11.0 min (pin access 3.8, iterations 0 and 1 3.7 and 3.4)
   * - Whole stage
     -
     - 30 min
     - 27.5 min, 11.5 of them extraction and clock balance

Coding the 55,357 wires as FIXED takes about 33 s and coding them back
35 s, measured on the same database in a plain session. The machine
carried other flow runs during both runs, so the times are upper
figures.

Checks seen to fail
-------------------

The comparison was run on E13's database with one rerouted net
(``net7929``) left out of the expected list, and on a copy of E13's
database with one untouched net (``_000003_``) coded FIXED. Both fail
with exit 1:

.. code-block:: text

   UNEXPECTED: net7929
   compare_wires: 55535 nets, 55525 unchanged, 9 expected changes, 1 unexpected changes
   compare_wires: FAIL

   FIXED:      _000003_
   compare_wires: 0 nets lost their wire, 1 nets newly coded FIXED
   compare_wires: FAIL

The marker count is read from the router's log. On E12's log it gives 0,
on the same log cut after the first iteration 7, which stops the stage,
and on an empty log an error.

Not checked
-----------

- The same repair without the hold was not routed, so E12 and E13 alone
  do not show that the hold changed their outcome. E7 showed what an
  unheld route does when markers stay.
- A repair whose markers can only be cleared by moving a held net. The
  stage now stops on such markers instead of passing them on.
- The DRT-1231 branch of ``eco_reroute``, which takes the nets of a pin
  without access out of the hold and routes them too, has still not run.
- Sign-off was not run on E13's database, and no final stage was built
  from it.
