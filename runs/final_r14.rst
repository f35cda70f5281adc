Run R14: the release run of 1.1
===============================

R14 is release 1.1's run. It is ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit d5a4a1c in a folder beside the locked
limits, with an empty build folder on 8 threads, followed by ``signoff
run signoff/txlc.toml --release`` and ``make views`` on its database:

.. code-block:: sh

   git clone <repository> txlc-r14 && cd txlc-r14
   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/txlc.toml --release --out build/signoff-release
   make views THREADS=4

Its flow is release 1.0's up to the routed database, and those stages
repeated R10 exactly: the stage stamps of synthesis to detailed route
were equal to R10's, and ``5_3_fillcell.odb`` was equal byte for byte.
The routed repair stage then extracted the block in a session of its
own, balanced ``core_clk`` by 15 threshold swaps of clock cells, found
no setup or hold miss and wrote the database with every wire as routed:

.. code-block:: text

   Clock balance of core_clk before: slow 32.3 ps, fast 31.1 ps
   Clock balance of core_clk after: slow 23.9 ps, fast 24.8 ps, 15 swaps
   Clock balance of reg_clk before: slow 14.1 ps, fast 13.3 ps
   Clock balance of reg_clk after: slow 14.1 ps, fast 13.3 ps, 0 swaps
   Routed: func setup 32.8 ps, func hold 9.0 ps, shift setup 4721.6 ps, shift hold 9.0 ps
   No setup or hold miss on the routed database, nothing to repair.
   compare_wires: 55530 nets, 55530 unchanged, 0 expected changes, 0 unexpected changes
   compare_wires: 360 of 360 clock nets unchanged, 0 of the unchanged nets coded anew

Every swap is listed in ``r14_clock.txt``.

.. list-table:: Stage times, 8 threads (from the stage stamps; R13's sign-off and a 4-thread trial shared the machine until the routed repair)
   :header-rows: 1

   * - Stage
     - Minutes
     - Notes
   * - Synthesis
     - 2.3
     - 53,323 cells
   * - Floorplan
     - 1.2
     - macros, pins, grid, scan swap
   * - Placement
     - 6.0
     - global placement 4.0
   * - Clock tree
     - 4.5
     - trunk, local trees, balancing, repair in func and shift
   * - Global route
     - 7.9
     - no overflow, 12.56% of M1 to M7
   * - Detailed route and fill
     - 16.4
     - no marker after the last iteration
   * - Routed repair
     - 10.0
     - extraction, clock balance (about 7 minutes), timing in both
       modes, wire comparison
   * - Final report and GDS
     - 4.5
     -
   * - Sign-off and own scripts
     - 10.5
     -

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` does not apply while ``--record`` writes the figures to
``runs/signoff.csv``; setup slack and power changed against R10's record
(+26.2 to +32.8 ps, 49.18 to 49.16 mW). The release bars
(``--release``, into a folder of their own) gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF (ps)
     - +32.8 / +251.6 / +331.9
   * - Hold WNS, func and shift, SS / TT / FF (ps)
     - +29.9 / +16.2 / +8.8
   * - Setup WNS, shift, SS (ps)
     - +4,721.6
   * - Mean clock arrival at SS, core_clk / reg_clk (ps)
     - 276.6 / 266.4
   * - Port skew, core_clk at SS / FF (ps)
     - 12.8 / 13.8 (limit 47.1)
   * - Clock pin slew at TT (ps)
     - 43.3 (limit 60)
   * - Synthesized / placed cells
     - 53,323 / 54,720
   * - Cell area, core area, die area (um2)
     - 6,972, 28,934, 30,789.8
   * - Wire length, vias
     - 277,509 um, 511,521
   * - Router markers, judged DRC markers
     - 0, 0
   * - Static IR drop, VDD / VSS
     - 0.97% / 1.28% (limit 3%)
   * - Power on the workload (estimate)
     - 49.2 mW, of it 21.9 mW in the macros and 4.2 mW in the clock
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 100% / 99.4%

The fakeram macros have typical views only, so every timing, power and
drop figure is an estimate. The worst setup path at SS now runs inside
lane 2 (``basis_i[1]`` to ``bi_wi_low[15]``), where R10's ran from the
ring's bypass register into the history input, and the worst hold path
at FF in both modes is still the ``reg_addr[3]`` input into
``u_reg_port.address_hold[3]`` (``r14_worst_paths.txt``). The routed
picture ``routed.png`` and the drop map of VDD ``r14_ir_vdd.png`` were
drawn from R14's GDS and sign-off table of pin voltages.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.py`` on ``6_final.v``
     - PASS, 8 chains of 603 and 604 flip-flops, none ending on a
       synchronizer first stage
   * - ``run_xcheck.sh``
     - PASS
   * - ``check_vt_share.py``
     - PASS, SLVT 20.1% (limit 35%)
   * - ``check_floorplan.py``
     - PASS
   * - ``check_overflow.py``
     - PASS, no overflow, 12.56% of M1 to M7 (``r14_congestion.txt``)
   * - ``compare_wires.tcl`` in the routed repair stage
     - PASS, every one of 55,530 nets as routed
   * - ``check_clock.tcl``
     - PASS, ``core_clk`` 291.9 ps of insertion and 23.9 ps of skew at
       SS, 197.8 ps and 24.8 ps at FF; ``reg_clk`` 275.1 ps and 14.1 ps
       (``r14_clock.txt``)
   * - ``check_cells.py``
     - PASS, 54,720 placed cells (52,000 within 10%)
   * - ``make views`` (``check_views.py``)
     - PASS, 172 checks: the LEF reads back with the die size and every
       pin on its edge, layer and place in the pin order; each model pair
       at SS and FF, in both modes, is within 2.3 ps of flat timing. The
       LEF and the pin order file are equal byte for byte to R10's, so the
       pin table in the integration notes stands

``make signoff`` ended with ``signoff: 0 of 8 failed``.

Not checked
-----------

The repair branch of the routed repair stage did not run here, because
nothing missed. It was run on R11's database (E7 in
``routed_repair.rst``), where the router's repair iterations moved 100
other nets and the wire comparison failed the stage as intended.
