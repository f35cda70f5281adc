Lane zones on the routed R3 database
====================================

The *TXLC specification* (section Floorplan) puts lanes 0 and 1 west of
the centre and lanes 2 and 3 east of it, with selection beside the
history, so that only the 40 selected bits of each lane travel along the
block. The flow does not fence these zones, because two trials with
placement regions stopped global placement with GPL-0302 and GPL-0305, and
the placer arranges the units itself. This record measures what that
unfenced placement costs in wire, routing tracks and timing.

Every figure comes from the database of run R3, rebuilt with
``make final`` on 8 threads. The rebuild repeated R3 exactly, with the
same final congestion report of global route (12.76% of M1 to M7), the
same routed slacks and the same routed wire length::

   Routed: func setup 23.5 ps, func hold 8.5 ps, shift setup 4679.9 ps, shift hold 8.5 ps
   def_lengths: 57586 nets, 280555 um routed, layers M2 M3 M4 M5 M6 M7

Positions are die coordinates in micrometres. The core runs from x = 2.16
to 342.36, and the centre is taken midway between the ring macro's east
edge and the coefficient macro's west edge, at x = 137.18. The fakeram
macros have typical views only, so the timing figures are estimates.

Where the units lie
-------------------

``scripts/lane_zones.tcl`` gives every register the unit of its instance
name and every logic cell the unit of the registers whose data inputs it
feeds. The 1,108 cells that feed several units (79 um2) are left out of
the table.

.. list-table:: Units of the routed R3 database
   :header-rows: 1

   * - Unit
     - Cells
     - x, 5th to 95th percentile
     - Centroid x, y
     - West of the centre
   * - Lane 0
     - 6,581
     - 47.2 to 127.2
     - 91.0, 34.8
     - 99.8%
   * - Lane 1
     - 6,755
     - 49.4 to 93.7
     - 72.5, 19.9
     - 99.9%
   * - Lane 2
     - 6,673
     - 96.2 to 208.8
     - 148.4, 68.1
     - 52.7%
   * - Lane 3
     - 6,654
     - 189.6 to 216.8
     - 202.2, 33.6
     - 0.8%
   * - Square history, 32 entries
     - 2,357
     - 41.2 to 184.2
     - 72.2, 73.2
     - 95.4%
   * - Square selection, four lanes
     - 4,075
     - 43.5 to 90.1
     - 68.2, 71.9
     - 99.1%
   * - Conjugate history, 32 entries
     - 2,259
     - 141.6 to 183.8
     - 163.3, 69.2
     - 0.0%
   * - Conjugate selection, four lanes
     - 4,092
     - 143.2 to 181.9
     - 161.0, 68.2
     - 3.2%
   * - Pruning table
     - 2,219
     - 79.0 to 106.4
     - 92.5, 45.5
     - 97.9%
   * - History input (square of carrier 1, conjugate of carrier 2)
     - 3,624
     - 186.1 to 258.9
     - 230.2, 71.1
     - 0.9%
   * - Coefficient registers
     - 601
     - 104.2 to 140.9
     - 138.0, 26.1
     - 35.0%
   * - Reduction
     - 1,483
     - 96.3 to 136.8
     - 117.6, 21.3
     - 96.3%
   * - Canceller
     - 950
     - 106.7 to 136.1
     - 121.6, 7.8
     - 97.6%
   * - Capture
     - 3,332
     - 224.3 to 324.0
     - 283.2, 55.1
     - 1.3%
   * - Ring macro
     - 1
     - 115.5 to 132.2
     - 123.8, 66.2
     - 100%
   * - Coefficient macro
     - 1
     - 142.2 to 175.4
     - 158.8, 25.6
     - 0%

The placer kept lanes 0 and 1 west and lane 3 east, as the zones would.
Lane 2 lies along the north half over the coefficient macro and straddles
the centre. The history is split in two. The square entries and the
square selection trees of all four lanes sit west of the ring, and the
conjugate entries and their trees sit over the coefficient macro. The
history input, which the zones put in the centre beside the ring, lies
east of lane 3.

