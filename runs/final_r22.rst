Run R22: the release run of 1.5
===============================

R22 is release 1.5's run: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit 5a68b43 beside the locked limits, with an empty
build folder on 8 threads, then ``signoff run --release``, ``make views``
and ``make power-report`` in the same checkout:

.. code-block:: sh

   git clone <repository> txlc-r22 && cd txlc-r22
   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/txlc.toml --release --out build/signoff-release -j 4
   make views THREADS=4
   make power-report

The commits after 5a68b43 change only documents and run records, so their
checkout builds the same database.

Five attempts before it
-----------------------

R22 took six attempts, each from a clean checkout with an empty build
folder. The first five stopped at the global-route electrical check
(``flow/grt_electrical.tcl``), which scales each wire's slew by the ratio
that R17's select net gave and stops the flow on any pin over its limit.
Each attempt's commit fixed the cause that the one before had shown, and
none of the five reached detailed routing.

.. table:: Attempts of R22 stopped by the global-route check

   =======  =======  ======  ===========================================================  ==========================================
   Attempt  Commit   Corner  Pins over, and their cause                                   Fix in the next commit
   =======  =======  ======  ===========================================================  ==========================================
   1        8624a30  SS      18 ``SE`` pins behind one ``BUFx2`` of the scan enable tree  the clock tree stage builds the scan
                             (306.2 ps at the driver, up to 328.6 ps scaled), a tree      enable tree with a 10% slew margin
                             that the clock tree stage built to the limit itself          (4166d08)
   2        22ccad8  SS      one D pin behind an ``OAI21x1`` that drove 57 um across the  placement splits the nets of x1 drivers
                             ring macro (299.7 ps at the driver, 321.3 ps scaled)         with a load over 45 um away (e8360f6)
   3        e8360f6  FF      8 pins of a 56-load net behind a ``BUFx10`` spread over      placement repairs to a fanout of 48, and
                             26 x 22 um of the square history (205 ps at the loads,       the clusters hold one flip-flop and four
                             329.0 ps scaled)                                             tie cells (4b9c56e)
   4        4b9c56e  SS      52 pins behind two ``BUFx2`` that drove 48 loads each        placement repairs slew with a 20% margin
                             (282.6 ps at SS on placement parasitics, 302.7 ps on the     (2340e2a)
                             global route, up to 327.8 ps scaled)
   5        2340e2a  SS      26 pins of a 48-load net behind a ``BUFx3`` over 19 x 23 um  placement drives every net of more than
                             of the lanes (257.3 ps at the driver, the wire 54 ps more    32 loads with a ``BUFx6f`` at least
                             on the global route, up to 360.2 ps scaled)                  (5a68b43)
   =======  =======  ======  ===========================================================  ==========================================

Each of these drivers passed the placement repair on placement parasitics
and came out slower on the global route, where the check adds its scaled
wire. The fixes keep margin at the repair instead of relaxing the check. In release 1.4 the worst such pin had ended at 0.315 ns at
sign-off.

``make signoff`` of the sixth attempt took about 72 minutes, and ended with
``signoff: 0 of 9 failed``.

The flow
--------

``flow/spare_cells.tcl`` placed the 40 clusters after the chains were
stitched:

.. code-block:: text

   [INFO FLW-0966] Placed 1880 spare cells in 40 clusters of 47 (4 tie cells of up to 26 inputs each), fixed and dont_touch.

Placement's repair, at a fanout of 48 and a slew margin of 20%, inserted
733 buffers in 591 nets and resized 65 cells. It then split the wires of
81 nets of x1 drivers and raised 147 fanout buffers to ``BUFx6f``, and
ended at +49.7 ps of setup. The clock tree stage placed one root buffer,
and the wire repair found nothing on the trunk:

.. code-block:: text

   [INFO FLW-0958] Clock root: 1 BUFx12f on the 160.8 um from the pin to the centre, stretches of up to 135.9 um.
   [INFO RSZ-0047] Found 2 long wires.
   [INFO RSZ-0048] Inserted 3 buffers in 2 nets.

It built the scan enable tree with 272 buffers and repaired hold with
2,651. The global route had no overflow (12.18% of the resources), and the
global-route check passed at both corners:

.. code-block:: text

   grt electrical: max_slew at slow, 10000 pins read, 2669 scaled, wire ratio 1.890
   grt electrical: PASS at slow
   grt electrical: max_slew at fast, 10000 pins read, 14 scaled, wire ratio 1.690
   grt electrical: PASS at fast

The routed repair balanced ``core_clk`` from 40.1 / 29.2 ps to
24.3 / 22.9 ps with seven threshold swaps, the centre buffer among them,
and found nothing to repair. Every wire of its output equalled the routed
database's. The leakage stage took setup to its floor:

