Power of release 1.2 on the workload (run R15)
==============================================

Release 1.2 draws 49.2 mW on the testbench's sustained workload, by the
power check of the sign-off run of ``signoff/txlc_eco.toml`` in run R15.
That check runs the workload (``+test=workload``) on the final netlist
to get the activity of every pin, with ``core_clk`` at 0.942 ns and
``reg_clk`` at 5 ns, and computes the power of release 1.2's final
database at the typical corner with extracted parasitics. The activity
comes from a run without cell delays, so glitch power is left out. The
fakeram macros have typical views only, so every figure below is an
estimate, and the macro figures rest on those views alone.

This record splits that figure by group, by unit, by macro and by how
often the flip-flops change, to show where clock gating would pay.

Method
------

``scripts/power_breakdown.py`` reads the sign-off folder (the check's
table of instances ``power/instances.tsv``, the activity
``activity/activity.tcl`` and the figures in ``report.json``), the final
netlist, the TT Liberty views of the kit and the fakeram macros, and the
limits file for ``power.macro_mw``. It was run on R15's build folder:

.. code-block:: sh

   python3 scripts/power_breakdown.py build/signoff/txlc-eco \
       build/eco/flow/results/asap7/txlc/base/6_final.v

Its output is ``power_r15.txt``. The grouping rules are these:

- Clock cells are found by tracing from every input port that reaches a
  clock pin through buffers, inverters and clock gates (``core_clk`` and
  ``reg_clk``). Every buffer, inverter and clock gate on that trace is a
  clock cell, whatever its name, and the lockup latch joins them. The
  switching power of a net is charged to its driver, so the clock
  network's switching column is the power of the clock nets.
- Flip-flops, macros and clock gates are told apart by their Liberty
  views (``ff``, ``memory`` and ``clock_gating_integrated_cell``). Every
  other cell with a Liberty view is logic. Taps, fill and decap cells
  have no view and carry no power in the table.
- A flip-flop or macro belongs to the unit that its name starts with.
  The four top-level reset pipeline flip-flops form the row ``txlc``.
- A logic cell belongs to the one unit whose flip-flops, macro pins or
  clock gate enables its fan-out reaches through logic. Where that is
  several units or none, it belongs to the one unit whose flip-flops and
  macros feed its fan-in. Cells that fit neither rule stay unattributed.
- A macro's clock pin part is the Liberty clock pin energy (1.345 pJ per
  edge for all three fakeram views) times the clock pin's transitions.
  Its access part is the rest of its internal and switching power.
- A flip-flop's clock pin power is the Liberty energy of its ``CLK`` pin
  at 30 ps of transition, weighted over the pin states by the static
  probabilities of the flip-flop's pins, times the clock transitions.
  On the 150 clocked flip-flops whose other pins never change, this
  estimate is 1.5% above their internal power in the check's table.
- A flip-flop holds when its output changes in fewer than half of the
  cycles of its clock port, counted from the output's transitions.

The script fails, with a line that says why, on a missing file or
figure, an activity line that it cannot read, a netlist pin without
activity, a cell that it cannot classify, and a total that is more than
0.1% away from the sign-off's figures.

Sign-off figures
----------------

.. code-block:: text

   annotated: pass, 100 % (at least 95), of 187748 pins
   total: pass, 49.21 mW on the run test=workload, mode func, corner TT
   power_mw = 49.212
   internal_power_mw = 30.326
   switching_power_mw = 11.200
   leakage_power_mw = 0.787
   clock_power_mw = 4.171
   sequential_power_mw = 7.971
   combinational_power_mw = 15.163
   macro_power_mw = 21.907

The table of instances adds up to 42.312 mW. The other 6.900 mW is the
macro power of the limits file (``power.macro_mw``: 2.5 mW for the
64 x 256, 1.2 mW for each 256 x 128 and 0.8 mW for the 256 x 64), which
the check adds to each macro for the drop analysis and which no change
to the design moves. Both sums agree with ``power_mw`` and
``macro_power_mw`` to within 0.001%, and the groups below, each with its
own leakage, give the check's clock, sequential and combinational
figures to within 0.001 mW.

By group
--------

The clock network row is the sum of the three rows below it.

=====================================  =======  ========  =========  ======  =====
Group                                  Cells    Internal  Switching  Total   Share
                                                (mW)      (mW)       (mW)
=====================================  =======  ========  =========  ======  =====
Clock network                          416      2.092     2.067      4.159   8.5%
Clock buffers and inverters            405      2.088     2.067      4.155
Clock gates                            10       0.004     0.000      0.004
Lockup latch                           1        0.000     0.000      0.000
Registers (flip-flops)                 4,830    6.961     0.997      7.958   16.2%
Combinational logic                    49,592   6.989     8.057      15.047  30.6%
Macros                                 5        14.283    0.079      14.362  29.2%
Leakage, every cell                    152,967                       0.787   1.6%
``power.macro_mw``                     5                             6.900   14.0%
Total                                                                49.212  100%
=====================================  =======  ========  =========  ======  =====