What travels along the block
----------------------------

Each bus was traced in the netlist from its sink registers back through
buffers and inverters to the registers that drive it. A net's reach is
the span of the cells on it, and its routed length is the sum of its wire
segments in the DEF. Routed lengths include the scan chain branch that
many of these nets also carry.

No bus of 1,280 bits travels. For every lane, the median distance from a
history entry to the farthest selection cell that it feeds is 0.8 um
(95th percentile 3.4 um). Only 12 bits of square entry 0 reach about
100 um, because that entry is pulled east towards the history input. At
most 51 history nets (entries and their repeaters, 10,743 um routed)
cross any point of the block, and 19 cross the centre.

Each lane takes one half of its basis from its own side within 10 um. The
other half, 20 bits, travels along the block:

.. list-table:: Far half of each lane's basis
   :header-rows: 1

   * - Lane
     - Near half, selection register to lane
     - Far half
     - Selection trees
     - Selection registers
     - Lane input registers
     - Basis bus, mean reach
     - Routed per bit
     - Nets across the centre, trees and bus
   * - 0
     - square, 1.6 um
     - conjugate
     - 143 to 181
     - 69.6
     - 64.4
     - 5.3 um
     - 12.4 um
     - 20 and 0
   * - 1
     - square, 1.7 um
     - conjugate
     - 142 to 181
     - 106.1
     - 72.3
     - 33.9 um
     - 59.3 um
     - 17 and 4
   * - 2
     - conjugate, 9.2 um
     - square
     - 43 to 91
     - 106.9
     - 177.6
     - 70.7 um
     - 76.6 um
     - 8 and 11
   * - 3
     - conjugate, 7.5 um
     - square
     - 43 to 91
     - 98.9
     - 185.5
     - 86.5 um
     - 111.1 um
     - 2 and 18

The conjugates of lanes 0 and 1 travel west inside the last levels of
their selection trees, and the squares of lanes 2 and 3 travel east in
the basis bus after their selection registers. Of all four lanes, at most
198 selection-tree nets cross any point (at x = 160, inside the conjugate
history) and 48 cross the centre, and at most 43 basis nets cross any
point and 33 the centre.

The coefficient word leaves the macro's pins on its west edge
(x = 142.2) and is registered beside each lane. Lane 0's 24 bits travel a
mean of 10.3 um to their registers, lane 1's 42.2 um, lane 2's 13.9 um
and lane 3's 55.2 um, and from those registers 1.8 to 14.7 um on to the
lane. At most 17 coefficient nets cross any point, at the centre.

Horizontal tracks
-----------------

The route guides of ``5_1_grt.odb`` were counted in 10 um bins, one edge
where a net's guides hold two neighbouring routing cells along a layer.
On the horizontal layers this demand is within 2.2% of the router's own
(M2 154,794 against 154,560, M4 66,838 against 68,358, M6 74,893 against
75,431). The capacity of each bin is
its track count less the macro footprints on M2 to M4, scaled per layer
to the router's resource figure, so the whole core reads as the router's
report does.

