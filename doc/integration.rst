TXLC integration notes
======================

TXLC is placed eight times on the chip, one copy per receive path, in the
slot between the transmit front end to the north and the receive front end
to the south. These notes give what you need to place, connect, power,
time and test the block at the top level. Every figure names the run that
gave it (see the run records). The fakeram macros have only typical
timing views, so every timing, power and drop figure of the block is an
estimate until their corner views replace them.

Outline and orientation
-----------------------

The die is 344.52 x 89.37 um (30,789.8 um\ :sup:`2`) and is frozen with
the RTL. The core runs from (2.16, 2.16) to (342.36, 87.21) um. The
block's pins lie on three edges, and the neighbours fix those sides: the
carrier inputs face the transmit front end on the north edge, the receive
and residual buses face the receive front end on the south edge, and the
register port, clocks, resets and scan are on the west edge. The east edge
has no pins.

.. table:: Orientations of a copy

   ===========  ================================================================
   Orientation  Use
   ===========  ================================================================
   R0           the drawn orientation, for every copy whose control bus comes
                from the west
   MY           mirrored about the vertical axis: the west pins move to the east
                edge, and the order of the north and south pins runs east to west.
                Use it only where both front ends are mirrored too. A pin at
                offset x lies at 344.52 - x.
   MX, R180     swap north and south, which the slot does not allow
   R90, R270    not allowed: the SRAM macros must keep their row direction
   ===========  ================================================================

Place every copy on the top's placement and routing grids, so that the
block's pins and M7 straps stay on track.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final database of ``make signoff``. Each view that depends on a corner is
written in an OpenROAD session of its own with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output
and hides hold misses at the top. The timing models are written without
a driving cell on the clock ports, which would otherwise be counted into
every arc.

.. table:: Hand-off views in ``build/views/``

   ==================================================  ===============================================================
   File                                                Content
   ==================================================  ===============================================================
   ``txlc.gds``                                        layout, the fakeram macros as empty cells that the top merges
   ``txlc.lef``                                        abstract: pins, supply pins on M7, M1 to M7 obstructed, nothing
                                                       on M8 or M9
   ``txlc.v``                                          routed netlist with the scan chains
   ``txlc.spef``                                       extracted parasitics of the routed block
   ``txlc_pins.csv``                                   pin order: each pin's edge, layer and centre from the die's
                                                       lower left corner
   ``txlc_ss.lib``, ``txlc_ff.lib``                    functional timing models, latest clock-to-output arcs
   ``txlc_ss_early.lib``, ``txlc_ff_early.lib``        functional timing models, earliest clock-to-output arcs
   ``txlc_shift_ss.lib``, ``txlc_shift_ff.lib``        scan shift timing models, latest arcs, with their ``_early``
                                                       twins
   ``txlc_func_ss.sdc``, ``txlc_func_ff.sdc``          stand-alone functional constraints, one corner each
   ``txlc_shift_ss.sdc``, ``txlc_shift_ff.sdc``        stand-alone scan shift constraints, one corner each
   ==================================================  ===============================================================

Releases 1.3 to 1.5 were each laid out again from their RTL on release
1.2's outline, pins and pin order, and release 1.6 is release 1.5's
layout with a change in metal alone. ``make views`` checks that the
``txlc.lef`` and ``txlc_pins.csv`` of each are byte-equal to release
1.2's (and so to 1.1's). A top that holds release 1.2 or later keeps its
floorplan, LEF and pin placement, and takes release 1.6's Liberty pairs,
netlist, SPEF, GDS and stand-alone SDC. The function at the ports and
registers is release 1.2's, except that from release 1.6 a clear of
``CTRL.ENABLE`` never sets ``STATUS.OVERFLOW`` (interface, Status bits).

What a top updates from release 1.5 to release 1.6:

- The GDS, whose base layers, cells and fill are release 1.5's. Only
  metal and vias change, on five nets around two spare cells of cluster
  ``spare_c17``, which now form part of the logic.
- The netlist, in which ``spare_c17_invx2_0`` and ``spare_c17_and2x2_5``
  are connected, and the SPEF.