.. code-block:: text

   Routed: func setup 34.9 ps, func hold 6.9 ps, shift setup 4706.2 ps, shift hold 6.9 ps
   After: leakage 703.8 uW at TT, 1079.7 uW at SS (macros 644.5 uW)
   After: 56976 cells, SLVT 3110, LVT 7374, RVT 46492, SLVT share 5.5%
   After: func setup 20.0 ps, func hold 13.2 ps, shift setup 4679.4 ps, shift hold 13.2 ps
   After: core_clk skew slow 24.2 ps, fast 22.9 ps

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 0 of 9 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - R21 (release 1.4)
     - Source
   * - Setup at SS, func / shift
     - +20.0 / +4,679.4 ps
     - +20.0 / +4,687.9 ps
     - sign-off
   * - Hold at FF
     - +13.2 ps
     - +12.6 ps
     - sign-off
   * - Worst signal slew, SS / FF
     - 0.286 / 0.216 ns
     - 0.315 / 0.252 ns
     - sign-off ``electrical``
   * - Clock pin slew at TT
     - 40.5 ps
     - 37.6 ps
     - sign-off ``clocks``
   * - Port register skew, worst
     - 12.6 ps (``core_clk``, SS)
     - 10.4 ps
     - sign-off ``clocks``
   * - core_clk insertion and skew, SS / FF
     - 281.5 / 184.6 ps, 24.2 / 22.9 ps
     - 285.1 / 188.8 ps, 24.7 / 22.7 ps
     - ``scripts/check_clock.tcl``
   * - reg_clk insertion, SS / FF
     - 261.1 / 169.3 ps
     - 255.0 / 166.4 ps
     - ``scripts/check_clock.tcl``
   * - SRAM clock lead, SS / FF
     - 61.8 to 91.9 / 39.5 to 52.3 ps
     - 55.5 to 89.1 / 35.9 to 52.3 ps
     - ``scripts/check_clock.tcl``
   * - Power, workload at TT
     - 34.19 mW
     - 33.95 mW
     - sign-off
   * - Static drop, VDD / VSS
     - 0.85% / 0.84%
     - 0.75% / 0.82%
     - sign-off
   * - Global route
     - 0 overflow (12.18%)
     - 0 (12.09%)
     - ``scripts/check_overflow.py``
   * - Placed cells, synthesized cells
     - 56,976, 51,364
     - 54,953, 51,364
     - ``scripts/check_cells.py``, sign-off
   * - Standard-cell area
     - 7,174.4 um2
     - 6,967.7 um2
     - sign-off
   * - SLVT share
     - 5.5%
     - 3.4%
     - ``scripts/check_vt_share.py``
   * - Spare cells
     - 1,880 in 40 clusters, 3.30% of the cells, 2.58% of the area
     - none
     - ``scripts/check_spares.py``
   * - Scan chains
     - 605 in chains 0 and 1, 604 in the others, 40 spares out
     - the same
     - ``scripts/scan_shift.py``

``scripts/check_spares.py`` found every spare as planned, tied, unloaded
and in place, every flip-flop within 26.4 um of a spare of each kind, and
the fourth nearest cluster centre at most 58.4 um from any flip-flop, with
a least margin of zero ``NAND2x1`` and ``OA21x2`` for the clip flag's
change. The path from the ``core_clk`` pin to the centre buffer
(``scripts/clock_root.tcl``):

.. code-block:: text

   instance                     cell                          x, y (um)  loads   in (ps)  out (ps) farthest load (um)
   clock_trunk_root_0           BUFx12f_ASAP7_75t_SL     80.41,  44.55      4      22.3      44.3 87.0
   clock_trunk_centre           BUFx12_ASAP7_75t_R      160.76,  50.49      2      54.5     105.0 85.1
   clock_root: core_clk pin at 0.00, 44.61 um

The routed balance took the centre buffer to RVT here, so its output comes
later than R21's LVT one, while the latest flip-flop comes 3.6 ps earlier
at SS.

The shift SDC holds ``SE`` at 1 at every ``SDFH`` cell, the 40 spares
included, whose ``SE`` is tied low. OpenSTA warns on each (``STA-1521``,
propagated value 0 differs from the constraint) and keeps the tie, and no
check failed on it.

``r22_worst_paths.txt``, ``r22_congestion.txt`` and ``r22_clock.txt`` hold
the report excerpts, ``routed.png`` the layout picture
(``scripts/draw_layout.py`` on the final GDS), ``spares.png`` the spare
clusters (``scripts/draw_spares.py``) and ``r22_ir_vdd.png`` the drop map
of VDD (``scripts/draw_ir.py``). ``power_r22.txt`` splits the power.

Power is 0.24 mW above R21's, all of it in the combinational logic
(14.39 against 14.15 mW), where placement's repairs with margin added
buffers and raised fanout buffers to ``BUFx6f``. The spares draw only
leakage, as every input is tied. ``make mode-power`` was not run on R22.
