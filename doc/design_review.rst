Design review
=============

The plan of TXLC was reviewed before design work, against the requirements
only, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the area, pin, timing, clock and power
budgets. Every finding below was shown with a failing case. The plan was
fixed as the table says, and the test or run named in the last column
covers the fix.

DR12 to DR15 come from a second reading of the plan after the RTL freeze.
Each was turned into a directed test and run on the RTL as it stood. The
tests of DR12 and DR14 failed there and the RTL was changed at the cause.
The split reset edge of DR13 does not show in zero-delay simulation, so the
fix is covered by its timed reset paths and its changed release latency.
The case of DR15 passed on the old RTL, and only the rule was added.

DR16 to DR22 come from the review of two architecture changes, against
the requirements and the changed sections only: the floorplan section now
describes the unfenced placement that the flow builds instead of lane
zones, and the clock tree section the designed trunk and the SRAM clock
branch with its lead.

DR23 to DR30 come from the review of release 1.2's change, the sticky
``STATUS.CLIP`` bit, and of its ECO plan: the changed sections of the
interface and specification, the RTL patch, the patch logic on release
1.1's register outputs (``eco/clip_logic.sv``) and the scripts that place
and route it (``eco/clip_eco.tcl``). The review proved the patch logic
equal to the patched RTL for every register next state and output of the
canceller and the registers, by a SAT proof with the registers as free
inputs, and checked on release 1.1's database that every tapped register
is a scan flip-flop whose D is true and whose QN is inverted.

DR31 to DR35 come from the review of release 1.3's clock gating, against
the sections Clock gating, Clocks, resets and modes, Pipeline and latency,
Capture, Registers and Clock tree of the specification, the interface and
the RTL change. The gated RTL was run in lock-step with release 1.2's RTL
under random traffic and both resets, in Verilator and Icarus, and no
port, history entry, table entry, coefficient or memory word differed in
3.8 million cycles over 11 seeds. The timing figures of DR31 and DR32 come
from release 1.2's routed block with the five SRAM gates inserted by a
script, timed at SS and FF with the functional SDC. They rest on the
macros' typical views and are estimates.

DR36 to DR39 come from the review of release 1.4's change (commit
8afa9b5): every clock gate takes ``scan_en`` as its test enable in place of
``test_mode``, and the capture read select is held in twelve one-hot
flip-flops, one per memory and 32-bit slice. The review read the RTL
change, ``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``, the sections
Clock gating and Test of the specification, the interface's section Test
mode and the integration notes' section Test. The locked bench passed on
the new RTL (``signoff run --only design,bench``, 14 and 16 items). Run
again with ``test_mode`` tied high and ``scan_en`` low, its ring,
core_reset and reg_reset runs fail on the reset bypass alone, since all
twelve runs pass on a scratch copy of the RTL without the bypass, while all
twelve fail on release 1.3's RTL. A Yosys proof (``equiv_simple``, two
cycles deep) shows every output of ``txlc_capture``, ``read_data``
included, equal to release 1.3's for every input once the select
flip-flops have been loaded, and three altered selects each leave the 32
``read_data`` bits unproven. The flow was run through global placement on
the new RTL in a scratch folder. All 27 ``ICGx1`` take ``SE`` from
``scan_en``, chain 0 carries the lockup latch behind its 79 ``reg_clk``
flip-flops and no other chain has a latch, and ``scripts/scan_shift.py``
returned all eight chains. A gate-level simulation of that netlist shifted
random data and pulsed 60 capture cycles with ``scan_en`` low and
``test_mode`` high. Every gate passed all 25 shift edges before each
capture, every gate whose ``ENA`` was low passed no capture edge, and its
flip-flops held. Each gate was closed in 17 to 58 of the captures, and the
simulation fails once one history gate's ``SE`` is moved to
``test_mode``. Timing of scan capture and the routed block were not
checked.

