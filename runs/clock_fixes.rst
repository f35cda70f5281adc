Runs B1 to B4 and E1: fixes for run R2's sign-off misses
=======================================================

B1 to B4 repeated the clock tree of run R2 from its placed database
(RTL 0cd36d0) with one set of fixes for each miss of R2's sign-off run,
and B4 went on to global route. E1 tried the routed repair stage on R2's
routed database. All ran on 8 threads (E1 on 7). Figures are the flow's
own timing with placement or global-route parasitics, so they are
estimates for sign-off.

Fixes
-----

- Clock pin slew, 77.8 ps at TT: sink clusters of 24 within 45 um in
  ``CTS_ARGS`` (was 40 within 80 um). The tree builder made 179 clusters
  instead of 107, and each leaf drives 24 flip-flops with 20 to 23 fF.
- Early clock gate branches: ``cts_finish.tcl`` measures the mean arrival
  at SS of the registers below each of the ten clock gates against that
  of the free ``core_clk`` registers, and puts delay buffers ahead of a
  gate's clock pin until the gap is under 10 ps.
- Shift hold, -163 ps on the ``reg_clk`` to ``core_clk`` paths: a chain
  of ``BUFx4`` delay buffers at the ``reg_clk`` root brings its mean
  register arrival to ``core_clk``'s, and a hold and removal repair pass
  runs with ``constraints/shift.sdc`` read over the functional
  constraints (``flow/timing_modes.tcl``), before a last functional
  repair.
- ``scan_out`` without port buffers: a ``BUFx4`` on each port after the
  tree, 2 um inside the pin.
- The routed repair stage (``flow/eco.tcl``, ``make eco``) times both
  modes on extracted parasitics and repairs only when a slack is
  negative.

.. list-table:: Clock tree and global route, against R2 at the same stages
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS / hold at FF (ps)
     - Hold buffers
     - Cells
     - Result
   * - B1
     - all fixes, ``HOLD_SLACK_MARGIN`` 20 ps
     - +31.3 / +20.0 (tree)
     - 6,418
     - over 57,200
     - hold before repair -99.8 ps at a capture SRAM's ``wd_in``
   * - B2
     - SRAM clock buffer fed one tree level higher
     - stopped
     -
     -
     - -127.1 ps before repair, worse, stopped
   * - B3
     - B1 with R2's SRAM clock buffers
     - +31.0 / +20.0 (tree)
     - 6,101
     - 57,323
     - fails the project's cell check (52,000 within 10%)
   * - B4
     - B3 with ``HOLD_SLACK_MARGIN`` 15 ps
     - +7.6 / +9.4 (global route)
     - 4,347 + 164
     - 55,736
     - taken for run R3

B2's buffer at a higher branch drove 75 to 130 um of wire to the capture
macros' clock pins, which sit at the top edge of the macros, and came
later than a buffer at the pin. A margin of 20 ps cost 1,750 hold buffers
and the cell budget, so the margin stayed at 15 ps and the routed repair
stage takes the rest.

B4 at global route, against R2 (own probe: global-route parasitics,
M5 clock wires, SS, no derate):

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - B4
   * - ``core_clk`` mean, 5th to 95th percentile (ps)
     - 268.8, 256.7 to 277.3
     - 274.0, 264.9 to 281.2
   * - Spread, flip-flops / all sinks (ps)
     - 68.9 / 68.9
     - 54.4 / 69.7
   * - Worst clock pin slew at SS (ps)
     - 114.6
     - 61.1
   * - ``reg_clk`` arrival (ps)
     - 63.3 to 66.3
     - 299.5 to 302.5
   * - Shift hold / removal of the raw resets (ps)
     - -163 / -25 (sign-off)
     - +9.4 / +19.5
   * - Overflow
     - 0 (12.21%)
     - 0 (12.31%)

The skew is still led by the three capture SRAM clock pins (322 to 330 ps)
and by ``u_capture.read_memory_held[0]`` at the east end, while 90% of the
flip-flops lie within 16 ps.

E1: routed repair on R2
-----------------------

On R2's routed database the stage's first timing equalled sign-off's:

.. code-block:: text

   Routed: func setup 37.2 ps, func hold -1.3 ps, shift setup 4789.6 ps, shift hold -163.3 ps

Repair put in 30 hold buffers for 157 shift endpoints and 2 for the
functional one. Detailed routing of the changed nets alone stopped twice
with ``checkConnectivity break`` on about 1,250 untouched nets and then
crashed, so the stage takes off every wire and routes the block again
(50 minutes on 7 threads, no marker left). That moved the clock nets too:

.. code-block:: text

   Repaired: func setup 35.6 ps, func hold 10.3 ps, shift setup 4789.6 ps, shift hold -22.5 ps

The functional hold was repaired, but the shift hold lost 27 ps to the new
clock routes. A reroute that keeps the clock wires, or an incremental one,
is still open, and the stage is only worth running for a few
endpoints.