By unit
-------

The unit table leaves out ``power.macro_mw``, so its total is the
table's 42.312 mW.

=====================  ======  =========  ======  ======  =====  =======  ======  =====
Unit                   Cells   Registers  Logic   Macros  Clock  Leakage  Total   Share
=====================  ======  =========  ======  ======  =====  =======  ======  =====
``u_reg_port``         544     0.019      0.001                  0.001    0.021   0.1%
``u_regs``             1,514   0.075      0.029                  0.003    0.108   0.3%
``u_sequencer``        161     0.090      0.088                  0.000    0.179   0.4%
``u_ring``             994     0.278      0.307   2.868          0.130    3.582   8.5%
``u_history``          8,411   2.067      0.605                  0.021    2.693   6.4%
``u_crossbar``         10,548  0.854      3.714                  0.003    4.571   10.8%
``g_lane[0]``          6,664   0.889      2.340                  0.022    3.251   7.7%
``g_lane[1]``          6,824   0.896      2.274                  0.024    3.195   7.5%
``g_lane[2]``          6,741   0.909      2.454                  0.023    3.386   8.0%
``g_lane[3]``          6,713   0.916      2.292                  0.023    3.231   7.6%
``u_coef``             668     0.197      0.014   2.928          0.130    3.269   7.7%
``u_reduce``           1,520   0.271      0.488                  0.003    0.761   1.8%
``u_cancel``           1,022   0.304      0.181                  0.002    0.487   1.2%
``u_capture``          1,868   0.186      0.260   8.567          0.388    9.401   22.2%
``u_core_reset_sync``  7       0.003      0.000                  0.000    0.003   0.0%
``u_reg_reset_sync``   6       0.001      0.000                  0.000    0.001   0.0%
``txlc``               19      0.003      0.000                  0.000    0.003   0.0%
Clock tree             416                                4.159  0.013    4.172   9.9%
Unattributed           203                0.000                  0.000    0.001   0.0%
=====================  ======  =========  ======  ======  =====  =======  ======  =====

Of the 49,592 logic cells, 48,600 are placed by their fan-out and 789 by
their fan-in. The 203 unattributed cells draw 1 uW together. They are
the scan enable tree (154 cells, whose fan-out reaches 15 units), the
reset and test mode buffers (15 cells), and 34 cells whose fan-out and
fan-in both span two or more units.

Macros
------

All five macros are clocked in every ``core_clk`` cycle. The figures
rest on the typical-only fakeram views and are estimates.

====================================  =========  ======  =======  =====  ===========  ===================
Instance                              Clock pin  Access  Leakage  Total  ``ce_in``    Clock pin with
                                      (mW)       (mW)    (mW)     (mW)   high         ``ce_in`` low (mW)
====================================  =========  ======  =======  =====  ===========  ===================
``u_coef.u_coef_ram.u_sram``          2.856      0.072   0.129    3.057  81.7%        0.522
``u_ring.u_ring_ram.u_sram``          2.856      0.012   0.129    2.997  20.4%        2.272
``u_capture.u_cap_car1_ram.u_sram``   2.856      0.000   0.129    2.984  0.0%         2.856
``u_capture.u_cap_car2_ram.u_sram``   2.856      0.000   0.129    2.984  0.0%         2.856
``u_capture.u_cap_res_ram.u_sram``    2.856      0.000   0.129    2.984  0.0%         2.856
====================================  =========  ======  =======  =====  ===========  ===================

Flip-flops that hold
--------------------

The shares count the flip-flops whose output changes in fewer than half,
or fewer than one in eight, of their clock's cycles (one in eight is one
load per sample or less). The clock pin power is an estimate, and its
last column is the part spent in cycles in which the output does not
change.

=====================  ========  ==========  =====  ======  ======  =========  =========
Unit                   Clock     Flip-flops  Gated  < 1/2   < 1/8   Clock pin  Unchanged
                                                                    (mW)       (mW)
