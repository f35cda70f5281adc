TXLC integration notes
======================

TXLC is placed eight times on the chip, one copy per receive path, in the
slot between the transmit front end to the north and the receive front end
to the south. This document gives what you need to place, connect, power
and time the block at the top level.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final database. Each Liberty view is written in a session of its own with
one corner loaded, because with several corners loaded the fast view takes
the slow clock-to-output and hides hold misses at the top.

.. table:: Hand-off views

   ==================  =============================================================
   File                Content
   ==================  =============================================================
   ``txlc.gds``        layout, fakeram macros as empty cells (the top merges them)
   ``txlc.lef``        abstract with pins and obstructions on M1 to M7
   ``txlc_ss.lib``     timing model at SS 0.63 V 100 C
   ``txlc_ff.lib``     timing model at FF
   ``txlc.v``          final netlist with scan chains
   ``txlc.spef``       extracted parasitics
   ``txlc.sdc``        functional-mode constraints
   ``pin_order.tcl``   pin order by edge, with layers
   ==================  =============================================================

The fakeram macros have only typical timing views, so every timing figure
of the block rests on them and is an estimate.

Pins
----

Pins lie on three edges, in the neighbours' bus order. The north edge
carries, west to east, ``car1_valid``, ``car1_data[31:0]``,
``car2_valid`` and ``car2_data[31:0]``, on M5 and M7, centred over the
ring macro. The south edge carries ``rx_valid``, ``rx_data[31:0]``,
``res_valid`` and ``res_data[31:0]`` on M5 and M7. The west edge carries,
south to north, the scan ports, ``test_mode``, ``core_rst_n``,
``core_clk`` at the middle of the edge, then ``reg_clk``, ``reg_rst_n``
and the register port, on M4 and M6. The east edge has no pins.
``flow/pin_order.tcl`` is generated from the bus orders by
``scripts/gen_pin_order.py`` and is the file to give the top.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, every 10.8 um
along the block. M8 and M9 are free for the top's grid. The drop analysis
of the block assumes that the top runs horizontal M8 straps for each rail
at a 21.6 um pitch (VDD at y = 10.8 um + k x 21.6 um, VSS 10.8 um above
each) and feeds the block where they cross its M7 straps, 124 points on
VDD and 128 on VSS. The block's own drop limit is 3% of the supply, and
its grid is designed for 2%, because the drop in the top's grid comes on
top. A coarser top grid raises the block's drop.

Clocks
------

``core_clk`` (941.176 ps) and ``reg_clk`` (5 ns) are asynchronous in
functional mode. In scan shift both run at 10 ns in phase from the tester.
Both enter at the middle of the west edge. The ``reg_clk`` tree is delayed
near the mean arrival of ``core_clk`` (267 ps against 230 ps at SS in run
R3), so balance the tester's two clocks at the pins.

Both clocks must run while a reset is asserted, because each domain takes
its reset values at the third edge of its clock after the reset port
falls, and leaves reset four cycles after the port rises. The register
master must hold ``reg_req`` low from the fall of ``reg_rst_n`` until
that release.

Test
----

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. ASAP7's
scan flip-flop has only an inverted output, so a chain inverts at every
stage, and its output is inverted when the number of stages is odd. Chain
0 begins with the ``reg_clk`` flip-flops and a lockup latch.

.. table:: Scan chains of the final netlist (run R3, scripts/scan_shift.py)

   =======  =================================  ===============
   Chain    Flip-flops                         Output
   =======  =================================  ===============
   0        604 (79 on ``reg_clk``, a latch)   not inverted
   1 to 7   603                                inverted
   =======  =================================  ===============