.. list-table:: Global route usage along the block, R3
   :header-rows: 1

   * - Region (x)
     - Contents
     - M2
     - M4
     - M6
   * - 2 to 42
     - register port, otherwise empty
     - 3.3 to 4.6%
     - 2.6 to 3.3%
     - 1.4 to 2.2%
   * - 42 to 132
     - lanes 0 and 1, square history, ring macro
     - 27.4 to 49.2%
     - 6.7 to 28.4%
     - 1.9 to 42.8%
   * - 132 to 182
     - conjugate history over the coefficient macro, lane 2
     - 28.8 to 50.1%
     - 14.6 to 29.2%
     - 23.3 to 34.8%
   * - 182 to 222
     - lanes 2 and 3
     - 17.5 to 38.2%
     - 5.7 to 9.3%
     - 8.9 to 16.5%
   * - 222 to 272
     - history input, otherwise empty
     - 6.7 to 11.2%
     - 5.3 to 8.5%
     - 6.4 to 10.4%
   * - Ten bins with half or more lane cells
     -
     - 33.2%
     - 11.7%
     - 15.8%
   * - The other 25 bins
     -
     - 18.8%
     - 9.5%
     - 14.6%
   * - Whole core (router's report)
     -
     - 23.8% (23.77%)
     - 10.3% (10.54%)
     - 14.9% (15.04%)

The lane area uses more M2 than the rest, as M2 follows the cell density,
and about as much M4 and M6. Over the lanes no bin uses more than 43% of
M2, 28% of M4 or 43% of M6, and no bin of the block more than 50.1% of
any horizontal layer. There is no overflow. The
heaviest horizontal bins are over the coefficient macro, where M2 to M4
have half the height, and M6 over the ring macro, which signals cross on
M5 to M7.

Setup margin into the lanes
---------------------------

The routed database was timed at SS with ``6_final.spef`` and
``constraints/func.sdc``, clocks propagated, in one session with the SS
libraries only, as sign-off times each corner. The block's worst setup
slack came out at +23.5 ps, as in R3's sign-off run.

.. list-table:: Worst setup slack at SS, R3 (ps, estimate)
   :header-rows: 1

   * - Lane
     - History to selection registers
     - Selection registers to lane input
     - Coefficient registers to lane
     - Any path into the lane
   * - 0
     - +378.3
     - +743.5
     - +734.6
     - +94.9 (``bi_wi_high[15]``)
   * - 1
     - +414.5
     - +635.5
     - +729.7
     - +120.2 (``ii_high[14]``)
   * - 2
     - +401.6
     - +636.8
     - +662.2
     - +23.5 (``bi_wi_low[15]``)
   * - 3
     - +378.4
     - +621.4
     - +774.0
     - +132.5 (``bq_wq_high[15]``)

The 87 um basis bus of lane 3 still leaves 621 ps of its stage. The worst
path of every lane is one of its own products, which no fence shortens.

The band east of the lanes
--------------------------

Between lane 3 and the first capture pillar the core is nearly empty:

.. list-table:: Cell density by 5 um bin, R3
   :header-rows: 1

   * - x
     - Cell density
     - Main contents (um2)
   * - 192 to 212
     - 51.1 to 53.7%
     - lane 3, lane 2
   * - 212.2 to 217.2
     - 40.4%
     - lane 3 116, history input 46
   * - 217.2 to 222.2
     - 20.8%
     - history input 49, lane 3 35
   * - 222.2 to 262.2
     - 7.0 to 14.4%
     - history input 24 to 53 per bin, capture 1 to 5
   * - 262.2 to 267.2
     - 4.4%
     - capture 17
   * - 267.2 to 272.2
     - 24.1%
     - capture 91, beside the first pillar
   * - 272.2 to 342.4
     - pillars
     - capture control in the two channels (31.2% at 292.2 to 297.2)

The band holds the history input, mainly the square of carrier 1 and its
rounding, in the north half at about 10%, and a few capture cells. None of the five placement blockages reaches it: they are the
macro halos, and the westmost pillar's starts at x = 271.12. The channels
between the pillars lie at 288.9 to 298.9 and 315.6 to 325.6, east of
it. The band comes from placement density. Global placement reported::

   [INFO GPL-0019] Utilization:                    32.934 %
   [INFO GPL-0110] Timing-driven: new target density: 0.6066974

With a third of the placeable area needed and a target of 0.61, the placer
packs the logic at 47 to 61% in the lane and centre bins and leaves the
rest empty at the two ends of the block, 12 to 37 um in the west (under
1.1%) as well as this band. The history input is stretched through the
band between the ring that feeds it and the capture records of carrier 1
at x = 215 to 252. It reads the ring's registers from about 100 um away,
and that path has +51.3 ps at SS (``u_history.car1_difference[13]``).
From the history input to entry 0 of the square history the margin is
+121.9 ps.

Conclusion
----------

The zones buy nothing that this database can show. The placement already
keeps lanes 0 and 1 west and lane 3 east, and selection happens beside the
history, which the placer splits into a square half west of the ring and
a conjugate half over the coefficient macro. No 1,280-bit bus travels.
What travels is the far 20-bit half of each lane's basis (34 to 87 um in
the basis bus, or inside the selection trees for lanes 0 and 1) and the
coefficient words (up to 55 um), with 621 ps or more of setup margin, and
no horizontal layer over the lanes uses more than 43% of its resource.
A fence would move lane 2 east and could not shorten the path that sets
the block's slack. The specification should therefore describe the
placement that is built, with the band east of the lanes as whitespace
and the history input placed in it.

