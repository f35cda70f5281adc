Spare cells and the clock root: development run T22
===================================================

Release 1.5 puts spare cells into the base layers for a later metal-only
change, and builds the trunk's root buffer in the trunk script instead of
leaving it to the tree builder's wire repair. The specification gives the
plan (sections Spare cells and Clock tree). Development run T22 tried both
on the full flow, ``make signoff THREADS=8`` from a clean checkout of
commit 97b0326 with an empty build folder. T22 placed the first plan of 35
cells a cluster (1,400 spares). The review that followed (DR40 to DR51)
raised the clusters to 47 cells, and release run R22 is the first run with
1,880 spares (``final_r22.rst``).

The flow of T22
---------------

``flow/spare_cells.tcl`` ran at the start of the resize step, after the
chains were stitched:

.. code-block:: text

   [INFO FLW-0962] Placed 1400 spare cells in 40 clusters of 35 (3 tie cells of up to 26 inputs each), fixed and dont_touch.

Detailed placement moved no cell more than 9.7 um, as without the spares.
Placement's repair split 530 wires over 60 um with 643 buffers (R21: 528
and 644) and ended at +50.8 ps of setup. The clock tree stage placed one
root buffer and the wire repair found nothing on the trunk:

.. code-block:: text

   [INFO FLW-0952] Clock root: 161.2 um from the pin to the centre, 1 BUFx12f root buffers, stretches up to 135.9 um.
   [INFO RSZ-0047] Found 2 long wires.
   [INFO RSZ-0048] Inserted 3 buffers in 2 nets.

R21's repair had found 3 long wires and inserted 4 buffers, one of them
``wire6003`` on the root. The two nets that T22's repair split are the
memory branch and the feed of the east register gates, which are not part
of the trunk. T22 printed the root's line under number 952, which the tap
balance also uses; the line is FLW-0958 from commit 4434385 on.

The global route had no overflow (12.06% of the resources), and the
global-route electrical check passed at both corners. The routed repair
balanced ``core_clk`` from 36.1 / 22.2 ps to 24.4 / 20.7 ps with five
threshold swaps and found nothing to repair, and the leakage stage took
setup to its floor:

.. code-block:: text

   Routed: func setup 48.4 ps, func hold 6.2 ps, shift setup 4712.5 ps, shift hold 6.2 ps
   After: 56160 cells, SLVT 1856, LVT 5679, RVT 48625, SLVT share 3.3%
   After: func setup 20.0 ps, func hold 13.6 ps, shift setup 4675.2 ps, shift hold 13.6 ps
   After: core_clk skew slow 24.3 ps, fast 20.5 ps

Sign-off passed 28 checks and failed ``record``, because the cell area
(7,109.7 um2) lay 2.0% over R21's recorded 6,967.7 um2 with the spares.
Of the project's own checks, ``scripts/check_floorplan.py`` failed on the
80 spare flip-flops outside the chains (DR40), and the seven others
passed. ``scripts/check_spares.py``, which came after T22's commit, was run
on T22's final database by hand and passed:

.. code-block:: text

   spares: 1,400 of 56,160 placed standard cells (2.49%), 154.0 of 7,109.7 um2 of cell area (2.17%)
   spares: PASS (1,400 cells in 40 clusters as planned, tied, unloaded and fixed; farthest sequential cell 26.92 um from a xor2x1 spare, reach 30.0 um)

Every spare was still fixed, dont_touch, on its master and place, with
every input on its own cluster's tie net and no output connected, after
the repairs, the clock tree, the routed balance, the leakage swaps and
fill.

.. table:: T22 against release 1.4 (R21)

   =======================================  ==================  ==================
   Figure                                   T22                 R21
   =======================================  ==================  ==================
   Setup at SS, func / shift                +20.0 / +4,675.2    +20.0 / +4,687.9
   Hold at FF                               +13.6 ps            +12.6 ps
   core_clk insertion at SS / FF            271.0 / 178.5 ps    285.1 / 188.8 ps
   core_clk skew at SS / FF                 24.3 / 20.5 ps      24.7 / 22.7 ps
   reg_clk insertion at SS / FF             259.5 / 169.1 ps    255.0 / 166.4 ps
   SRAM clock lead at SS                    52.3 to 79.1 ps     55.5 to 89.1 ps
   Power                                    33.87 mW            33.95 mW
   Static IR drop, worst rail               0.87%               0.82%
   Placed cells                             56,160              54,953
   =======================================  ==================  ==================

