Run R21: the release run of 1.4
===============================

R21 is release 1.4's run: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit bde1a6d beside the locked limits, with an empty
build folder on 8 threads, then ``signoff run --release``, ``make views``,
``make power-report`` and ``make mode-power`` in the same checkout:

.. code-block:: sh

   git clone <repository> txlc-r21 && cd txlc-r21
   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/txlc.toml --release --out build/signoff-release -j 4
   make views THREADS=4
   make power-report
   make mode-power THREADS=4

The commits after bde1a6d change only documents and run records, so their
checkout builds the same database. ``make signoff`` took 71 minutes, of
which the flow took 61 (detailed routing 15, the leakage stage 14), and
ended with ``signoff: 0 of 8 failed``.

The flow
--------

Placement's repair split 528 wires over 60 um with 644 buffers. The global
route had no overflow (12.09% of the resources), and the global-route
electrical check (``grt_check.rst``) passed at both corners:

.. code-block:: text

   grt electrical: max_slew at slow, 10000 pins read, 3702 scaled, wire ratio 1.890
   grt electrical: PASS at slow
   grt electrical: max_slew at fast, 10000 pins read, 43 scaled, wire ratio 1.690
   grt electrical: PASS at fast

The clock tree stage moved 12 leaf drivers whose farthest flip-flop lay
30 um or more away, four of them on ``reg_clk`` (up to 67.8 um). The
routed repair balanced ``core_clk`` with ten threshold swaps and found
nothing to repair, and the leakage stage took setup to its floor:

.. code-block:: text

   Clock balance of core_clk after: slow 24.7 ps, fast 22.7 ps, 10 swaps
   Clock balance of reg_clk after: slow 14.3 ps, fast 13.2 ps, 0 swaps
   Routed: func setup 38.9 ps, func hold 11.1 ps, shift setup 4725.0 ps, shift hold 11.1 ps
   No setup or hold slack below the margins on the routed database, nothing to repair.
   Before: 0 pins over their slew or capacitance limit
   Swapped 17593 cells, now 13934 R, 3659 L.
   After: leakage 687.7 uW at TT, 972.6 uW at SS (macros 644.5 uW)
   After: 54953 cells, SLVT 1853, LVT 4304, RVT 48796, SLVT share 3.4%
   After: func setup 20.0 ps, func hold 12.6 ps, shift setup 4687.9 ps, shift hold 12.6 ps

The flow's figures repeat the third pass of development run T21 exactly.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        45 of 45 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 294 s
   PASS  constrained  19 of 19 items passed, 294 s

The release bars, with the locked limits and the record that the run had
just written:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``electrical`` finds no pin over a limit in either mode at any corner. Its
worst slew is 0.315 ns at SS (limit 0.32 ns) at the ``SE`` pin of
``u_coef.g_stage[2].stage_word[13]``, on the ``scan_en`` distribution, and
0.252 ns at FF. The worst fanout is 64, the SDC's limit. The capture's
read select is now twelve one-hot registers, one for each memory and
32-bit slice, and ``electrical`` finds none of their loads over a limit.
The shift mode's timing at SS has setup and hold from ``scan_en`` at the
``SE`` pins of all 27 clock gates, with the worst setup 4.965 ns at
``u_ring.u_ram_gate.u_icg``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R17
     - Source
   * - Setup at SS, func / shift
     - +20.0 / +4,687.9 ps
     - +20.0 / +4,675.9 ps
     - sign-off, the leakage stage
   * - Hold at FF, func and shift
     - +12.6 ps
     - +13.3 ps
     - sign-off
   * - ``core_clk`` insertion at SS / FF, skew
     - 285.1 / 188.8 ps, 24.7 / 22.7 ps
     - 276.1 / 183.7 ps, 24.5 / 23.6 ps
     - ``scripts/check_clock.tcl``
   * - ``reg_clk`` insertion at SS / FF, skew
     - 255.0 / 166.4 ps, 14.3 / 13.2 ps
     - 275.0 / 177.0 ps, 14.1 / 13.6 ps
     - ``scripts/check_clock.tcl``
   * - SRAM clock lead on the flip-flops' median, SS / FF
     - 55.5 to 89.1 / 35.9 to 52.3 ps
     - 53.5 to 59.0 / 28.8 to 42.2 ps
     - ``scripts/check_clock.tcl``
   * - Clock pin slew at TT
     - 37.6 ps
     - 49.1 ps
     - sign-off
   * - Worst signal slew, SS / FF
     - 0.315 / 0.252 ns
     - 0.321 / 0.342 ns (fail)
     - sign-off
   * - Power on the workload, TT
     - 33.95 mW
     - 33.47 mW
     - sign-off
   * - Static drop, VDD / VSS
     - 0.75% / 0.82% (5.7 mV)
     - 0.91% (6.3 mV), worst rail
     - sign-off
   * - Global route
     - no overflow, 12.09%
     - no overflow, 11.97%
     - ``scripts/check_overflow.py``
   * - Router markers, DRC
     - 0, 0
     - 0, 0
     - sign-off
   * - Placed cells, synthesized cells
     - 54,953, 51,364
     - 53,881, 50,120
     - ``scripts/check_cells.py``, sign-off
   * - Standard-cell area
     - 6,967.7 um2
     - 6,868.1 um2
     - sign-off
   * - SLVT share
     - 3.4%
     - 4.1%
     - ``scripts/check_vt_share.py``
   * - Scan chains
     - 4,834 flip-flops, 605 in chains 0 and 1, 604 in the others
     - 4,826, 604 and 603
     - ``scripts/scan_shift.py``

``r21_worst_paths.txt``, ``r21_congestion.txt`` and ``r21_clock.txt`` hold
the report excerpts, ``routed.png`` the layout picture
(``scripts/draw_layout.py`` on the hand-off GDS) and ``r21_ir_vdd.png`` the
drop map of VDD (``scripts/draw_ir.py``). ``power_r21.txt`` splits the
power (``power.rst``).

Power is 0.48 mW above R17's, 0.38 mW of it in the combinational logic
(14.15 against 13.77 mW). By unit, the four lanes add 0.23 mW with 1,256
more cells, most of them the buffers of the wire split, the clock tree
0.09 mW and the capture unit 0.05 mW. The project's own
estimate (``make mode-power``) gives 31.0 mW on the workload and 32.4 mW
while a capture runs (R17: 30.5 and 31.8 mW), of which the capture unit
adds 0.38 mW.

The capture memories' clock pins lead the flip-flops' median by 85 to
89 ps at SS, 30 ps more than in R17, while the ring and coefficient
memories stay at 55 and 65 ps. At the clock tree stage, on placement
parasitics, all five stood within 11 ps of the 70 ps target. Routed, the
east arm of the SRAM branch (``net5999``, 121.5 um from a ``BUFx16f`` at
x = 218 um) runs 102.6 um on M6 and 17.8 um on M7, which is faster than
the estimate's clock wire. R17's routing of that arm was not read, since
its database no longer exists. Sign-off passed setup and hold into and out
of the macros with the larger lead.

Views
-----

``make views`` on R21's final database passed every check:

.. code-block:: text

   views: PASS
   txlc.lef: OK
   txlc_pins.csv: OK
   views: LEF and pin order equal release 1.2's

All 172 view checks passed, 20 of them on the shift mode's scan ports at
SS and FF, and the model pairs lay within 1.95 ps of flat timing (limit
5 ps, at ``reg_ack``).

Not checked: the slow and fast SRAM corners (the fakeram macros have only
a typical view), scan capture, which is not a timed mode, and any pattern
of an ATPG tool.