How the figures were taken
--------------------------

Every session ran ``openroad -no_init -exit -threads 2`` on copies of the
databases.

- Units and density: ``scripts/lane_zones.tcl`` with ``LANE_ZONES_ODB``
  set to the copy of ``6_final.odb``.
- Routed lengths: the ``ROUTED`` and ``NEW`` statements of
  ``6_final.def``, summed point to point per net, 280,555 um in all
  (R3's sign-off figure).
- Buses: odb traversal from the data pin of each ``square_i``,
  ``square_q``, ``conjugate_i``, ``conjugate_q`` and ``coefficient_lane``
  register back through ``BUF``, ``INV`` and ``HB`` cells to a register or
  macro, from each ``u_coef.coefficient`` register back to its macro pin,
  and from the data pins of the 160 ``selected_*`` registers back
  through all logic to the 1,280 history entries.
- Route usage: ``getGuides`` of every signal net of ``5_1_grt.odb``, with
  the layers' resource read from the final congestion report of the
  global route log.
- Timing: the SS libraries of ``check_clock.tcl`` and then:

.. code-block:: tcl

   read_db 6_final.odb
   read_spef 6_final.spef
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
     -from [get_cells -regexp {u_crossbar\.selected_(square|conjugate)\[(4[0-9]|5[0-9])\].*}] \
     -to [get_cells -regexp {g_lane\[2\]\.u_lane\.(square|conjugate)_[iq]\[\d+\].*}]]
   puts [sta::time_sta_ui [[lindex $ends 0] slack]]

Not checked
-----------

Hold and the FF corner of these paths were not looked at, and sign-off
was not run again on the rebuilt database. No zone was built and no new
region trial was made, so the comparison is between this placement and
the limits, not between two placements. The usage per bin rests on the
route guides and spreads the router's track adjustments and the power
grid evenly along each layer. The history input was not tried beside the
ring.

Trial T6: a blockage over the band
----------------------------------

A review of the placement as built asked for the history input to sit
beside the ring. T6 (working tree after ce2787b) placed a hard placement
blockage over 40 um of the band, west of the capture control strip, and
ran floorplan and placement from R3's synthesis. Global placement kept the
history input at x = 155 to 209 um (mean 194.5 um), 70 um east of the
ring, and pushed lane 3 across the centre (44% west of it). Legalization
then stopped, because the tap cells of the rows under the blockage stood
inside it:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed.

The blockage does not reach the cause, which is the pull of the capture
records of carrier 1 on the history input, so it was not kept.

History input beside the ring (T13 to T15, T17 to T19)
-------------------------------------------------------

The history input squares carrier 1, rounds it and conjugates carrier 2
on its way into entry 0 of the history. It reads the ring macro, whose
read pins lie on the macro's west edge at x = 115.45 um between
y = 45.2 and 63.4 um. In run R10 its 3,623 cells lie at x = 186 to
259 um (5th to 95th percentile), with the centroid 115 um east of those
pins, and
the path from the ring to ``u_history.car1_difference[13]`` keeps
+85.5 ps on R10's routed parasitics (R3 had +51.3 ps).

The pull east comes from synthesis. The history's registers of carrier 1
(``car1_i`` and ``car1_q``) take the same data as the capture's sample
registers, so they were merged into ``u_capture.car1_sample``. Each of
those 32 registers starts the one-stage partial products of the
square's imaginary part and also drives the three capture words at x = 269 um and the carrier 1
capture macro. The placer puts them at x = 215 to 252 um, and the rest
of the history input follows them into the band.