The clock root
--------------

``scripts/clock_root.tcl`` walks from the ``core_clk`` pin to the centre
buffer on the final database and its parasitics at SS without derates.
In R21 the tree builder's wire repair stood 84.6 um from the pin:

.. code-block:: text

   instance                     cell                          x, y (um)  loads   in (ps)  out (ps) farthest load (um)
   wire6003                     BUFx12f_ASAP7_75t_SL     84.56,  44.82      4      22.6      44.9 82.8
   clock_trunk_centre           BUFx12_ASAP7_75t_L      160.97,  50.49      2      57.3      97.2 85.2
   clock_root: core_clk pin at 0.00, 44.61 um

In T22 the trunk script's root buffer stands half way, on the trunk's
row:

.. code-block:: text

   instance                     cell                          x, y (um)  loads   in (ps)  out (ps) farthest load (um)
   clock_trunk_root_0           BUFx12f_ASAP7_75t_SL     80.62,  44.55      4      21.8      43.8 87.2
   clock_trunk_centre           BUFx12_ASAP7_75t_SL     161.14,  50.49      2      54.3      86.2 85.2
   clock_root: core_clk pin at 0.00, 44.61 um

The centre buffer's input arrives 3.0 ps earlier than in R21 and its
output 11.0 ps earlier. R21's routed balance had taken that buffer from
SLVT to LVT, and T22's left it at SLVT, so the two effects were not
separated. The ``core_clk`` insertion at SS fell by 14.1 ps. Runs R11 to R13 had placed such a root before and lost
a ``reg_clk`` leaf to the clock pin slew limit when the routing moved
(``clock_trunk.rst``). In T22 the clock tree stage moved twelve far leaf
drivers to their flip-flops, four of them on ``reg_clk``, and sign-off's
``clocks`` passed.

Faults
------

``scripts/check_spares.py`` was seen to fail on release 1.4's final
database, which holds no spare, and on copies of T22's final database
written by ``tests/spare_faults.tcl``:

.. code-block:: text

   $ python3 scripts/check_spares.py <R21>/6_final.odb
   spares: FAIL (<R21>/6_final.odb holds no spare cells)
   $ SPARE_FAULT=output SPARE_DB=<T22>/6_final.odb SPARE_OUT=output.odb openroad -no_init -no_splash -exit tests/spare_faults.tcl
   $ python3 scripts/check_spares.py output.odb
       spare_c07_nand2x1_1/Y drives _00000_ with 4 other pins and 0 ports (u_regs.gap\[2\]$_SDFFE_PN0P_/SI, ...)
   spares: FAIL (unloaded: 1)
   $ SPARE_FAULT=move ... (spare_c07_nand2x1_1 moved 10 um east)
       spare_c07_nand2x1_1 at x = 66.538 um is off the site grid
   spares: FAIL (placed: 2)

The same script on copies of release 1.4's final database with the spares
inserted failed on each of a connected input, a foreign load on a tie
net, a swapped master (``NAND2x1_ASAP7_75t_R``), an unfixed spare, a
removed spare, a thinned kind and a removed cluster, each on the item that
the fault aims at.

After T22
---------

The review (DR40 to DR51) found three faults that T22 shows or would
have shown: the floorplan check's chain rule (DR40), the scan check's
rule by name (DR41), and a capacity that served a change of the clip
flag's size nowhere (DR43). On T22's placement, 1,196 flip-flops lacked
some kind of that change within 60 um with 35 cells a cluster, most of
all ``INVx2`` (24 against 38). The clusters now hold 47 cells, a quarter
of the mapped change of each kind with one flip-flop, and ``scripts/check_spares.py`` checks
the stock within 60 um of every flip-flop. On release 1.4's final
database with the new clusters inserted, the check passes with a least
margin of zero ``NAND2x1``. The chain checks now take a scan flip-flop
whose clock is on a tie cell as an unused spare, and CI inserts the
clusters on its global placement and runs the floorplan and spare checks
there.

Not checked
-----------

- No change was made on these spares, so a metal-only ECO end to end, and
  sign-off's ``frozen`` on it, were not run. The ECO script is written
  with the change.
- The capacity item measures to the plan's cluster centres, and the cells
  lie up to 2 um from them.
- T22's figures come from the plan of 35 cells a cluster. The clusters of
  47 cells were run in R22 alone.