=====================  ========  ==========  =====  ======  ======  =========  =========
``u_reg_port``         reg_clk   77          0      100%    100%    0.019      0.019
``u_regs``             core_clk  57          0      100%    100%    0.076      0.076
``u_sequencer``        core_clk  49          0      91.8%   30.6%   0.063      0.049
``u_ring``             core_clk  139         0      100%    7.9%    0.171      0.105
``u_history``          core_clk  1,496       0      100%    100%    1.844      1.738
``u_crossbar``         core_clk  520         0      97.5%   61.5%   0.670      0.570
``g_lane[0]``          core_clk  398         0      98.2%   0.0%    0.492      0.297
``g_lane[1]``          core_clk  398         0      99.0%   0.0%    0.492      0.298
``g_lane[2]``          core_clk  398         0      99.5%   0.0%    0.492      0.297
``g_lane[3]``          core_clk  398         0      99.2%   0.0%    0.492      0.297
``u_coef``             core_clk  195         96     91.8%   50.8%   0.123      0.077
``u_reduce``           core_clk  136         0      100%    1.5%    0.168      0.109
``u_cancel``           core_clk  171         0      100%    60.8%   0.219      0.181
``u_capture``          core_clk  390         288    100%    100%    0.130      0.122
``u_core_reset_sync``  core_clk  2           0      100%    100%    0.003      0.003
``u_reg_reset_sync``   reg_clk   2           0      100%    100%    0.001      0.001
``txlc``               both      4           0      100%    100%    0.003      0.003
Sum                              4,830       384    99.0%   53.4%   5.461      4.245
=====================  ========  ==========  =====  ======  ======  =========  =========

Random data changes a bit in about half of its loads, so nearly every
flip-flop falls under one half. The share under one in eight is the one
that separates registers that load every cycle from those that wait.

The ten clock gates were open in 0.0% of the cycles (the six capture
word gates, 288 flip-flops) and 0.2% (the four coefficient staging
gates, 96 flip-flops), so the flip-flops behind them cost next to nothing.

What the figures show for clock gating
--------------------------------------

The macros' clock pins take 14.3 mW, 29% of the 49.2 mW, and 11.4 mW of
that falls in cycles in which the chip enable is low. The three capture
memories spend 8.6 mW although the workload starts no capture, and the
ring memory spends 2.3 mW in the four cycles out of five in which it is
neither read nor written. Only the coefficient memory, read in 82% of
the cycles, uses most of its clock. A clock gate on each macro's clock,
enabled with its chip enable, would remove most of this in the fakeram
model. The 11.4 mW is more than the 9.2 mW between R15's figure and the
40 mW goal that ``signoff/txlc.toml`` sets for release 1.3. A real SRAM
charges its clock differently, so the saving is an estimate of the model
and not of silicon.

The flip-flops' clock pins take about 5.5 mW, 4.2 mW of it in cycles in
which the output does not change. The history is the largest part. Its
1,496 flip-flops shift once per sample, all change in fewer than one
cycle in eight, and spend 1.7 mW in cycles that load nothing new. The
pruning table in the crossbar (``square_index`` and ``conjugate_index``,
320 of its 520 flip-flops, written only from the register port) and the
estimate queue of the canceller (96 flip-flops, one load per sample)
follow at 0.6 mW and 0.2 mW for their whole units. The lane registers take new data in
most phases, so their clock power does work. A gate on the history's
shift, and on the pruning table's write, would also idle the leaf
buffers of the clock tree that drive them. That part of the clock
tree's 4.2 mW is not estimated here.

Running it on a later sign-off
------------------------------

After a sign-off run of ``signoff/txlc.toml`` whose power check has run,
you can split its figure with:

.. code-block:: sh

   python3 scripts/power_breakdown.py build/signoff/txlc \
       build/flow/results/asap7/txlc/base/6_final.v \
       --liberty $FLOW_HOME/platforms/asap7/lib/NLDM

The limits file defaults to ``signoff/txlc.limits.toml``. The script
prints its progress and its tables, ends with ``power: PASS`` and exits
with 0, or prints ``power: FAIL`` with the reason and exits with 1. It
takes about 25 s.

Checked and not checked
-----------------------

The script was seen to fail on a copy of R15's sign-off folder with a
damaged activity file, three times:

