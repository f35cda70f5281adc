Run R17: the residual select of the capture read multiplexer
=============================================================

A register read of a capture record takes one 32-bit sample out of the
128-bit word that one of the three capture memories returned in the
cycle before. ``read_memory_held`` picks the memory and
``read_slot_held`` the sample. Synthesis decodes the memory first, so bit
1 of ``read_memory_held`` gates every bit of the residual memory's read
data. In run R17 the flip-flop's QN output drives ``_90778_``
(``INVx4_ASAP7_75t_R``), which drives ``place3806``
(``BUFx10_ASAP7_75t_L``), which drives ``net3805``. That net has 111
loads. 110 are AND, AO and AOI gates that each take one bit of
``u_capture.residual_read_data``, and the last is a ``BUFx2`` buffer
(``place3805``, ``net3804``) that gates the other 18 bits. Sign-off's
electrical check failed in R17 on 34 of these loads at FF (up to
0.3415 ns) and 7 at SS (up to 0.3206 ns), against the Liberty limit of
0.32 ns.

The figures below come from probe sessions in OpenROAD 26Q2 on 2
threads that read R17's flow databases and nothing else. No flow stage
was run. Each session read the kit's NLDM libraries of one corner and
the fakeram views, the database, and sign-off's effective functional
SDC of that corner. The routed sessions read ``6_final.odb`` with
sign-off's extracted SPEF, whose section for this net equals the flow's
``6_final.spef``, and they give the sign-off figures exactly (0.320579
and 0.341488 ns, 7 and 34 pins). The global route sessions read
``5_1_grt.odb`` and then did what the flow's global route stage does:

.. code-block:: tcl

   source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
   estimate_parasitics -global_routing

``grt::have_routes`` reports 1 there, because the routes are rebuilt
from the guides stored in the database. ``r17_select_net.txt`` holds the
report lines. No figure here uses the fakeram timing views, because
neither this net nor any of the ten nets at the end has a macro pin. The
macro pin positions come from the macros' abstracts.

Where the loads sit
-------------------

The residual memory ``u_capture.u_cap_res_ram`` is the east pillar (x =
325.64 to 342.36 um). Its ``rd_out`` pins lie on its west edge on M4, at
x = 325.64 um and y = 2.21 um (bit 0) to 38.78 um (bit 127), 0.288 um
apart. The multiplexer gates do not stand at those pins. They form a
column at x = 294.0 to 297.1 um in the 10 um channel between the carrier
1 and carrier 2 pillars, beside the carrier 2 memory's own pins, so each
residual bit crosses the carrier 2 pillar. Each gate sits near the
height of its bit's pin, so in R17 the loads span y = 2.4 to 38.1 um,
and the 112 pins of the net fill a box of 2.97 by 35.67 um. 27 of the
gates also take the carrier bit of the same index. Every residual bit is
gated exactly once, 110 by ``net3805`` and 18 by ``net3804`` (y = 27.8
to 34.8 um).

The register ``u_capture.read_memory_held[1]`` (``SDFHx1_ASAP7_75t_L``)
stands at (291.3, 46.2) um, and its QN net also feeds a hold buffer and
the AND gate of the carrier 1 select. The inverter stands at (293.7,
35.6) um and the driver beside it at (293.7, 35.9) um, at the north end
of the column. The worst loads (bits 0 to 5) lie at the south end, 35.6 um
from the driver's pin by Manhattan distance.

Wire and load
-------------

Routed in R17, the net has 95.1 um of wire (M2 32.6, M3 53.1, M4 7.2 and
M5 2.3 um) and 363 vias, by the wire decoder on ``6_final.odb`` and
again by its DEF. The path from the driver to ``_91729_/A1`` is 48.8 um
long (M3 34.3 um) and passes 104 vias, 86 of them between M2 and M3.
Taken from the SPEF, that path has 3.29 kohm, of which the vias give
about half at 17.2 ohm a cut. The global route's guides in
``5_1_grt.odb`` are 301 boxes on M1 (102), M2 (137) and M3 (62) with
0.57 um cells, a centre line of 80.4 um (M2 40.5, M3 39.9 um). The
global router's own report of the rebuilt route gives 150.5 um, half on
M2 and half on M3. Its parasitic estimate has 2.01 kohm on the path to
the same pin, with 20 vias.

