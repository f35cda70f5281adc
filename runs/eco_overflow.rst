Runs R23, E19, E20 and R24: the overflow qualification ECO
==========================================================

Release 1.6 mends ``STATUS.OVERFLOW`` in metal on release 1.5's routed
block. The overflow term of the canceller was
``queue_count == 3 && !pop``. The queue holds a third entry for one cycle
when an estimate arrives at a queue of two, and ``pop`` holds
``CTRL.ENABLE`` through ``pair_now`` while the term did not. When the core
performed a write that cleared ``CTRL.ENABLE`` in the estimate's arrival
cycle, the next cycle saw the third entry, no ``pop``, and set the sticky
bit at the same edge that emptied the queue. ``eco/overflow.patch`` adds
``enable`` to the term. No other flag reads the third entry: ``pop``,
``underrun``, ``clip`` and ``use_estimate`` go through ``pair_now``, and
``push`` holds ``enable`` itself.

The case and its probe
----------------------

``+test=enable_clear`` (``case_enable_clear`` in ``tests/gen_cases.py``)
sets ``D`` = 0 and ``G`` = 14 with carriers every 9 cycles and each
receive sample 40 cycles after its carrier, so that from the fourth
receive sample on every arrival meets a queue of two while a receive
sample takes from it. It then clears ``CTRL.ENABLE``, reads STATUS and
clears ``OVERFLOW``, 72 times, with the traffic stepped over 18 cycles
against a fixed write window, in four passes. The write is performed in
the same cycle of nearly every trial, so two trials of each pass meet an
arrival. ``tests/txlc_enable_clear_probe.sv``, bound into the canceller,
counts the cycles in which ``CTRL.ENABLE`` is already low while the queue
holds a third entry for a receive sample, and fails the run below four.

.. list-table:: ``+test=enable_clear`` on the locked bench
   :header-rows: 1

   * - RTL
     - Result
     - Race cycles counted
   * - release 1.5 (``rtl/``)
     - ``BENCH FAIL enable_clear: 8 errors``, the first ``cycle 4439: read of 0x0003 gave 0x00000004, expected 0x00000000``
     - 8
   * - release 1.6 (patched copy)
     - ``BENCH PASS``
     - 8
   * - release 1.6, traffic moved 12 samples later in a scratch copy of the case
     - ``BENCH FAIL enable_clear: 0 race cycles`` from the probe, after the bench's ``BENCH PASS``
     - 0

The case was first laid out with the write window swept from -6 to +7
cycles. That layout met the race in none of its 42 trials, because the
write landed in cycles 147/148, 153/154 and 158/159 against arrivals at
146, 155 and 164, and release 1.5 passed it. Holding the window and
moving the traffic fixed that. At LANES = 6, which sign-off cannot run,
the 36-clear version failed on release 1.5 and passed on release 1.6 in
scratch copies with the default changed.

The ECO
-------

``eco/overflow_eco.tcl`` runs on a copy of release 1.5's
``6_final.odb``. It finds the OA21 that drives STATUS bit 2's D input and
the input of it whose cone holds both queue count registers
(``_33203_``, the overflow term), and the enable register's QN net
(``_00369_``). It checks that QN is ``CTRL.ENABLE`` inverted by finding
the queue's clear gate, which reads both, and takes the nearest cluster
with a free ``INVx2`` and ``AND2x2``: ``spare_c17``, 7.2 um in all from
the three cells' mean point. It frees both spares from their tie net,
connects ``INVx2`` on QN and ``AND2x2`` on the term and the inverter,
moves the OA21's input to the AND2's output, checks every new wire
against the 60 um split (the longest, enable register to inverter, is
9.7 um), and reroutes the five nets that changed with every other wire
held, as ``flow/eco_route.tcl`` does for the routed repair. M6 and M7 stay
closed to the reroute. The used spares and their tie net are held
dont_touch again. Neither the routed clock balance, the repair nor the
leakage stage runs, and the final stage extracts the block and writes the
GDS.

::

   Overflow term _33203_ on _78853_/A1, CTRL.ENABLE inverted on _00369_.
   Using spare_c17_invx2_0 and spare_c17_and2x2_5, 7.2 um in all from the cells' mean point.
   Rerouting 4 nets of 2 changed cells.
   Detailed route left 0 markers.
   0 held wires differ after the route.
   ECO wrote 5_route.odb with 5 rerouted nets.
   compare_wires: 55919 nets, 55914 unchanged, 5 expected changes, 0 unexpected changes
   compare_wires: 491 of 491 clock nets unchanged, 0 of the unchanged nets coded anew

The guards were seen to fail once each on a scratch copy of the script:
with the enable register replaced by ``u_regs.gap[0]`` it stops with
"CTRL.ENABLE's QN net _00000_ meets the overflow term at no gate", and
with the wire limit lowered to 3 um it stops with "spare_c17_invx2_0 lies
9.7 um from u_regs.enable$_SDFFE_PN0P_".

Runs
----

R23 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
5a68b43 (release 1.5) with an empty build folder on 8 threads. It gave
SIGNOFF PASS, all nine own scripts passed, and the figures it recorded
equal R22's row of ``runs/signoff.csv``. Its final database is the start
of E19 and E20.

