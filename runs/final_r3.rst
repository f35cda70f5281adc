Run R3: make signoff from a clean checkout
==========================================

R3 is the first run of ``make signoff`` as one command from a clean
checkout (commit e5eceeb: the RTL of 014b5d8 with the reset pipelines,
queue and capture changes of DR12 to DR14, and the flow fixes of runs B1
to B4). It synthesized, placed, built the tree, routed, ran the routed
repair stage, wrote the GDS, ran ``signoff run signoff/txlc.toml --record``
in both modes and then the project's own scripts. Every stage ran on 8
threads (``THREADS=8``, pinned to 8 cores).

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - Synthesis
     - 3.3
     - 53,323 cells
   * - Floorplan
     - 1.8
     - scan swap, macros, grid
   * - Placement
     - 9.1
     - global placement 5.7, stitch, repair, legalization
   * - Clock tree
     - 8.3
     - tree, balancing, repair in func and shift
   * - Global route
     - 10.5
     - no overflow
   * - Detailed route and fill
     - 35.0
     - 10,970 markers after iteration 0, none after the last
   * - Routed repair
     - 2.5
     - nothing missed, database passed on
   * - Final report and GDS
     - 7.1
     -
   * - Sign-off run
     - 19.0
     - every check, both modes, three corners
   * - Own scripts
     - 2.9
     - scan shift, four-state, Vt, floorplan, overflow, clock, cells

The routed repair stage found nothing to repair:

.. code-block:: text

   Routed: func setup 23.5 ps, func hold 8.5 ps, shift setup 4679.9 ps, shift hold 8.5 ps
   No setup or hold miss on the routed database, nothing to repair.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL txlc (not signed off): 24 passed; failed: slack, clocks,
   electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every item of slack, clocks, electrical and record passed. Each of these
four checks failed only on a row of ``signoff/pending`` that no longer had
anything under it (``remove the row``): hold in func and shift, removal,
clock pin slew, the ``scan_out`` buffers and the record. Those rows were
removed after the run. ``lock`` was not applicable because the checkout
had no copy of the locked files beside it.

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF (ps)
     - +23.5 / +225.0 / +314.5
   * - Hold WNS, func, SS / TT / FF (ps)
     - +27.0 / +14.1 / +8.3
   * - Setup WNS, shift, SS (ps)
     - +4,679.9
   * - Hold WNS, shift, SS / TT / FF (ps)
     - +27.0 / +14.1 / +8.3
   * - Mean clock arrival at SS, core_clk / reg_clk (ps)
     - 230.4 / 267.4
   * - Clock skew / port skew (ps)
     - 46.1 / 14.8
   * - Clock pin slew at TT (ps)
     - 57.3 (limit 60)
   * - Synthesized / placed cells
     - 53,323 / 56,764
   * - Cell area / utilization
     - 7,115.8 um2 / 47.4%
   * - Wire length, vias
     - 280,555 um, 522,013
   * - Router markers, judged DRC markers
     - 0, 0 (63 of 315 windows)
   * - Static IR drop, VDD / VSS
     - 0.92% / 1.16% (limit 3%)
   * - Power on the workload (estimate)
     - 49.0 mW, of it 21.9 mW in the macros and 4.0 mW in the clock
   * - Mutants, all / control
     - 100% / 100%
   * - Coverage, lines / branches
     - 100% / 99.4%

The fakeram macros have typical views only, so every timing, power and
drop figure is an estimate. The worst setup path at SS is a lane's
coefficient product (``g_lane[2].u_lane.coefficient_lane[15]`` to
``bi_wi_low[15]``), and the worst hold at FF is the ``reg_we`` input
into ``u_reg_port.write_hold`` at +8.3 ps, ahead of the residual capture
macro's address pins at +9.1 ps (``r3_worst_paths.txt``). The reset pipelines' paths meet timing like any
other register path. The drop map of VDD is ``r3_ir_vdd.png``, drawn by
``scripts/draw_ir.py`` from the sign-off table of pin voltages, and the
routed picture is ``routed.png``, drawn by ``scripts/draw_layout.py`` from
the GDS.

A second whole run on the same database, from the repository with the
six rows removed (``signoff run signoff/txlc.toml --out
build/signoff-r3``, 7 cores, 23 minutes), compared the locked files and
the figures of ``runs/signoff.csv`` as well:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.py`` on ``6_final.v``
     - PASS, 8 chains
   * - ``run_xcheck.sh``
     - PASS, ``res_valid`` and ``reg_ack`` never unknown after reset
   * - ``check_vt_share.py``
     - PASS, SLVT 19.3% (limit 35%)
   * - ``check_floorplan.py``
     - PASS
   * - ``check_overflow.py``
     - PASS, no overflow, 12.76% of M1 to M7 (``r3_congestion.txt``)
   * - ``check_clock.tcl``
     - FAIL, ``core_clk`` skew 54.4 ps at SS and 47.5 ps at FF against
       30 ps; insertion 264.5 ps at SS within 300 ps; ``reg_clk`` 278.8 ps
       and 25.0 ps (``r3_clock.txt``)
   * - ``check_cells.py``
     - PASS, 56,764 placed cells (52,000 within 10%)

The skew goal is the one own check that fails, and it is listed as
``clock_skew`` in ``signoff/pending``. The two ends of the spread are lane
flip-flops on different leaves, and no flow step trims single leaves yet.
The ``reg_clk`` tree now sits on ``core_clk``'s mean arrival, which is
what cleared the shift holds of R2.

Run R4: the same from another folder
------------------------------------

R4 ran ``make signoff`` again from a clean checkout in another folder, at
commit 49d9ec8, whose stage stamps name their inputs from the project
root. Synthesis was reused and every later stage ran again on 8 threads
(floorplan 1.9, placement 9.0, clock tree 6.6, global route 7.7, detailed
route 28.7, routed repair 2.5, final 6.8 minutes, then 23.6 minutes of
sign-off and own scripts). The flow repeated R3 exactly: the same routed
slacks before repair, the same sign-off figures, and the record check
passed against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS txlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 1 of 28 failed

The one failure of ``make signoff`` is the own clock skew check, as in R3.

Not done in this run
--------------------

The designed ``core_clk`` trunk and the fenced lane zones are still not
built (``clock_trunk`` and ``lane_zones`` in ``signoff/pending``). The
stage stamps of R3 named their inputs by absolute path, so a checkout in
another folder ran the flow again from the floorplan; the stamps now name
inputs from the project root.