In R17 the driver's load is 60.8 to 74.5 fF at SS and 71.0 to 86.5 fF at
FF (pin capacitance plus 16.23 fF of wire from the SPEF, 8.19 fF of it
to ground and 8.05 fF coupled). The output tables of
``BUFx10_ASAP7_75t_L`` run from 5.76 to 368.64 fF at both corners, and
its ``max_capacitance`` is 368.64 fF, so the load lies between the
table's 46.08 and 92.16 fF points at under a quarter of the limit. The
delay calculator's pi model puts 1.58 kohm between the driver and 63 fF
(SS) or 73 fF (FF), and the driver sees an effective 17.5 to 20.4 fF.
The driver is not overloaded, and its output slew is 96 ps at SS and 19
ps at FF. The slope at the far loads is made by the wire.

Global route against the routed wire
------------------------------------

.. list-table:: ``net3805`` in run R17, rising edge unless stated
   :header-rows: 1

   * - Figure
     - SS, global route
     - SS, routed
     - FF, global route
     - FF, routed
   * - Wire capacitance
     - 19.52 fF
     - 16.23 fF
     - 19.52 fF
     - 16.23 fF
   * - Pin capacitance, largest
     - 58.5 fF
     - 58.3 fF
     - 70.5 fF
     - 70.2 fF
   * - Resistance of the pi model
     - 0.92 kohm
     - 1.58 kohm
     - 0.92 kohm
     - 1.58 kohm
   * - Slew at the driver's input
     - 26.1 ps
     - 23.8 ps
     - 12.7 ps
     - 11.5 ps
   * - Slew at the driver's output
     - 111.6 ps
     - 95.5 ps
     - 49.2 ps
     - 19.0 ps
   * - Wire delay to ``_91729_/A1``, falling
     - 66.9 ps
     - 102.0 ps
     - 72.6 ps
     - 112.6 ps
   * - Worst load slew
     - 0.2227 ns (``_91934_/A1``)
     - 0.3206 ns (``_91729_/A1``)
     - 0.2223 ns (``_91934_/A1``)
     - 0.3415 ns (``_91729_/A1``)
   * - Loads over 0.32 ns
     - 0
     - 7
     - 0
     - 34

The worst routed slew over the worst global route slew of this net in
run R17 is **1.44 at SS and 1.54 at FF** (0.3206 over 0.2227 ns, and
0.3415 over 0.2223 ns). Pin by pin the ratio is 1.439 to 1.441 on the 7
pins that fail at SS and 1.528 to 1.546 on the 34 that fail at FF, and
at most 1.446 and 1.561 on the pins over 0.25 ns. Near the driver it is
below 1, because the routed wire shields the driver and its output is
faster. For a check after global route, 1.54 means a limit of 0.208 ns
at FF against the 0.32 ns of sign-off (0.222 ns at SS). The flow's
``repair_design`` at global route found nothing to repair in R17,
because at 0.22 ns the net was well inside 0.32 ns.

Why FF is worse than SS
-----------------------

Sign-off extracts once, so the SS and FF runs read the same SPEF, and
the wire's resistance and capacitance are the same at both corners. The
FF libraries (0.77 V, 0 C) carry larger input pin capacitance than the
SS libraries (0.63 V, 100 C). ``AO21x1_ASAP7_75t_R`` pin A1 has 0.620 fF
at FF and 0.515 fF at SS, and the net's pins add up to 70.2 fF against
58.3 fF in R17. With the same 3.29 kohm path and the larger pin
capacitance of each pin, the Elmore delay to ``_91729_/A1`` grows from
122.7 ps at SS to 142.6 ps at FF. The FF driver is faster (11.5 ps in,
19.0 ps out, against 23.8 and 95.5 ps at SS), but the far-end slope
follows the wire's time constant, so the faster edge gains less than the
larger pin capacitance costs. Both libraries set
``default_max_transition`` to 320 ps, so FF gets no looser limit. After
global route the two corners nearly agree (0.2227 and 0.2223 ns),
because the estimated wire has less resistance (0.92 against 1.58 kohm
in the pi model), so the driver's own edge, slower at SS (111.6 against
49.2 ps), still counts.

Why the miss arose
------------------