E19 was the first ECO run, in the development tree. It routed with no
marker and changed five nets, and its sign-off passed ``frozen``
(``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``, with no exception), ``equiv`` against the patched RTL's
synthesis, ``lvs``, ``drc``, ``routing``, ``slack``, ``gatesim``,
``mutants`` and ``coverage``, and failed two checks. ``design`` counted
13 bench runs against the limit of 12, because the design file of that
tree still listed ``+test=enable_clear`` in the locked bench's runs, so
the case moved to an extra bench. ``record`` had no row for the ECO's
configuration yet. ``scripts/check_spares.py --used`` failed its placed
item, because the script left the two used spares without dont_touch
(DR53).

E20 ran the script as released, after the review's fixes (DR53, DR56,
DR57). Its route equals E19's in every net that the comparison reads,
``scripts/check_spares.py --used`` passed, and ``design``, ``bench``,
``coverage``, ``frozen`` and ``equiv`` passed with the case as an extra
bench, its probe counting eight race cycles.

R24 is the release run of 1.6: ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of c51b4d9 with an empty build folder on 8 threads.
It rebuilt release 1.5, whose final database is byte-equal to R23's, and
made the ECO, whose routed database is byte-equal to E20's. Its lines:

::

   compare_wires: 55919 nets, 55914 unchanged, 5 expected changes, 0 unexpected changes
   compare_wires: 491 of 491 clock nets unchanged, 0 of the unchanged nets coded anew
   SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txlc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spares: PASS (1,880 cells in 40 clusters as planned, 2 of them used, the rest tied and unloaded, all fixed; ...)
   signoff: 0 of 18 failed

``signoff run --release`` in the same checkout gave ``SIGNOFF PASS txlc:
29 passed`` and ``SIGNOFF PASS txlc-eco: 30 passed``, and ``make views``
passed 172 of 172 checks with the LEF and pin order equal to release
1.2's. ``frozen`` reported 0 changes on each kept item and the figures 0 cells
added, removed, resized and moved, and 5 nets rerouted, within the goals
set before E19. The resynthesis of the patched RTL, which is only the
equivalence reference, has 52,545 cells against release 1.5's 51,364,
because ABC maps the changed cone afresh.

Timing through the spares
-------------------------

``eco/eco_paths.tcl`` on R24's ECO database (OpenSTA with the flow's
constraints and the extracted parasitics, no derates) gives these paths,
the same as on E20's (``r24_eco_paths.txt``). Sign-off's derated worst
slacks are in the table below.

::

   Startpoint: u_regs.gap[1]$_SDFFE_PN0P_ ... Endpoint: u_regs.sticky[2]$_SDFF_PN0_  (max, slow)
     708.8 ^ _78607_/Y (AND3x1_ASAP7_75t_R)
     736.1 ^ spare_c17_and2x2_5/Y (AND2x2_ASAP7_75t_L)
     767.4 ^ _78853_/Y (OA21x2_ASAP7_75t_R)
    1149.6   data required time
     382.2   slack (MET)
   Startpoint: u_regs.enable$_SDFFE_PN0P_ ... Endpoint: u_regs.sticky[2]$_SDFF_PN0_  (min, fast)
     216.0 ^ u_regs.enable$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
     222.4 v spare_c17_invx2_0/Y (INVx2_ASAP7_75t_L)
     234.4 v spare_c17_and2x2_5/Y (AND2x2_ASAP7_75t_L)
     249.5 v _78853_/Y (OA21x2_ASAP7_75t_R)
      72.8   slack (MET)

Figures
-------

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - R22 (release 1.5)
     - R24 (release 1.6)
   * - Cells added, removed, moved, resized
     - not an ECO
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 8)
     - not an ECO
     - 5
   * - Setup at SS, func / shift
     - +20.0 / +4,679.4 ps
     - +20.0 / +4,679.4 ps
   * - Hold at FF
     - +13.2 ps
     - +13.2 ps
   * - Power on the workload
     - 34.19 mW
     - 34.19 mW
   * - Static drop, VDD / VSS
     - 0.85% / 0.84%
     - 0.85% / 0.84%
   * - Worst slew at SS
     - 0.286 ns
     - 0.286 ns
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
   * - Global route overflow (R24: a fresh route of the ECO database)
     - 0 overflow (12.18%)
     - 0 overflow (12.21%)
   * - ``core_clk`` insertion and skew, SS
     - 281.5 ps, 24.2 ps
     - 281.5 ps, 24.2 ps
   * - Wire length, vias
     - 268,753 um, 510,266
     - 268,759 um, 510,278

Not checked: ``gatesim`` runs the design's own bench only, so the case
ran on RTL and not on a netlist. Equivalence proves the ECO's netlist
equal to the patched RTL's synthesis, and ``rtl`` to the patched RTL.
``--release`` does not count an extra bench. The case holds a receive
sample in every race cycle, so the clear against a queue of two with no
receive sample in that cycle, which release 1.5 also flagged, was seen
only in the review's unit simulation of the canceller (DR55). Sign-off's
mutant draw on release 1.6 in E19 took two mutants of the patched line
(``enable && queue_count == 2'd3`` inverted, and ``!pop`` stuck at 0),
which the locked bench's own runs caught. No mutant dropped ``enable``
alone.