T13 to T15 ran floorplan and placement from R10's synthesis with
``runs/trials/history_place.tcl`` as ``PRE_GLOBAL_PLACE_TCL``. That hook runs in the global placement step
just before buffer removal and ``global_placement``, and its database is
the one that CI checks after global placement. The other hooks around
placement are taken by the macro and pin script and by the scan stitch.
The script finds the history input by name: every ``u_history``
register except the 64 entries and the fill count, the merged
``u_capture.car1_sample`` registers, and the logic that feeds only
these. That gives 242 registers and 3,342 logic cells
(475.8 um\ :sup:`2`). It fences them in an exclusive region against the ring's
keep-out, x = 88.13 to 114.37 um and y = 44.01 to 87.21 um, sized for a
cell density of 0.42. Every run used 4 threads. A rerun of R10's
placement on 4 threads repeated R10 exactly, with the same placed worst
slack and unit positions, and a rerun of R10's global route from its
clock tree database repeated R10's wire length and slack. To repeat a
trial, you set ``PRE_GLOBAL_PLACE_TCL`` to the script and run the
floorplan and placement stages.

T13: the region alone
~~~~~~~~~~~~~~~~~~~~~

Global placement diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1133.741 um^2
   [INFO GPL-0017] Fixed instances area:         7258.624 um^2
   [INFO GPL-0019] Utilization:                    -8.149 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0800.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The region's own placer counts the five macro keep-outs of the whole core
(7,258.6 um\ :sup:`2`) against its 1,133.7 um\ :sup:`2`, so its free area
and target density come out negative. The same limit of this OpenROAD
release stopped the earlier lane zone trials with GPL-0302 and GPL-0305.

T14: keep-outs opened to global placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script also sets each keep-out blockage to a maximum density of
100%. Global placement then looks through the keep-outs, and detailed
placement still treats them as hard blockages. Placement completed:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:            0.073 um^2
   [INFO GPL-0019] Utilization:                    44.026 %
   [INFO DPL-0313] Found 0 cells in wrong regions.
   Placed worst setup slack 20.5 ps, TNS 0.0 ps

All 3,584 fenced cells lie inside the region, no other cell lies in it,
and ``scripts/check_floorplan.py`` passes on the placed database,
including the keep-outs and cells within 1 um of a macro. Legalization
moved cells by 0.2 um on average and 22.5 um at most (R10: 0.2 and
15.3 um). ``check_floorplan.py --global-placement`` passes on the
database after global placement too.

T14 was then taken on through the clock tree and global route. The
first such run read a modified clock trunk script from the working tree,
with a root buffer and a split memory branch, and gave -1.9 ps at global
route on a path inside the history input. It was repeated with the
committed clock scripts, and the table below gives that repeat.

T15: capture branches buffered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In T14 the paths from the merged registers through the partial products
of the square lost about 50 ps at placement (+73.7 against +125.3 ps in
R10), because their first net also carries the capture branch to x = 269
um. T15 was made after the first global route of T14, whose -1.9 ps on
such a path rested on the modified clock script. T15 moved the capture
loads of 29 such nets onto a buffer of their own, marked dont_touch so
that buffer removal would keep it, and raised the region's cell density
to 0.5, since T14's region placer held its cells at 44.0% against the
0.6 target. Global placement stopped in its first timing-driven repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'history_capture_buffer_4/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_capture.car1_sample\[15\]

The repair does not step round a dont_touch load, so the buffers and the
denser region were left out, and the script is T14's.

T14 against R10
~~~~~~~~~~~~~~~

Positions are die x coordinates in micrometres, as ``scripts/lane_zones.tcl``
groups the units. Slacks are at SS with the specification's uncertainty
and derates. At placement they use ideal clocks and placement parasitics,
timed as in *How the figures were taken*. At global route they are the
flow's own, with the clock tree built. They rest on the ring macro's
typical view and are estimates.

