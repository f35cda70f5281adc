Run R15: the release run of 1.2
===============================

R15 is release 1.2's run. It is ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit b5dbad4 in a folder beside the locked
limits, with an empty build folder on 8 threads (the ECO's stages on
their pinned 6), followed by ``signoff run --release`` on both
configurations and ``make views`` on the two databases:

.. code-block:: sh

   git clone <repository> txlc-r15 && cd txlc-r15
   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/txlc.toml --release --out build/signoff-release
   signoff run signoff/txlc_eco.toml --release --out build/signoff-release-eco
   make views THREADS=4

``make signoff`` first built release 1.1. Its stage stamps from synthesis
to the final stage were equal to R14's, and ``5_3_fillcell.odb``,
``5_route.odb`` and ``6_final.odb`` were equal to R14's byte for byte, so
the ECO started from the database that R14 signed off. The ECO's stages
then repeated run E11 exactly (``5_3_fillcell.odb`` equal byte for byte):

.. code-block:: text

   Placed 118 cells on clear sites, 651.1 um from their points in all.
   Rerouting 221 nets of 118 changed cells.
   Routed: func setup 33.3 ps, func hold 9.1 ps, shift setup 4722.1 ps, shift hold 9.1 ps
   No setup or hold miss on the routed database, nothing to repair.
   compare_wires: 55648 nets, 55426 unchanged, 221 expected changes, 1 unexpected changes
   compare_wires: 359 of 360 clock nets unchanged, 6 of the unchanged nets coded anew
   compare_wires: 55648 nets, 55426 unchanged, 222 expected changes, 0 unexpected changes

The first comparison lists the one other net that the router moved,
``_019533_`` (an M3 jog one track over), and ends with its own FAIL line,
which the stage reads only as the list. The second allows every net but
a clock net to change and passed, so no clock net changed but the leaf
of the new flip-flop.

.. list-table:: Stage times (start of each stage to the start of the next)
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - Release 1.1, synthesis to final
     - 55.2
     - detailed route 18.1, routed repair 11.0
   * - ECO patch
     - 12.9
     - placement, incremental global route, detailed route of 221 nets (about 8)
   * - ECO routed repair, final stage, global route check
     - 8.5
     -
   * - Synthesis of the patched RTL
     - 1.6
     -
   * - Sign-off and own scripts, both releases
     - about 21
     -

``make signoff`` took 99 minutes and ended with ``signoff: 0 of 16
failed``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txlc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` does not apply while ``--record`` writes the figures; the run
added release 1.2's rows (``txlc-eco``) to ``runs/signoff.csv`` and left
release 1.1's as they were. The release bars, each into a folder of its
own, gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txlc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.1 (``txlc``)
     - Release 1.2 (``txlc-eco``)
   * - Setup WNS, func, SS / TT / FF (ps)
     - +32.8 / +251.6 / +331.9
     - +33.3 / +251.5 / +331.8
   * - Hold WNS, func and shift, SS / TT / FF (ps)
     - +29.9 / +16.2 / +8.8
     - +30.4 / +16.4 / +8.9
   * - Setup WNS, shift, SS (ps)
     - +4,721.6
     - +4,722.1
   * - Port skew, core_clk at SS / FF (ps)
     - 12.8 / 13.8 (limit 47.1)
     - 12.3 / 13.9
   * - Clock pin slew at TT (ps)
     - 43.3 (limit 60)
     - 43.4
   * - Synthesized / placed cells
     - 53,323 / 54,720
     - 52,804 / 54,838
   * - Cell area (um2), wire length (um)
     - 6,972, 277,509
     - 6,983, 279,875
   * - Router markers, judged DRC markers
     - 0, 0
     - 0, 0
   * - Static IR drop, VDD / VSS
     - 0.97% / 1.28% (limit 3%)
     - 0.97% / 1.28%
   * - Power on the workload (estimate)
     - 49.2 mW
     - 49.2 mW
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 100% (440) / 99.4%
     - 100% (444) / 99.4%
   * - Equivalence, registers proved
     - 4,829 of 4,829
     - 4,830 of 4,830, against the patched RTL's synthesis
   * - Frozen against release 1.1's final database
     -
     - ports, pins, pin order, outline, placement and clock tree kept (the new sink excepted)
   * - ECO goals
     -
     - 118 cells added (at most 130), 0 removed, 0 moved, 0 resized, 226 nets rerouted (at most 230)

The synthesized cell count differs because the patched RTL was
synthesized afresh for the equivalence check (52,804 cells). The layout
of release 1.2 is not that netlist: it is release 1.1's with the ECO's
118 cells. The fakeram macros have typical views only, so every timing,
power and drop figure is an estimate. The worst setup path at SS is
still in lane 2 (``basis_i[1]`` to ``bi_wi_low[15]``) and the worst hold
path at FF in both modes still the ``reg_addr[3]`` input into
``u_reg_port.address_hold[3]`` (``r15_worst_paths.txt``). The ECO's own
paths keep their margins: 206.3 ps of setup from the residual registers
into the new flip-flop at SS, and 25.5 ps and 34.3 ps of shift hold at FF
on its two scan links (``e11_eco_paths.txt``, an own timing probe with
5% derates on E11's database, which R15 repeated). The routed picture
``routed.png`` was drawn from E11's GDS and the drop map of VDD
``r15_ir_vdd.png`` from R15's sign-off table of pin voltages.

Own scripts
-----------

.. list-table:: Release 1.2 (release 1.1's results equal R14's)
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.py`` on the ECO's ``6_final.v``
     - PASS, 8 chains; chains 0 and 3 of 604 flip-flops, not inverted, the others of 603, inverted
   * - ``run_xcheck.sh`` on the patched RTL
     - PASS
   * - ``check_vt_share.py``
     - PASS, SLVT 20.1% (limit 35%)
   * - ``check_floorplan.py`` (release 1.1's floorplan for the starting utilization)
     - PASS
   * - ``check_overflow.py`` on ``eco/grt_check.tcl``'s route
     - PASS, no overflow, 12.78% of M1 to M7 (``r15_congestion.txt``; the same check on release 1.1's database gives 12.66%)
   * - ``compare_wires.tcl`` in the ECO's routed repair stage
     - PASS for clock nets; one other net moved and is listed
   * - ``check_clock.tcl``
     - PASS, ``core_clk`` 292.7 ps of insertion and 23.6 ps of skew at
       SS, 198.3 ps and 25.2 ps at FF; ``reg_clk`` 275.2 ps and 14.1 ps
       (``r15_clock.txt``)
   * - ``check_cells.py``
     - PASS, 54,838 placed cells (52,000 within 10%)
   * - ``make views`` (``check_views.py``)
     - PASS for both releases, 172 checks each: the LEF reads back with
       the die size and every pin on its edge, layer and place in the pin
       order; each model pair at SS and FF, in both modes, is within 2.3 ps
       of flat timing. Release 1.2's ``txlc.lef`` and ``txlc_pins.csv``
       are equal byte for byte to release 1.1's, which are equal to R14's.
       ``make views`` took 29 minutes on 4 threads

Not checked
-----------

The repair branch of the routed repair stage did not run in either
release, because nothing missed. Nothing held the untouched wires during
the ECO's detailed route; the router moved one net by one track, and a
change that needs another net's track would move more.