In R17 the select of the residual memory is a 111-load net laid along a
36 um column and driven from its north end. The placement's repair
buffered it on its estimate, and the global route estimate left it at
0.22 ns, so the repairs up to global route had nothing to change. The
detailed router's tree changes between M2 and M3 43 times on the way to
the far loads, and those loads end up behind 104 vias and 3.29 kohm
instead of about 2 kohm. That raises their slew by 44% at SS and 54% at
FF. A stronger or faster driver does little, because its load is about a
fifth of its table's range and the slope is the wire's. Run E18 agrees
(one pin fewer with the driver at SLVT).

High-fanout nets
----------------

.. list-table:: Ten highest-fanout signal nets of run R17
   :header-rows: 1

   * - Net
     - Driver
     - Source
     - Loads
     - Pin box (um)
     - Worst slew SS / FF (ns)
     - Below 0.32 ns by
   * - ``net3805``
     - ``BUFx10_ASAP7_75t_L``
     - residual select
     - 111
     - 2.97 x 35.67
     - 0.3206 / 0.3415
     - over by 21.5 ps
   * - ``net4055``
     - ``BUFx6f_ASAP7_75t_R``
     - ``core_reset_pipe[1]``
     - 103
     - 16.25 x 14.85
     - 0.2122 / 0.1522
     - 107.8 ps
   * - ``net3698``
     - ``BUFx10_ASAP7_75t_L``
     - ``NOR2x1`` ``_50295_``
     - 85
     - 17.82 x 18.39
     - 0.1987 / 0.1847
     - 121.3 ps
   * - ``net3806``
     - ``BUFx6f_ASAP7_75t_R``
     - carrier 1 select
     - 79
     - 2.81 x 27.56
     - 0.1682 / 0.1190
     - 151.8 ps
   * - ``net4056``
     - ``BUFx5_ASAP7_75t_R``
     - ``core_reset_pipe[1]``
     - 78
     - 16.85 x 12.15
     - 0.2179 / 0.1757
     - 102.1 ps
   * - ``net4282``
     - ``BUFx6f_ASAP7_75t_R``
     - ``u_sequencer.prune_phase[0]``
     - 78
     - 13.01 x 10.26
     - 0.2337 / 0.1774
     - 86.3 ps
   * - ``net3878``
     - ``BUFx10_ASAP7_75t_R``
     - ``u_crossbar.square_select[15]``
     - 76
     - 29.09 x 15.68
     - 0.2215 / 0.2134
     - 98.5 ps
   * - ``net3710``
     - ``BUFx10_ASAP7_75t_R``
     - carrier 2 select
     - 74
     - 2.53 x 33.17
     - 0.1772 / 0.1739
     - 142.8 ps
   * - ``net3827``
     - ``BUFx6f_ASAP7_75t_R``
     - ``u_crossbar.square_select[0]``
     - 72
     - 18.29 x 10.01
     - 0.1619 / 0.0973
     - 158.1 ps
   * - ``net4054``
     - ``BUFx5_ASAP7_75t_R``
     - ``core_reset_pipe[1]``
     - 71
     - 21.60 x 9.72
     - 0.1799 / 0.1402
     - 140.1 ps

Loads count input pins and output ports. All ten exceed a fanout of 64,
and R17 has 16 signal nets that do. Only ``net3805`` misses the slew
limit. The next closest is ``net4282`` at 0.2337 ns (86 ps below the
limit), and every other net keeps at least 98 ps at the worse corner.
The two carrier selects of the same column have 74 and 79 loads over 33
and 28 um and stay at 0.18 ns or less. A fanout limit of 64 alone would
flag 16 nets, 15 of which pass.

Not checked
-----------

- The global route figures come from routes that OpenROAD rebuilt from
  the guides in ``5_1_grt.odb``, not from the router's own routes in the
  flow's global route stage, which were not repeated. The rebuilt route's
  length (150.5 um) and the guides' centre line (80.4 um) differ, and
  the probe did not find out which one the estimate uses.
- The ratio of 1.44 and 1.54 is that of one net. No other net's routed
  slew was compared with its global route slew, and no check at 0.208 ns
  was run on R17's global route database to see which nets it would
  flag.
- TT (11 pins over in sign-off) and the shift mode were not probed, nor
  were the placement and clock tree databases.
- No fix was tried. Splitting the column, or driving it from its middle,
  is untested.