.. list-table:: History input before and after, R10 and T14
   :header-rows: 1

   * - Figure
     - R10
     - T14
   * - History input, 5th to 95th percentile
     - 186.1 to 258.9
     - 90.1 to 112.6
   * - History input centroid
     - 230.2
     - 101.3
   * - Merged ``car1_sample`` registers
     - 215.4 to 252.2
     - 104.5 to 113.6
   * - Ring to ``car1_difference[13]``, placement
     - +74.5 ps
     - +133.8 ps
   * - Ring to ``car1_difference[13]``, global route
     - +34.6 ps
     - +118.9 ps
   * - Ring to any history input register, global route
     - +18.6 ps (``car1_sum[16]``)
     - +71.6 ps (``conjugate_q[5]``)
   * - Inside the history input, placement
     - +125.3 ps (``imag_low[14]``)
     - +73.7 ps (``imag_high[20]``)
   * - Inside the history input, global route
     - +77.7 ps (``real_high[23]``)
     - +21.0 ps (``imag_low[15]``)
   * - Worst setup, placement
     - +13.8 ps
     - +20.5 ps
   * - Worst setup, clock tree
     - +61.4 ps
     - +7.9 ps (``u_capture.done``)
   * - Worst setup, global route
     - +9.1 ps
     - +12.2 ps (``u_crossbar.square_select[5]``)
   * - Global route overflow
     - 0 (12.56% used)
     - 0 (12.44% used)
   * - Global route wire length
     - 360,220 um
     - 356,044 um
   * - Placed utilization, macros included
     - 46% (13,262 um\ :sup:`2`)
     - 46% (13,250 um\ :sup:`2`)
   * - Lane 3 west of the centre
     - 0.8%
     - 0.6%
   * - Lane 0 west of the centre
     - 99.8%
     - 43.6%
   * - Legalization
     - passed
     - passed, 0 cells in wrong regions

The history input now sits beside the ring. At global route, with the
clock tree built and the ring clocked ahead of the flip-flops, the ring's
read path to it has +71.6 ps instead of +18.6 ps. Lane 3 stays east of
the centre, and global route has no overflow. Its first pass needed one
extra iteration to clear overflow, against 30 in R10.

The rest of the block is arranged afresh. With the region taking the
north side west of the ring, the conjugate history and its selection
moved from over the coefficient macro to x = 42 to 86 um, beside the
square history, and lanes 2 and 3 took the north half east of the
centre. Lane 0 now spans x = 54 to 209 um in the south half and the
reduction sits at x = 179 to 207 um, away from the canceller under the
receive pins. The block's worst slack after the clock tree fell from
+61.4 to +7.9 ps, on a capture control path from
``u_sequencer.take_delay`` to ``u_capture.done``, and at global route it
is +12.2 ps against R10's +9.1 ps. The product paths from the merged
registers keep +21.0 ps at global route, 57 ps less than in R10, because
their first net still carries the 160 um capture branch.

T17 to T19: separate carrier 1 registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T17 kept the history input's and the capture's carrier 1 registers apart
in synthesis. ``runs/trials/synth_keep.tcl``, run as
``SYNTH_CANONICALIZE_TCL``, sets ``keep`` on both sets of flip-flops, and
Yosys merges no two cells that both carry it. Synthesis then gave 32
``u_history.car1_i``/``car1_q`` registers beside the 32
``u_capture.car1_sample`` registers, and floorplan and placement ran on 8
threads with R10's settings. T18 added T14's region (without
``car1_sample``), and T19 also let the region take the alignment logic
that feeds both sets of registers, so that the capture's samples take the
long wire east. The script in ``runs/trials/history_place.tcl`` is
T19's. T13 and T14 counted the merged ``car1_sample`` registers among the
history input's registers, and T18 left the samples and the logic that
feeds them out of the region. Positions and slacks are taken as for T14,
at placement.