DR40 to DR51 come from the review of release 1.5's spare cell plan and of
its clock root, against the specification's sections Spare cells,
Floorplan, Clock tree, Test and Clock gating and the scripts that build and
check them. The review worked on copies of release 1.4's databases with the
spares inserted by ``flow/spare_cells.tcl``, on the databases of
development run T22 as they appeared, and on edited netlists of both. On
those copies the repairs, detailed placement, mirroring, fill and the tree
builder left every spare's master, place, orientation and ties as they
were, and OpenDB refused every change to a dont_touch cell or net. A first
sign-off run on release 1.4's final database with the spares passed
``structure``, ``equiv``, ``rtl``, ``crossings``, ``constrained`` and
``clocks`` with no setting for them.

DR52 was found after release 1.5 by a directed run against the
interface, and DR53 to DR59 come from the review of release 1.6's change:
the patch, the case and its probe, the ECO script on release 1.5's
database, the Makefile and configuration that build and sign it off, and
the changed documents. The review simulated the canceller alone on both
RTLs, queried the ECO's database, and ran the case and the four-state
check on the patched RTL. It found the mend complete: with ``CTRL.ENABLE``
low, the overflow term was the only flag that read the queue's third
entry without it, and ``pop``, ``underrun``, ``clip``, ``use_estimate``
and ``push`` all hold it. Equivalence, timing, DRC and LVS of the ECO were
left to sign-off.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Both streams on the 8 and 9 cycle cadence, receive sample 29 or 30 cycles after its transmit tap. One holding register paired by time hands a receive sample the next estimate or none, and about one receive delay in nine has no working ``D``.
     - serious
     - Estimates are paired by count through a two-entry queue. Pairing starts with the first receive sample at least ``G`` cycles after the first estimate, and ``D`` and ``G`` are chosen together by the rule in the specification.
     - bench run ``+test=cadence``
   * - DR2
     - The core performs a read and raises its acknowledge, then ``core_rst_n`` clears both one cycle later. A ``reg_clk`` edge inside that pulse returns ``reg_ack`` with ``reg_rdata`` = 0 while the core is in reset.
     - serious
     - The core's acknowledge flag and read data hold are cleared by the falling synchronized request, not by the core reset.
     - bench run ``+test=core_reset``
   * - DR3
     - A coefficient write waits for a free cycle, ``reg_rst_n`` clears the address and data holds, and the core, still seeing the request, writes 0 to address 0.
     - serious
     - The register side's address and data holds have no reset. Only the request and acknowledge state is reset.
     - bench run ``+test=reg_reset``
   * - DR4
     - A capture start is performed, ``reg_rst_n`` pulses before ``reg_ack`` returns while ``reg_req`` stays high, and after the release the start is performed again.
     - serious
     - The master must hold ``reg_req`` low during ``reg_rst_n``, and the interface states the outcome when it does not.
     - bench run ``+test=reg_reset``
   * - DR5
     - ``core_rst_n`` rises between two edges and a carrier sample in the first cycle after the port rises is lost, so the model diverges for 32 samples.
     - minor
     - A domain leaves reset when its synchronizer releases. Samples before that point are ignored, in the specification and in the model.
     - bench run ``+test=core_reset``
   * - DR6
     - At 46% and 4:1 the core is about 81.4 um tall, lower than the 84.0 um capture macros.
     - serious
     - The capture macros keep their drawn orientation. The core height is the larger of the area rule and 312 rows, the width four times that, and a shortfall from 46% is recorded with its cause.
     - floorplan check in CI and the placement check of sign-off
   * - DR7
     - The scan swap adds about 350 um\ :sup:`2` after sizing and moves a 46% floorplan to about 47%.
     - minor
     - The outline is sized with the scan cells' area counted.
     - floorplan check in CI
   * - DR8
     - The plan allowed 80 ps of flip-flop overhead, while ``SDFHx1`` at SS needs 117 ps in LVT, which leaves about 745 ps of logic, not 780.
     - minor
     - The plan uses 745 ps, and the lane sum takes a second stage from the reserve if placed timing shows it short.
     - placed timing at SS with scan flip-flops, in the run records
   * - DR9
     - The single-port ring was to read sample *m* - ``D`` and write sample *m* in the same cycle.
     - minor
     - The read comes in the cycle after *m* is taken, and the write of *m* one cycle later from a holding register.
     - bench run ``+test=ring``
   * - DR10
     - The residual path passes the receive stream in 2 cycles, so residuals come every 8 cycles even if the estimate engine needs 9, and the throughput figure cannot fail.
     - minor
     - The figure is printed only when every residual matched the model and every receive sample after the start carried its own estimate.
     - bench run ``+test=workload``
   * - DR11
     - Feeding the block at its own strap crossings leaves the drop in the top's grid on top of the 3%.
     - minor
     - The block's limit stays 3%, the grid is designed for 2%, and the integration notes give the feed points and pitch.
     - sign-off drop analysis with feed points at the top's strap crossings
   * - DR12
     - The tightest band pair (``D`` = 0, ``G`` = 2) with ``CTRL.ENABLE`` set while the carriers run and the receive stream has not started. Two estimates fill the queue, the next four are dropped, and the first receive sample pairs at once with an estimate four samples old, for good.
     - serious
     - Nothing is queued until a receive sample has been seen since ``ENABLE`` was set. An overflow empties the queue, sets ``STATUS.OVERFLOW`` and starts the wait again, so a stream that stops and restarts pairs with its own estimates.
     - bench run ``+test=late_rx``, which failed on the RTL before the fix
   * - DR13
     - ``core_rst_n`` falls while a coefficient write is loaded. The synchronizer's output falls at once and reaches the address flip-flops of the coefficient memory before a clock edge and its write enable after it, so the word lands at address 0.
     - serious
     - Two ordinary flip-flops follow each reset synchronizer, and every other flip-flop takes its synchronous reset from the second, so both reset edges are timed paths. The domain now leaves reset four cycles after the port rises, and the master holds ``reg_req`` low until the register domain's release.
     - bench run ``+test=core_reset`` (release latency and a write stepped across twenty resets) and the sign-off setup and hold check of the paths from ``core_reset_pipe[1]`` and ``reg_reset_pipe[1]``. Zero-delay simulation cannot show the split edge itself.
   * - DR14
     - On the tightest band pair, a capture armed at cycle 27 stores carrier 4 and residual 0 first, one armed at cycle 30 carrier 4 and residual 1, so firmware fits some blocks one sample off.
     - serious
     - The carrier record holds the ring's output, the first captured sample is marked and the mark travels with its sweep, and the residual record starts with the first receive sample ``G`` or more cycles after the marked estimate, so residual *k* always belongs to carrier pair *k*.
     - bench run ``+test=capture_align`` (starts at every cycle of two sample periods, ``D`` = 0 and 2, ``ENABLE`` low and high), which failed on the RTL before the fix
   * - DR15
     - A coefficient write waits for a pause in a stream at one sample per 8 cycles, ``reg_rst_n`` pulses, and the holds load the next request's address before the waiting write is performed.
     - serious
     - The rule is now written down: an access that still waits when the synchronized request falls is dropped. The RTL already did this, because every core action of an access is qualified by the synchronized request in the cycle it happens.
     - bench run ``+test=reg_reset`` (cut waiting writes at one sample per 8 cycles and at 122.88 MS/s), which also passed on the RTL before the rule was written
   * - DR16
     - The band between lane 3 and the capture pillars lets the placer put the history input about 100 um east of the ring that feeds it. Its 51 ps of setup margin at SS rests on the ring macro's single typical view, and an access time 1.3 to 1.5 times longer at SS would turn it negative. The carrier 1 square then returns 150 to 200 um west to the square history.
     - medium
     - Open, and the placement is unchanged. Release 1.0 left it for a derivative after a hard blockage over 40 um of the band (trial T6) pushed lane 3 across the centre. Release 1.1 traced the pull east to synthesis, which merges the history input's carrier 1 registers with the capture's samples, and to the alignment logic that feeds both. A placement region puts the history input beside the ring (T14, T18, T19), but gains 6 to 18 ps on the read path at placement, whose delay is the macro's access and a subtraction, and moves lane 0 across the centre and the conjugate history west, so it was not taken. The release's routed clock balance clocks the history input's zone later, and the macro's worst read path into the history input keeps +105.1 ps at SS in run R14 (R10: +92.7 ps, timed the same way), so it fails only at about 1.4 times the derated typical access time. The margin stays marked as an estimate until the macros have corner views. A register at the ring output remains the fix for a derivative.
     - runs R3, R10 and R14, trials T6, T13 to T15 and T17 to T19 (``runs/lane_zones.rst``)
   * - DR17
     - The SRAM clock lead, the margins of the macro paths and the setup margin into the macros rest on the fakeram models' typical corner but were not marked as estimates.
     - minor
     - The specification marks them as estimates.
     - specification, Floorplan and Clock tree
   * - DR18
     - At FF the lead (about 50 ps) only just equals the macros' 50 ps hold, so inputs driven from early flip-flops still need hold buffers, which the plan seemed to rule out.
     - minor
     - The specification gives the routed lead (34 to 46 ps at FF in run R5) and says that some inputs still take hold buffers, about 1,600 in the block against 4,000 without the lead.
     - run R5, ``scripts/check_clock.tcl``
   * - DR19
     - The bound of 51 history nets leaves out the basis bits that run lengthwise: at the centre 2 x 20 conjugate bits go west and 2 x 20 square bits east, 80 nets, 100 with the history input's return.
     - minor
     - The specification gives the basis bits at the centre and the layers that carry them.
     - ``runs/lane_zones.rst``
   * - DR20
     - From the plan's own positions the coefficient word of lane 1 runs 60 to 75 um, not up to 55 um.
     - minor
     - None in the design. The measured length is up to 55 um because the coefficient registers of the west lanes sit between the macro and the lanes, and the specification now says so.
     - ``runs/lane_zones.rst`` (routed lengths of run R3)
   * - DR21
     - The table runs to 342 um while 4 x 84.24 um from x = 2 ends at 339, and the flip-flops span about 12 to 319 um, so a trunk centred at 137.2 um would not have equal arms.
     - minor
     - The specification gives the core (2.16 to 342.36 um, its width set by the 85.05 um height of run R3) and places the trunk's centre buffer at the middle of the flip-flops' span, about 166 um, which is what the flow builds.
     - ``flow/clock_trunk.tcl`` (FLW-0950 line of the clock tree stage)
   * - DR22
     - The changed sections give no power straps, so the M6 tracks left for the trunk and for the signals that cross the pillars cannot be checked.
     - minor
     - The specification gives the M6 straps and the tracks they leave (about 1,150 of 1,330), of which the trunk takes 5 a wire.
     - global route of runs R5 and R6 (no overflow)
   * - DR23
     - The saturation case of release 1.1 clips paired residuals (x = 32767 with e = -14203, x = 0 with e = -32768) and reads STATUS as 0x100, so the patched RTL returns 0x110 and the bench fails. No case set, cleared or raced the new bit.
     - serious
     - The release 1.2 patch carries the model, the case generator and the bench with the RTL. Clips at both ends in I and Q, exact full scale, the clear, a clear in the clip's own cycle, pass-through samples, a core reset in traffic and a STATUS read in the first cycle after each reset are tested.
     - bench runs ``saturation``, ``status``, ``core_reset`` and ``reg_reset`` on the patched RTL, which fail on release 1.1's RTL
   * - DR24
     - The STATUS bits are in scan chain 3, so the new flip-flop makes that chain 604 long with its output not inverted, and the integration notes' scan table no longer holds.
     - minor
     - The integration notes give the chains of release 1.2.
     - ``scripts/scan_shift.py`` on release 1.2's netlist
   * - DR25
     - The ``[frozen]`` exception ``u_regs.sticky[4]*`` reads ``[4]`` as a character class and does not match the new flip-flop's name.
     - minor
     - The exception is ``u_regs.sticky*4*``, which matches only the new bit.
     - ``frozen`` check of the ECO's sign-off run
   * - DR26
     - The routed repair stage swaps clock cells while skew is 25 ps or more, and release 1.1 has 24.8 ps at FF, so one more sink can start swaps that change the frozen clock tree.
     - minor
     - The ECO runs the routed repair with the swap goal at the clock check's 30 ps limit.
     - ``5_4_clock_balance.rpt`` of the ECO and the ``frozen`` clock_tree item
   * - DR27
     - The new flip-flop joins ``clknet_leaf_53_clock_trunk_tap_1_out``, which already clocks 24 flip-flops, and the whole leaf and the scan enable branch on its pins are routed again.
     - minor
     - None in the design. The leaf's slew and the flip-flops' arrivals are checked on the routed ECO.
     - sign-off ``clocks``, ``scripts/check_clock.tcl`` on release 1.2
   * - DR28
     - The patch adds about 100 um of wire to the request synchronizer's output, taps the core reset root and the 16 address holds, and the routed repair mends only setup and hold.
     - minor
     - None in the design. The ECO reports slew, capacitance and fanout misses of the placed patch before routing.
     - sign-off ``electrical`` and ``slack`` on release 1.2
   * - DR29
     - The new scan links (sticky bit 3 to the new flip-flop and on to ``coef_active_delay[0]``) are short and on one leaf, so shift hold at FF can miss.
     - minor
     - None in the design. Release 1.1's links on that leaf have no hold buffer and pass.
     - routed timing of the ECO's repair stage, sign-off ``slack``
   * - DR30
     - The interface named only two cases in which a receive sample passes without setting CLIP, gave its visibility at the pins, where it cannot be seen, and left the order of a clip and a core reset in one cycle to the general rule.
     - minor
     - The interface lists every pass-through case (ENABLE low, before pairing, underrun, after an overflow), gives the visibility as a STATUS read, and states that the reset wins.
     - bench run ``status`` (pass-through group)
   * - DR31
     - The plan put each SRAM gate between the branch buffer and the macro's clock pin. The ``ICGx1`` then drives the 25 fF pin, which takes 177 ps at SS with a slew of 357 ps (the cell's limit is 320 ps) and 220 ps at TT against the 60 ps clock pin limit. With the gates inserted so, the pins come 38 to 54 ps after the flip-flops' median at SS instead of 58 to 77 ps ahead, ``core_clk`` insertion is 335.1 ps, the ring read into the history input goes from +104.9 to -6.0 ps at SS, and hold at the macro inputs at FF from +23 to -25 ps. The SRAM delay loop only adds delay, and the balance of the register gates also took the SRAM gates, since their macros count as registers.
     - serious
     - Each SRAM gate stands ahead of its branch buffer, which drives the pin, and the balance of the register gates leaves the SRAM gates out (``flow/clock_trunk.tcl``, ``flow/cts_finish.tcl``). Timed that way on the same block, the pins lead by 48 to 63 ps at SS, the ring read keeps +95.3 ps, the macro inputs keep at least +16 ps of hold at FF and the gates' own hold at least +157 ps.
     - ``scripts/check_clock.tcl`` fails on the block with the planned gates (335.1 ps of insertion). The clock check and sign-off ``slack`` and ``clocks`` on release 1.3's routed block
   * - DR32
     - The plan gave the SRAM gates' enables at most two levels of logic and a gate clock about 100 ps ahead of the flip-flops. The capture memory gates have five and six levels, ``access_pending`` runs 180 to 300 um from ``u_regs`` to the capture pillars, and with the gate ahead of the branch buffer its clock is about 170 ps ahead. The worst capture gating check kept +27.5 ps at SS.
     - minor
     - The specification gives the levels and the lead as built. The gating checks are timed on release 1.3's layout; a miss would register the capture gates' enable beside the macros one cycle ahead.
     - sign-off ``slack`` at SS, gating checks of every SRAM gate on release 1.3's routed block
   * - DR33
     - The clock check counts the SRAM pins for insertion but only prints their lead, so pins clocked with the flip-flops pass it, and every macro input then takes its 50 ps of hold from hold buffers again.
     - minor
     - None in the check. The lead serves the macros' hold and read setup, which sign-off's slack check judges at FF and SS on every macro pin, and the cell count check catches the hold buffers that a lost lead costs.
     - sign-off ``slack``, ``scripts/check_cells.py``
   * - DR34
     - The section Clock tree still named ten clock gates on the level above the taps. Release 1.3 has 22 register gates and 5 on the SRAM branch, and each history line gate clocks 160 flip-flops over both halves of the history, about 100 um apart.
     - minor
     - The section gives the gates as built. The history line is gated in groups of eight entries of one kind (``g_square``, ``g_conjugate``), so that no gate's tree spans both halves: with the mixed groups, one history gate's flip-flops spread over 32 ps at SS in development run D3. The register gates hang on two buffers beside the centre buffer, not on the feeds, whose load made the tree 20 ps late in run D4.
     - specification, section Clock tree; line FLW-0950 of the clock tree stage
   * - DR35
     - Every gate takes ``test_mode`` as its test enable, which is 1 in scan capture as well as in shift, so no scan pattern observes a gate's enable. With the enable of the last history gate stuck at 0, four entries of the line never load in function while scan passes. Release 1.3 adds 17 such enables.
     - minor
     - Release 1.4 moves the test enable of all 27 gates to ``scan_en`` (commit 8afa9b5). A scan capture cycle then clocks each gated register and memory only under its functional enable, so the patterns observe the enables, and ``test_mode`` reaches only the reset bypass.
     - review bench ``tests/txlc_gating_review_tb.sv``: with every enable low all 27 gated clocks pass every edge while ``scan_en`` is high and none while it is low with ``test_mode`` high, and no gated register or memory word changes then. It fails on release 1.3's RTL and on a gate whose test enable is ``test_mode``, ``scan_en`` and ``test_mode``, ``scan_en`` or ``test_mode``, or 0. Gate-level capture run on the netlist stitched after global placement.
   * - DR36
     - The twelve select flip-flops replace four, so release 1.4 has 4,834 scan flip-flops in chains of 605, 605 and six of 604. The integration notes' chain table (4,826 flip-flops, chains 0 and 1 of 604 not inverted, 2 to 7 of 603 inverted) then gives every chain a wrong length and a wrong output polarity, because a chain inverts when its length is odd.
     - minor
     - The integration notes' chain table comes from ``scripts/scan_shift.py`` on the final netlist of release run R21.
     - ``scripts/scan_shift.py`` in ``make signoff`` (R21: chains 0 and 1 return after 605 cycles inverted, chains 2 to 7 after 604 not inverted)
   * - DR37
     - The integration notes (section Test) still say that chain 7 ends behind a clock gate which ``test_mode`` opens. With release 1.4, ``test_mode`` high and ``scan_en`` low leave every gate on its functional enable, so a test program written from that sentence expects gated flip-flops to capture when they hold.
     - minor
     - The integration notes (section Test) say that ``scan_en`` opens the gates in shift and that a capture cycle passes an edge only under the functional enable, as the specification and the interface do.
     - review bench, scan capture windows
   * - DR38
     - The section Test of the specification says that with ``test_mode`` high each reset takes effect and releases straight from its pin. The release still passes the two reset pipeline flip-flops, so a domain leaves reset two edges after its port rises instead of four. The locked bench's ring, core_reset and reg_reset runs fail with ``test_mode`` high from this difference alone.
     - minor
     - The specification gives the release two edges after the port rises with ``test_mode`` high (section Test).
     - review bench (release two edges after each port with ``test_mode`` high, four without), the locked bench with ``test_mode`` tied high on the RTL with and without the bypass
   * - DR39
     - The section Test of the specification says that an enable stuck at 1 loads the gated flip-flops where a pattern expects a hold, so that it shows at the scan outputs. The four pruning table gates open while a register access is pending or the core is in reset, and their flip-flops keep their write decode, so whenever such a gate is closed the flip-flops' D equals Q. Each SRAM gate is closed only in cycles in which its macro's chip enable is low. An extra edge through these nine gates changes no state in any mode, so their stuck-at-1 faults cost power and are seen by no pattern or bench.
     - minor
     - None in the design, since only power shows the fault. The specification (section Test) names the 18 gates of the history line, the capture words and the coefficient staging as the ones whose stuck-at-1 enable a pattern observes.
     - gate-level capture run: in every capture with a table or SRAM gate closed (23 of 23 for each table gate, 19 to 36 for the SRAM gates) an edge would have changed nothing, and in none with a history, capture word or staging gate closed
   * - DR40
     - ``scripts/check_floorplan.py`` required every scan flip-flop to sit in a chain, so it failed on every database with spares (T22's placed and final databases: 80 are not), and ``make signoff`` with it. CI ran it only ahead of the spares.
     - serious
     - The check takes a scan flip-flop whose clock is on a tie cell as an unused spare that must stay out of the chains, and holds every other one to a chain.
     - ``scripts/check_floorplan.py`` in ``make signoff`` and in CI on the global placement with the spares (``make ci-flow``)
   * - DR41
     - ``scripts/scan_shift.py`` exempted spare flip-flops by their name. A spare that an ECO clocks and stitches into a chain as the plan says failed it, and a used spare left out of every chain passed.
     - serious
     - The script tells an unused spare by its tied clock, as DR40. Every other scan flip-flop must be in exactly one chain with ``SE`` from ``scan_en``.
     - ``scripts/scan_shift.py`` on release 1.4's netlist with the spares and one edited: a spare clocked and stitched into chain 2 passes, the same spare clocked and left out fails
   * - DR42
     - A new ``reg_clk`` flip-flop must join the head of chain 0, which holds 605, so the chains differ by two.
     - minor
     - The section Spare cells says that such a change also moves chain 0's last ``core_clk`` flip-flop to the end of a chain of 604.
     - specification, section Spare cells
   * - DR43
     - The plan counted the clusters within 30 um of any flip-flop of a zone and concluded that seven of them serve a change of the clip flag's size. No flip-flop had more than four clusters within 30 um, and the clip flag's detection alone maps to 113 cells with only three clusters within 30 um of the registers it reads.
     - serious
     - The capacity is stated at a point: within 60 um of every flip-flop, the wire split length, the spares hold the clip flag's mapped change of each kind. Each cluster holds a quarter of it, rounded up (47 cells, 1,880 in the block), because the four nearest cluster centres of every flip-flop lie within 58.4 um in run T22.
     - ``scripts/check_spares.py``, capacity item (fails on the plan of 35 cells a cluster for 1,196 flip-flops of T22)
   * - DR44
     - Each single-stock kind had a margin of one cell, and ABC maps without regard to the stock: the clip logic written another way, proved equal, maps to 9 ``NOR2x1`` against 7.
     - minor
     - ``make spare-map`` compares the mapped change with the stock of four clusters and fails where a kind runs over. A change that runs over is mapped again with that kind left out (``SPARE_WITHOUT``). The margin stays nil for ``NAND2x1`` and ``OA21x2``.
     - ``scripts/spare_fit.py`` in ``make spare-map``
   * - DR45
     - ``make spare-map`` listed only ASAP7 cells, so an unmapped register and a constant dropped out of the listing while the total still counted them.
     - minor
     - ``scripts/spare_fit.py`` fails on any cell that is no spare kind, on an unmapped register and on a constant.
     - ``make spare-map`` on a small change with a reset register and a constant 1 fails and names both
   * - DR46
     - For 21 of the 80 spare flip-flops the nearest flip-flop sits on a leaf behind a clock gate, and in the capture channels the nearest ungated ``core_clk`` flip-flop is up to 38 um away. A register put on a gated leaf is clocked only when that gate opens.
     - minor
     - The plan connects a new register to the nearest leaf that no gate drives, unless it shares that gate's enable. ``scripts/check_spares.py`` reports each spare flip-flop's distance to the nearest ungated leaf of either clock.
     - ``scripts/check_spares.py``, clock leaves item (report only)
   * - DR47
     - OpenDB refuses to rewire a dont_touch spare or tie net, and ``flow/eco_route.tcl`` finds changed cells by master and place alone, so it would not reroute a reconnected spare and would keep the old tie wire on its pins.
     - minor
     - The section Spare cells says that the ECO clears dont_touch on the used spares and their tie nets, and passes both to the route explicitly. The ECO script itself is written with the change.
     - the next release's ECO run (``routing``, ``lvs`` and ``frozen`` in sign-off)
   * - DR48
     - The routed clock balance and the leakage stage swap threshold flavours, which is an implant change. The balance ended at 24.4 ps against its 25 ps goal in T22, so an ECO that adds a clock pin and runs that stage would swap cells.
     - minor
     - A metal-only change runs neither stage. Skew and timing are measured and judged by sign-off.
     - specification, section Spare cells; ``frozen`` with ``base_layers`` in the next release
   * - DR49
     - ``scripts/check_spares.py`` requires every spare to stay tied and unloaded, so it fails on the database of any ECO that uses one.
     - serious
     - ``--used FILE`` names the spares that a change connected. They keep their master and place, and every other spare stays under the rules.
     - ``scripts/check_spares.py`` on a copy of T22's final database with one spare gate wired in: fails without the list and with a list that names a non-spare, passes the tie and load items with it
   * - DR50
     - CI stopped at global placement, ahead of the spares, so no CI run checked a database with them.
     - minor
     - ``make ci-flow`` inserts the clusters on a copy of the global placement and runs the floorplan and spare checks on it.
     - ``make ci``
   * - DR51
     - The clock root moved from the tree builder's wire repair into ``flow/clock_trunk.tcl`` with no run record, and the section Clock tree still described the repair as the root.
     - minor
     - The section Clock tree gives the designed root, and the run record *Spare cells and the clock root: development run T22* compares the path from the pin to the centre buffer in R21 and release 1.5.
     - sign-off ``clocks`` (clock pin slew at TT) and ``scripts/check_clock.tcl`` on the release run
   * - DR52
     - Pairing runs with every receive sample taking from a queue of two as the next estimate arrives, and the core performs a write that clears ``CTRL.ENABLE`` in such a cycle. The queue holds its third entry for one more cycle while it is emptied, and ``STATUS.OVERFLOW`` is set, which firmware would read as a wrong ``D`` or ``G``.
     - serious
     - The overflow term holds ``CTRL.ENABLE`` (``eco/overflow.patch``), made in metal on release 1.5 with a spare ``INVx2`` and ``AND2x2`` (``eco/overflow_eco.tcl``).
     - ``+test=enable_clear`` with its probe, an extra bench of ``signoff/txlc_eco.toml``; it fails on release 1.5's RTL
   * - DR53
     - The ECO cleared dont_touch on the two spares to connect them and left it cleared, so ``scripts/check_spares.py --used`` failed its placed item on the ECO's database.
     - serious
     - The script sets dont_touch again on the used spares and on the tie net that they left, after the route.
     - ``scripts/check_spares.py --used`` in ``make signoff``
   * - DR54
     - The case met the race cycle in 4 of its 36 clears and the probe's floor was 4, while one clear in 36 was performed a cycle late. Such a slip in a meeting trial would fail correct RTL.
     - minor
     - The case makes four passes (72 clears, eight meetings) against the same floor.
     - the probe's count in ``+test=enable_clear``
   * - DR55
     - On release 1.5 the clear sets ``OVERFLOW`` also when no receive sample takes from the queue in the estimate's cycle, which the interface's note left out, and the table of meeting requests had no row for the race.
     - minor
     - The interface's note covers both, and the table has the row.
     - review only; the case holds a receive sample in every meeting (see the README)
   * - DR56
     - The ECO script took the enable register's ``QN`` as ``CTRL.ENABLE`` inverted without checking, and nothing bounded the new wires, so on another database an inverted register or a far spare would pass until equivalence or timing.
     - minor
     - The script stops unless ``QN`` meets the unqualified overflow term at the queue's clear gate, and unless every new wire is under 60 um centre to centre.
     - ``eco/overflow_eco.tcl`` log of the release run
   * - DR57
     - The patch stage's hash left out the pinned thread count and the corners, which decide the detailed route, so a change of either would not rerun it.
     - minor
     - Both are hashed.
     - ``Makefile``, stage ``patch``
   * - DR58
     - The test change went into ``tests/gen_cases.py`` in place, while the ECO's RTL change is a patch applied to a copy.
     - minor
     - None. The locked bench reads its cases from ``tests/cases/``, so the new case file must stand there. Every case file of release 1.5 regenerates byte for byte, and release 1.5's configuration does not run the new one.
     - ``python3 tests/gen_cases.py`` and ``git status``
   * - DR59
     - The specification's opening named only ``signoff/txlc.toml`` and its release paragraph ended at release 1.3.
     - minor
     - Both name release 1.6 and the configuration that signs it off.
     - review only
