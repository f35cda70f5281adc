Run R17: the release run of 1.3
===============================

R17 is release 1.3's run: ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout of commit c9f7dd6 beside the locked limits, with an empty
build folder on 8 threads, then ``signoff run --release`` and ``make
views`` in the same checkout:

.. code-block:: sh

   git clone <repository> txlc-r17 && cd txlc-r17
   make signoff THREADS=8 SIGNOFF_ARGS=--record
   signoff run signoff/txlc.toml --release --out build/signoff-release -j 4
   make views THREADS=4

``make signoff`` took 66 minutes and ended with ``signoff: 1 of 8
failed``: every own script passed, and the sign-off run failed on one
check. Release 1.3 is therefore not signed off.

The flow
--------

The clock tree stage repeated trial C3 exactly. The routed repair
balanced ``core_clk`` with three swaps and found nothing to repair, and
the leakage stage took setup to its floor:

.. code-block:: text

   Clock balance of core_clk before: slow 37.5 ps, fast 26.2 ps
   Clock balance of core_clk after: slow 24.6 ps, fast 23.7 ps, 3 swaps
   Routed: func setup 39.8 ps, func hold 8.3 ps, shift setup 4699.2 ps, shift hold 10.4 ps
   No setup or hold slack below the margins on the routed database, nothing to repair.
   Before: leakage 775.5 uW at TT, 1530.2 uW at SS (macros 644.5 uW)
   Before: 53881 cells, SLVT 9687, LVT 7777, RVT 36417, SLVT share 18.0%
   Before: 34 pins over their slew or capacitance limit
   Swapped 14657 cells, now 11720 R, 2937 L.
   After: leakage 690.6 uW at TT, 987.6 uW at SS (macros 644.5 uW)
   After: 53881 cells, SLVT 2193, LVT 3551, RVT 48137, SLVT share 4.1%
   After: func setup 20.0 ps, func hold 13.0 ps, shift setup 4675.9 ps, shift hold 13.4 ps
   compare_wires: 54543 nets, 54543 unchanged, 0 expected changes, 0 unexpected changes

The standard cells' leakage at TT fell from 131.0 to 46.1 uW and at SS
from 885.7 to 343.1 uW. The 34 pins over a limit before the leakage stage
are the slew miss below, which the stage left as it found it.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL txlc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed, 127 s
           fail slew/func/SS: 7 pins over; worst _91729_/A1 0.3206 ns (at most 0.32), _91800_/A1 0.3206 ns (at most 0.32)
           fail slew/func/TT: 11 pins over; worst _91729_/A1 0.3224 ns (at most 0.32), _91800_/A1 0.3224 ns (at most 0.32)
           fail slew/func/FF: 34 pins over; worst _91729_/A1 0.3415 ns (at most 0.32), _91800_/A1 0.3415 ns (at most 0.32)

The release bars gave the same single failure, with the locked limits
and the record that the run had just written:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL txlc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The pins are 34 of the 112 loads of ``net3805``, driven by ``place3806``
(``BUFx10_ASAP7_75t_L``), the select of the residual read multiplexer of
the capture beside the pillars. Placement's repair buffered the net to
its estimate, and the routed wire sets the slope at the far loads. Three
attempts missed it, and ``tb/pending`` lists the check:

.. list-table::
   :header-rows: 1

   * - Run
     - Attempt
     - Result
   * - E17
     - the routed repair runs ``repair_design`` on the extracted parasitics (commit 47e1b36), on a copy of R17's routed database
     - one buffer in the net; its two nets rerouted with 54,374 wires held left 7 markers, and the stage stopped
   * - E18
     - the routed repair swaps each driver to its faster flavor (commit 2cd8898), same database
     - ``place3806`` to SLVT: 34 pins over, then 33
   * - R20
     - a 20% slew margin for ``repair_design`` from placement on (commit 37ac8c7), clean checkout
     - 22 buffers in 10 nets at placement, but 44 pins over at FF (0.3616 ns) and 23 at SS once routed, and the ``reg_clk`` balance swap left a leaf at 87.6 ps of clock pin slew at TT

The flow returned to release 1.3's scripts after R20 (commit 5092f59).
A fix needs the net split before routing by its length or fanout, which
no run has tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - Source
   * - Setup at SS, func / shift
     - +20.0 / +4,675.9 ps
     - sign-off
   * - Hold at FF, func and shift
     - +13.3 ps
     - sign-off
   * - ``core_clk`` insertion at SS / FF, skew
     - 276.1 / 183.7 ps, 24.5 / 23.6 ps
     - ``scripts/check_clock.tcl``
   * - ``reg_clk`` insertion at SS / FF, skew
     - 275.0 / 177.0 ps, 14.1 / 13.6 ps
     - ``scripts/check_clock.tcl``
   * - SRAM clock lead on the flip-flops' median, SS / FF
     - 53.5 to 59.0 / 28.8 to 42.2 ps
     - ``scripts/check_clock.tcl``
   * - Clock pin slew at TT
     - 49.1 ps
     - sign-off
   * - Power on the workload, TT
     - 33.47 mW
     - sign-off
   * - Static drop, worst rail
     - 0.91% (6.3 mV)
     - sign-off
   * - Global route
     - no overflow, 11.97%
     - ``scripts/check_overflow.py``
   * - Router markers, DRC
     - 0, 0
     - sign-off
   * - Placed cells, synthesized cells
     - 53,881, 50,120
     - ``scripts/check_cells.py``, sign-off
   * - SLVT share
     - 4.1%
     - ``scripts/check_vt_share.py``
   * - Scan chains
     - 4,826 flip-flops, 604 in chains 0 and 1, 603 in the others
     - ``scripts/scan_shift.py``

``r17_worst_paths.txt``, ``r17_congestion.txt`` and ``r17_clock.txt`` hold
the report excerpts, ``routed.png`` the layout picture
(``scripts/draw_layout.py``) and ``r17_ir_vdd.png`` the drop map of VDD
(``scripts/draw_ir.py``). ``power_r17.txt`` splits the power
(``power.rst``).

Views
-----

``make views`` at commit c9f7dd6 stopped in the SS shift model:

.. code-block:: text

   early_model: FAIL (scan_out[7] has no timing group)

Chain 7 ends on a history flip-flop behind a clock gate, and the views
script held ``test_mode`` at 1, so OpenSTA passed no clock edge through
the gate and left the chain's last flip-flop unclocked. The views script
now leaves ``test_mode`` free in the shift models, and the views of R17's
database were written with it (``make view-set`` with ``VIEW_RESULTS`` on
R17's results):

.. code-block:: text

   txlc.lef: OK
   txlc_pins.csv: OK
   FAIL shift ss scan inputs setup: no port timed in one of the two (scan_in[7], scan_in[6])
   FAIL shift ss scan outputs setup: no port timed in one of the two (scan_out[7])
   views: FAIL (8 checks failed)

The LEF and the pin order file are byte-equal to release 1.2's
(``flow/frozen_views.sha256``), and 164 of the 172 view checks passed,
the model pairs within 0.4 ps of flat timing. The 8 failures are the
shift mode's setup and hold at ``scan_in[6]``, ``scan_in[7]`` and
``scan_out[7]`` at SS and FF: chains 6 and 7 start or end on history
flip-flops behind clock gates, and the check's flat timing holds
``test_mode`` at 1 as the stand-alone shift SDC does, so OpenSTA leaves
those ports untimed while the models time them. ``tb/pending`` lists the
check. Sign-off times the gated flip-flops in the shift mode itself and
passed its slack check.