.. list-table:: History input at placement, R10 and T17 to T19
   :header-rows: 1

   * - Figure
     - R10
     - T17
     - T18
     - T19
   * - History input, 5th to 95th percentile
     - 186.1 to 258.9
     - 164.1 to 233.8
     - 91.7 to 112.7
     - 91.8 to 112.6
   * - Capture ``car1_sample`` registers (mean)
     - 228.7 (merged)
     - 260.0
     - 164.8
     - 158.8
   * - Ring to ``car1_difference[13]``
     - +74.5 ps
     - +90.0 ps
     - +92.1 ps
     - +80.9 ps
   * - Inside the history input
     - +125.3 ps
     - +145.7 ps
     - +113.7 ps
     - +118.0 ps
   * - Worst setup of the block
     - +13.8 ps
     - +10.1 ps
     - +37.4 ps
     - +58.6 ps
   * - Lane 0, 5th to 95th percentile (west of the centre)
     - 47.2 to 127.2 (99.8%)
     - 44.7 to 199.5 (43.3%)
     - 24.5 to 207.8 (43.1%)
     - 55.7 to 209.7 (43.1%)
   * - Lane 3 west of the centre
     - 0.8%
     - 0.2%
     - 0.3%
     - 0.2%

Separate registers alone moved the history input 19 um west, and the
capture's samples went east beside the capture words. The alignment
logic, which feeds both sets, stayed between them, and so did much of
the history input. With the region the history input sits beside the
ring, but the ring's read path gains only 6 to 18 ps at placement,
because its delay is the macro's access and a 16-bit subtraction, not
the distance. The path from the ring into ``car1_difference[13]`` on the
release run R14's routed block (sign-off's SS parasitics) shows it:

.. code-block:: text

   239.8  474.3 ^ u_ring.u_ring_ram.u_sram/rd_out[33] (fakeram_256x64)
    42.9  517.2 ^ _071914_/Y (AO22x1_ASAP7_75t_R)
    43.0  560.3 ^ place4097/Y (BUFx3_ASAP7_75t_L)
    45.3  605.5 v _077444_/Y (INVx1_ASAP7_75t_R)
   ...                       (carry chain, 17 cells)
          1025.4   data arrival time
          1151.1   data required time
           125.7   slack (MET)

All three rearranged the block, T17 without any region: lane 0
stretched across the centre, and with the regions the conjugate history
moved beside the square history and the reduction east of the
coefficient macro, as in T14.

Outcome
~~~~~~~

The region was not taken into the flow. It moves the history input beside
the ring, but buys little on the ring's read path and rearranges lanes 0
and 2, the conjugate history and the reduction, which the specification
and the routed figures of the release would then have to follow. The
register merge stays, because splitting it alone moves the history input
only 19 um and still stretches lane 0 across the centre. The release flow keeps R10's placement. Its routed balance
slows the east quarter of the trunk by one threshold step, so the
history input's flip-flops (tap 2's zone) are clocked later than in R10,
while the ring keeps its lead. Timed the same way on sign-off's SS
parasitics, with derates and the SS libraries, the ring macro's read
paths into the history input keep:

.. list-table:: Ring macro to history input, SS (estimates)
   :header-rows: 1

   * - Endpoint
     - R10
     - R14
   * - ``u_history.car1_sum[16]`` (worst)
     - +92.7 ps
     - +105.1 ps
   * - ``u_history.car1_difference[13]``
     - +113.2 ps
     - +125.7 ps

R3 had +51.3 ps into ``car1_difference[13]``, and the +85.5 ps of the
trials above counts paths from the ring's registers as well as from the
macro. The worst read path fails only if the macro's access at SS is
about 1.4 times its derated typical value (239.8 ps), and these figures
rest on the ring macro's typical view with sign-off's 10% derate. A
register at the ring's output would remove the path at the cost of a
cycle of latency.

Not checked
~~~~~~~~~~~

T13 to T15 and T17 to T19 were not routed and not signed off, and their
hold, FF corner and clock figures were not taken. T17 was not taken
through the clock tree. The figures rest on the ring macro's typical
view and are estimates.