.. code-block:: text

   cut at 6,000,000 bytes:
   power: FAIL (.../activity/activity.tcl line 108375 is not an activity line: set "::so::activity(_08739)
   cut after line 150,000:
   power: FAIL (.../activity/activity.tcl ends after line 150000 without its apply block, so it is cut short)
   line 150,001 left out:
   power: FAIL (1 netlist pins have no activity line, first _099910_.C)

The clock pin estimate of the flip-flops rests on one transition time
(30 ps) for every clock pin, and on independent pin states. The unit of
a logic cell follows from connectivity alone. Hold buffers and repair
buffers go to the unit whose register they feed, and logic whose fan-out
reaches several units goes to the unit that drives it. No saving from a
clock gate was simulated. The workload starts no capture, so the capture
figures are those of an idle capture unit.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 gates the clocks of the five SRAMs, the history line and the
pruning table (*TXLC specification*, section Clock gating), and its
leakage stage moves logic cells to slower flavors on the routed block.
Run R17 laid it out from commit c9f7dd6, and its sign-off power check gave
33.5 mW on the same workload, corner and method as R15's 49.2 mW.
``power_r17.txt`` is this script's output on R17's sign-off folder.

.. code-block:: text

   power_mw = 33.468   (R15: 49.212)
   clock_power_mw = 3.177   sequential_power_mw = 5.932   combinational_power_mw = 13.773
   macro_power_mw = 9.916 (6.900 of it power.macro_mw)   leakage_power_mw = 0.696

.. table:: Power by group on the workload, TT (mW; macro figures are estimates)

   ==========================  ======  ======  =======
   Group                       R15     R17     Change
   ==========================  ======  ======  =======
   Clock network               4.159   3.152   -1.007
   Registers                   7.958   5.932   -2.026
   Combinational logic         15.047  13.773  -1.274
   Macros                      14.362  3.016   -11.346
   Leakage, every cell         0.787   0.696   -0.091
   ``power.macro_mw``          6.900   6.900   0
   Total                       49.212  33.468  -15.744
   ==========================  ======  ======  =======

The macros give most of the saving. The three capture memories draw
0.139 mW each, their leakage and the clock edges of the register
accesses, and the ring memory 0.722 mW against 2.997 mW. The coefficient
memory is read in 82% of the workload's cycles and keeps 2.520 mW. The
history's flip-flops fall from 2.067 to 0.633 mW, since its eight gates are
open in 10.2% of the cycles, and the pruning table's four gates are open in
0.5%, so the crossbar's registers fall from 0.854 to 0.421 mW. The clock
network loses the leaf buffers below the history and table gates. Most of
the logic's 1.3 mW comes from the 1,280 hold multiplexers of the history,
which its gates made unnecessary. The leakage stage cut the standard
cells' leakage at TT from 131.0 to 46.1 uW, which is 0.1 mW of the
total, because the five macros' 644.5 uW of leakage stays.

A fakeram macro's Liberty charges 1.345 pJ on every edge of its clock pin
and almost nothing for an access, so the macros' saving is that of the
model. A compiled SRAM whose Liberty charges a deselected cycle less than
a selected one would show a smaller saving.

Release 1.4 against release 1.3
-------------------------------

Release 1.4 moves the gates' test enable to ``scan_en``, makes the
capture's read select one-hot and splits long wires at placement. Run R21
laid it out from commit bde1a6d, and its sign-off power check gave
33.9 mW on the same workload, corner and method. ``power_r21.txt`` is this
script's output on R21's sign-off folder.

.. table:: Power by group on the workload, TT (mW; macro figures are estimates)

   ==========================  ======  ======  =======
   Group                       R17     R21     Change
   ==========================  ======  ======  =======
   Clock network               3.152   3.242   +0.090
   Registers                   5.932   5.933   +0.001
   Combinational logic         13.773  14.149  +0.376
   Macros                      3.016   3.029   +0.013
   Leakage, every cell         0.696   0.693   -0.003
   ``power.macro_mw``          6.900   6.900   0
   Total                       33.468  33.946  +0.478
   ==========================  ======  ======  =======

By unit, the four lanes add 0.23 mW and 1,256 cells, most of them the
buffers that split wires over 60 um, the clock tree adds 0.09 mW with 19
more cells, and the capture unit 0.05 mW. The gates are open in the same
share of cycles as in R17, since ``scan_en`` is low in the workload.


Release 1.5 against release 1.4
-------------------------------

Release 1.5 adds 1,880 spare cells with their inputs tied, builds the
clock root in the trunk script, and repairs placement with more margin.
Run R22 laid it out from commit 5a68b43, and its sign-off power check gave
34.19 mW on the same workload, corner and method. ``power_r22.txt`` is
this script's output on R22's sign-off folder, with the unused spare
flip-flops, whose clock is tied, counted with the registers.

.. table:: Power by group on the workload, TT (mW; macro figures are estimates)

   ==========================  ======  ======  =======
   Group                       R21     R22     Change
   ==========================  ======  ======  =======
   Clock network               3.242   3.215   -0.027
   Registers                   5.933   5.943   +0.010
   Combinational logic         14.149  14.391  +0.242
   Macros                      3.029   3.030   +0.001
   Leakage, every cell         0.693   0.709   +0.016
   ``power.macro_mw``          6.900   6.900   0
   Total                       33.946  34.188  +0.242
   ==========================  ======  ======  =======

By unit, the crossbar adds 0.12 mW and the four lanes 0.14 mW, where
placement's fanout limit of 48 and its stronger fanout buffers sit. The
spares switch nothing, and add to the leakage alone.