- The Liberty pairs and the stand-alone SDC. The block's clock tree is
  unchanged, but the extracted parasitics move the models' arcs by up to
  0.64 ps at SS and 0.43 ps at FF. The port budgets of the functional SS
  constraints count from another register nearest the mean ``core_clk``
  arrival, whose late arrival is 1.8 ps earlier and early arrival 1.8 ps
  later (run E20 against release 1.5's database, views of both).
- The 1,878 spares that are left stay tied and unloaded, and a top's LVS
  and equivalence check must accept them as before.

What a top updates from release 1.4 to release 1.5:

- The netlist, the Liberty pairs, the SPEF and the GDS, and the
  stand-alone SDC, whose port delays count from the new clock arrivals.
  The LEF and the pin order file keep their content, and the scan chains
  keep their lengths (605, 605 and six of 604) and ports.
- The netlist and the GDS hold 1,880 spare cells (``spare_c00_*`` to
  ``spare_c39_*``) with every input tied low and every output open. They
  change no function, and a top's LVS and equivalence check must accept
  them as they are. A later metal-only change of the block connects some
  of them and keeps every base layer.
- The clock arrivals, as section Clocks gives. The mean ``core_clk``
  arrival is 3.1 ps earlier at SS (4.3 ps at TT, 4.8 ps at FF) and the
  mean ``reg_clk`` arrival 6.7 ps later (5.1 ps, 4.0 ps), so a top
  balanced to release 1.4's views moves its clocks to the block by those
  amounts.

Read each corner's models as a pair, after the standard-cell libraries of
that corner: the plain model with ``read_liberty -max`` and the ``_early``
model with ``read_liberty -min``. ``write_timing_model`` builds every
clock-to-output arc from the block's latest path, so the plain model alone
is optimistic for hold at the outputs (by up to 19 ps at SS and 11 ps at
FF in run R3). The early model has the same input checks and the arcs of
the shortest paths. The functional models hold ``scan_en`` and
``test_mode`` low. The shift models and the stand-alone shift constraints
hold ``test_mode`` high at its port and ``scan_en`` high at the ``SE`` pins
of the scan flip-flops, and leave the ``scan_en`` port free, because
OpenSTA passes no clock edge through an ASAP7 ``ICGx1`` whose ``SE`` is
held at 1 and would leave every flip-flop behind a clock gate untimed. The models carry no
derates, so apply the 5% on-chip variation and the macros' 10% at the top.
A Liberty check arc cannot express the ``set_max_delay
-ignore_clock_latency`` on the raw resets, so bound ``core_rst_n`` and
``reg_rst_n`` on the netlist and SPEF. ``make views`` ends with
``scripts/check_views.py``, which reads the LEF back and compares the
interface timing of every model pair with flat timing of the routed block
(``runs/views.rst``).

Pins
----

The pins follow the neighbours' bus order. North and south pins are on M5
and M7, alternately, at a pitch of 0.384 um, and west pins on M4 and M6.
``core_clk`` sits alone at the middle of the west edge, 0.16 um wide on
M6 like the clock trunk that starts at it. The pin order file
``build/views/txlc_pins.csv`` gives each pin's edge, layer and centre, and
the table below gives the same for the database of run R6, which the
release runs R10 and R14 repeated (R14: 0.97% and 1.28%).

.. include:: pin_table.rst

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide, VDD and VSS
every 10.8 um along the block. M8 and M9 are free for the top's grid. The
block's drop analysis assumes that the top runs horizontal M8 straps for
each rail at a 21.6 um pitch (VDD at y = 10.8 um + k x 21.6 um, VSS
10.8 um above each) and feeds the block where they cross its M7 straps,
124 points on VDD and 128 on VSS. Your M8 straps must cross the M7 straps
there, or closer together. A coarser top grid raises the block's drop.

.. table:: Supply figures (estimates: typical-only SRAM views)

   ==========================================  ===========================================
   Figure                                      Value
   ==========================================  ===========================================
   Power on the sustained workload, TT         34.2 mW by sign-off (run R22), of it 6.9 mW
                                               the drop analysis' fixed macro figures
   Static drop of the block, VDD / VSS         0.85% / 0.84% (6.0 / 5.9 mV), run R22
   ==========================================  ===========================================

The block's power changes with what it does, because it gates the clocks
of its SRAMs, its history line and its pruning table. The project's own
estimate (``make mode-power``: a gate-level run of the final netlist,
activity cut to the active window, TT with the routed parasitics, no
glitches and no fixed macro figures) gives these figures for run R21,
release 1.4. It was not run on release 1.5, whose workload power by
sign-off is 0.24 mW higher.

.. table:: Own power estimate per mode, run R21, TT (mW)

   ========================================  ========  ==========================================
   Activity                                  Total     Capture unit (three memories)
   ========================================  ========  ==========================================
   Sustained workload, one sample per 8      31.0      0.59 (0.13 each, no capture running)
   cycles, no capture
   Capture run at 122.88 MS/s, from the      32.4      0.97 (0.21 each)
   first to the last capture write
   ========================================  ========  ==========================================

A running capture adds about 0.4 mW in the capture unit. The rest of the
gap between the two runs comes from their different stream data and
cadence, not from the capture. Release 1.2, whose SRAMs were clocked in
every cycle, gave 45.8 mW on the workload and 47.2 mW on the capture run
by the same script. The saving rests on the fakeram Liberty, which charges
1.345 pJ on every clock edge of a macro and almost nothing for an access.
A compiled SRAM whose Liberty charges a deselected cycle less than a
selected one would show a smaller saving, and a top should budget the
macros from its own SRAM views.

In run R22 the worst drop of VDD sits beside the west edge of the ring
macro, at (113.8, 61.8) um, at a clock buffer below the trunk tap
``clock_trunk_tap_1``, and that of VSS on the south edge at
(140.2, 6.5) um, at a hold buffer beside the coefficient macro.

The drop limit is 3% of the supply on each rail for the block and the top
together, since their drops add. The block's grid is designed for 2%.

Clocks
------

``core_clk`` (941.176 ps) and ``reg_clk`` (5 ns) are asynchronous in
functional mode. In scan shift both run at 10 ns in phase from the tester.
Both enter on the west edge, ``core_clk`` at its middle. Inside the block
``core_clk`` runs on a trunk along the middle row to four taps with local
trees, and the SRAM clock pins are clocked ahead of the flip-flops to
cover the macros' hold.

.. table:: Clock arrivals of release 1.5 (run R22), routed (latest and median from ``scripts/check_clock.tcl`` without derates, mean from sign-off)

   ============  =======================  =======================  ============================
   Clock         Latest flip-flop, SS/FF  Median, SS/FF            Mean used by the port
                                                                   budgets, SS/TT/FF
   ============  =======================  =======================  ============================
   ``core_clk``  281.5 / 184.6 ps         269.2 / 171.9 ps         263.2 / 201.9 / 168.3 ps
   ``reg_clk``   261.1 / 169.3 ps         256.3 / 166.0 ps         253.5 / 195.5 / 163.7 ps
   ============  =======================  =======================  ============================

The ``core_clk`` flip-flops spread over 24.2 ps at SS and 22.9 ps at FF
(goal 30 ps). Against release 1.4 (run R21: 266.3 / 206.2 / 173.1 ps for
``core_clk`` and 246.8 / 190.4 / 159.7 ps for ``reg_clk``), the mean
``core_clk`` arrival is 3.1 ps earlier at SS, 4.3 ps at TT and 4.8 ps at
FF, and the mean ``reg_clk`` arrival 6.7 ps later at SS, 5.1 ps at TT and
4.0 ps at FF. Release 1.5's trunk script places the root buffer between
the pin and the centre buffer itself, where the tree builder's wire repair
used to put one. A top balanced to release 1.4's views must move its
clocks to the block by these amounts. The SRAM clock pins arrive 61.8 to
91.9 ps ahead of the flip-flops' median at SS and 39.5 to 52.3 ps at FF,
on purpose, to cover the macros' hold. The capture memories lead by the
most (87.7 to 91.9 ps at SS). The block's internal hold margin at FF is
+13.2 ps in both modes, from sign-off.

Treat the mean arrival in the table as the block's clock latency when you
balance your tree: the port budgets below count from it, so your
flip-flops that talk to the block must see their clock at the block's pin
plus that latency. A copy inside a hierarchy can lose a few picoseconds
of hold against the block timed alone, and the block leaves 13.2 ps at FF,
so time the top flat with the block's netlist and SPEF, or keep that
margin in your own paths.

Port budgets
------------

The block was closed against these budgets, measured from the mean clock
arrival at the block's flip-flops of the port's clock. The top must
deliver each input within its budget and take each output within its
budget, with every input driven as strongly as a ``BUFx4`` (LVT) and every
output loaded with at most 4 fF.

.. table:: Port budgets, functional mode

   ==========================================  =========  ============================  ============================
   Ports                                       Clock      Input arrives (ps)            Output delay outside (ps)
   ==========================================  =========  ============================  ============================
   ``car1_*``, ``car2_*``, ``rx_*``            core_clk   0 to 376 after the edge
   ``res_valid``, ``res_data``                 core_clk                                 at most 423, at least 0
   ``reg_req``, ``reg_we``, ``reg_addr``,      reg_clk    0 to 2,500 after the edge
   ``reg_wdata``
   ``reg_ack``, ``reg_rdata``                  reg_clk                                  at most 2,500, at least 0
   ``scan_in[7:1]``, ``scan_en``,              core_clk   0 to 376 after the edge
   ``test_mode``
   ``scan_in[0]``                              reg_clk    0 to 376 after the edge
   ``scan_out``                                core_clk                                 at most 423, at least 0
   ==========================================  =========  ============================  ============================

An output delay of at most 423 ps means that the block drives the output
so that it is valid 423 ps before the next edge at the block's flip-flops,
and the top must use at most that much. The raw resets are bounded to one
period of their own clock (941 ps for ``core_rst_n``, 5 ns for
``reg_rst_n``) from the port to the reset synchronizers, with no hold
check, because the release is synchronized. The register port's request,
address and data cross to ``core_clk`` under a two flip-flop synchronizer
and are bounded to 1.5 ``core_clk`` periods, and the acknowledge and read
data return bounded to one. In scan shift every port has 4 ns each way
against the 10 ns clocks. The hand-off constraints of ``make views`` give
all of this as numbers, with the reason for every exception.

Resets
------

Each reset port clears its domain's reset synchronizer asynchronously, and
the domain's flip-flops take their reset values at the third edge of its
own clock after the port falls, so both clocks must run during a reset.
A domain leaves reset four cycles of its own clock after the port rises.
The register master shares ``reg_rst_n`` and must hold ``reg_req`` low
from the fall of ``reg_rst_n`` until four ``reg_clk`` cycles after its
rise. ``core_rst_n`` alone clears the datapath, the registers and the
capture and leaves the register port running, and ``reg_rst_n`` alone
clears the register port while the core keeps running. The *TXLC
interface* (section Resets) gives the outcome of each case, and its
register map is in the section Registers.

Test
----

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` and ``test_mode`` high, at 10 ns with both clock ports in
phase. ASAP7's scan flip-flop has only an inverted output, so a chain
inverts at every stage, and its output is inverted when the number of
stages is odd. Chain 0 begins with the ``reg_clk`` flip-flops and a
lockup latch (``DLLx1`` on ``reg_clk``). No chain ends on a
synchronizer's first stage, and the reset synchronizers stay out of the
chains, bypassed by ``test_mode``.

Every clock gate takes ``scan_en`` as its test enable, from release 1.4
on. While ``scan_en`` is high every gate is open and the chains shift
through the gated flip-flops. In a capture cycle (``scan_en`` low,
``test_mode`` high) each gate passes the edge only under its functional
enable, so a gated flip-flop whose enable is low keeps its shifted-in
value, and a pattern must expect that. The SRAMs stay out of the chains
and take a capture edge only through their gates. With ``test_mode``
high each domain leaves reset two cycles of its own clock after its port
rises, not four.

.. table:: Scan chains of releases 1.4 and 1.5 (``scripts/scan_shift.py`` on the final netlists of runs R21 and R22, which gave the same chains)

   =======  =================================  =============  ================================
   Chain    Flip-flops                         Output         First and last element
   =======  =================================  =============  ================================
   0        605 (79 on ``reg_clk``, a latch)   inverted       ``reg_reset_pipe[0]``,
                                                              ``g_lane[0].u_lane.basis_q[10]``
   1        605                                inverted       ``g_lane[0].u_lane.qi_high[14]``,
                                                              ``g_lane[0].u_lane.ii_high[14]``
   2        604                                not inverted   ``g_lane[0].u_lane.iq_high[10]``,
                                                              ``g_lane[0].u_lane.ii_high[11]``
   3        604                                not inverted   ``g_lane[1].u_lane.basis_q[9]``,
                                                              ``g_lane[1].u_lane.iq_high[9]``
   4        604                                not inverted   ``g_lane[1].u_lane.iq_high[11]``,
                                                              ``g_lane[1].u_lane.iq_high[4]``
   5        604                                not inverted   ``g_lane[1].u_lane.qi_high[1]``,
                                                              ``g_lane[1].u_lane.qq_high[2]``
   6        604                                not inverted   ``g_lane[1].u_lane.conjugate_i[5]``,
                                                              ``g_lane[1].u_lane.conjugate_i[9]``
   7        604                                not inverted   ``g_lane[1].u_lane.qi_low[8]``,
                                                              ``u_history.square_history[476]``
   =======  =================================  =============  ================================

Release 1.4 has 4,834 scan flip-flops, eight more than release 1.3,
because the capture's read select is held in twelve one-hot flip-flops in
place of four. Its chains were stitched anew, so chains 0 and 1 have 605
flip-flops and invert, and the others have 604 and do not (release 1.3:
604 in chains 0 and 1, not inverted, and 603 in the others, inverted).
Release 1.5 keeps these chains, and its 40 spare flip-flops, whose clock
is tied, stay out of them. Chain 7 ends on a history flip-flop behind a clock gate, which passes
every shift edge because ``scan_en`` is high. Shift a chain for as many
cycles as it has flip-flops before its first bit appears at
``scan_out[i]``.
