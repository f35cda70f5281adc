# TXLC transmit-leakage canceller

TXLC removes the third-order intermodulation product of two transmit
carriers from one receive path of an 8T8R FDD radio unit. It squares
carrier 1, conjugates carrier 2, keeps 32 delayed entries of each, and
forms a pruned Volterra estimate of the leakage in eight phases per sample
on four multiplier lanes (32 kernel terms), which it subtracts from the
aligned receive stream. The block is hardened flat on ASAP7 at 1.0625 GHz
with five SRAM macros, and the chip carries eight copies of it.

![Routed TXLC, release 1.3 (run R17)](runs/routed.png)

## Releases

| Version | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | ce1e413 | R10 | first hand-off; missed the 30 ps skew goal with 32.3 ps |
| 1.1 | d5a4a1c | R14 | routed clock balance by threshold swaps (skew 23.9 ps), incremental routed repair |
| 1.2 | b5dbad4 | R15 | sticky `STATUS.CLIP` (bit 4), made as an ECO on release 1.1's routed block with pins, pin order and outline unchanged |
| 1.3 | c9f7dd6 | R17 | clock gating of the five SRAMs, the history line and the pruning table, leakage recovery on the routed block; laid out again from the RTL on release 1.2's outline, pins and pin order |

Release 1.3's sources hold release 1.2's function: the clip flag that
release 1.2 carried as a patch is part of `rtl/`, `model/` and `tests/`,
and `tb/` and `tests/cases/` are the locked bench. Its LEF and pin order
file are byte-equal to release 1.2's, so a top takes new Liberty,
netlist, SPEF, SDC and GDS only (doc/integration.rst).

To rebuild an earlier release, check out its commit into a folder of its
own beside the locked limits, link `build/` to an empty folder, and run
`make signoff` there, as its release run did. Releases 1.0 and 1.1 build
one configuration, release 1.2 builds release 1.1 and then its ECO
(`make eco-src` and the `eco-*` stages, `signoff/txlc_eco.toml`). The
bench is now locked, and every earlier checkout holds its own bench and
cases: `signoff lock` on checkouts of d5a4a1c and b5dbad4 reports
`fail files: 5 of 19 locked files are missing or changed` (the bench and
four case files), so their `lock` check fails. Their own benches are
those that their release runs passed; they were not run again. The
locked bench tests `STATUS.CLIP` and fails in saturation, status,
core_reset and reg_reset on release 1.1's RTL.

The commits after c9f7dd6 hold the run records, the views script's fix
for the shift models, and three attempts at the slew miss, which the flow
no longer carries: the flow scripts equal c9f7dd6's but for
`flow/views.tcl`, so `make` rebuilds release 1.3's database as R17 did.

## Targets and results

Release 1.3 is commit c9f7dd6. Its release run R17, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder,
gave **SIGNOFF FAIL** on one check, `electrical` (slew over the
0.32 ns limit on 34 loads of one net, see Status). Every other check
passed (27, the power goal and the locked limits among them), every own
script passed (`signoff: 1 of 8 failed`, the one being the sign-off run),
and `signoff run --release` failed on the same check alone (28 passed,
lock and record included). Release 1.3 is not signed off.

Each figure below comes from run R17 (runs/final_r17.rst) unless the
source says otherwise. The fakeram macros have only typical timing views,
so every timing, power and drop figure is an estimate.

| Target | Limit | Release 1.3 (R17) | Release 1.2 (R15) | Source |
|---|---|---|---|---|
| Setup at SS, func | WNS >= 0 | +20.0 ps | +33.3 ps | sign-off |
| Setup at SS after leakage recovery | >= +20 ps, both modes | +20.0 / +4,675.9 ps (func / shift) | | flow/leakage.tcl |
| Hold at FF, func and shift | WNS >= 0 | +13.3 ps | +8.9 ps | sign-off |
| Setup, shift at 10 ns | WNS >= 0 | +4,675.9 ps | +4,722 ps | sign-off |
| Global route overflow | none | 0 (11.97%) | 0 (12.78%) | scripts/check_overflow.py |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | sign-off |
| Slew, capacitance | Liberty limits | **FAIL**: 34 pins of one net, up to 0.342 ns at FF | pass | sign-off |
| Static IR drop | <= 3% per rail | 0.91% (worst rail) | 0.97 / 1.28% | sign-off |
| Clock pin slew at TT | <= 60 ps | 49.1 ps | 43.4 ps | sign-off |
| core_clk insertion at SS / FF | < 300 ps | 276.1 / 183.7 ps | 292.7 / 198.3 ps | scripts/check_clock.tcl |
| core_clk skew over flip-flops, SS / FF | < 30 ps | 24.5 / 23.6 ps | 23.6 / 25.2 ps | scripts/check_clock.tcl |
| reg_clk insertion at SS | < 300 ps | 275.0 ps | 275.2 ps | scripts/check_clock.tcl |
| Power on the workload | <= 40.0 mW (release 1.3's goal) | 33.5 mW | 49.2 mW | sign-off |
| Throughput | <= 8 cycles per residual | 8.000 | 8.000 | bench `+test=workload` |
| Receive in to residual out | <= 4 cycles | 2 | 2 | bench `+test=latency` |
| Carrier in to estimate, D = 0 | <= 24 cycles | 22 | 22 | bench `+test=latency` |
| Placed cells | about 52,000 (within 10%) | 53,881 | 54,838 | scripts/check_cells.py |
| Die area | <= 30,800 um2 | 30,789.8 um2 | 30,789.8 um2 | sign-off |
| Aspect ratio | 4:1 | 4.000 | 4.000 | sign-off |
| Starting utilization | 46% | 44.7% (outline frozen at RTL freeze) | 45.7% | scripts/check_floorplan.py |
| SLVT share | <= 35% of cells | 4.1% | 20.1% | scripts/check_vt_share.py |
| LEF and pin order | equal to release 1.2's | equal, byte for byte | equal to 1.1's | make views |
| Hand-off view checks | all pass | 164 of 172; 8 shift-mode scan port checks fail | 172 of 172 | scripts/check_views.py |

## Power

Release 1.3's goal is at most 40.0 mW on the locked workload, against
release 1.2's 49.2 mW on the same workload, corner (TT) and method (the
sign-off power check, which also adds the drop analysis' fixed 6.9 mW of
macro power). runs/power.rst gives the breakdown of both releases by
group, unit and macro (`make power-report`).

| Group (mW, TT, workload) | Release 1.2 (R15) | Release 1.3 (R17) |
|---|---|---|
| Clock network | 4.16 | 3.15 |
| Registers | 7.96 | 5.93 |
| Combinational logic | 15.05 | 13.77 |
| Macros (Liberty) | 14.36 | 3.02 |
| Leakage | 0.79 | 0.70 |
| Fixed macro figures of the drop analysis | 6.90 | 6.90 |
| Total (sign-off `power_mw`) | 49.21 | 33.47 |

The SRAM gates give most of the saving, because the fakeram Liberty
charges 1.345 pJ on every clock edge of a macro (2.9 mW per macro at
1.0625 GHz) whether or not it is accessed. A compiled SRAM whose Liberty
charges a deselected cycle less would show a smaller saving. The
project's own gate-level estimate (`make mode-power`, run R17) gives
30.5 mW on the workload and 31.8 mW while a capture runs, of which the
capture adds about 0.4 mW (doc/integration.rst).


## Status

Release 1.3 meets its power goal with 33.5 mW on the workload, and every
other target of release 1.2 but one: the sign-off `electrical` check
finds 34 loads of one 112-pin select net in the capture's read
multiplexer over the 0.32 ns slew limit (up to 0.342 ns at FF and
0.321 ns at SS). Placement buffers the net to its estimate, and the
routed wire sets the slope. A buffer added by the routed repair could not
be routed between the held wires (7 markers, E17), a faster driver left
33 pins (E18), and a 20% slew margin from placement left 44 (R20), so the
check stands in `tb/pending` and the release is not signed off. The fix
that remains is to split the net before routing by its length or fanout.

The work of the release, with its records:

- The clip flag is in the RTL, and the ECO build of release 1.2 is
  retired. The folded RTL, model, tests and generated cases were compared
  with what `make eco-src` built at b5dbad4 and are equal byte for byte.
- The power breakdown of release 1.2 (runs/power.rst) showed 11.4 mW of
  macro clock power in cycles with the chip enable low and 1.7 mW in the
  history's clock pins between shifts. The specification's section Clock
  gating gives the plan, and its review gave DR31 to DR35
  (doc/design_review.rst), among them the SRAM gate's placement in the
  SRAM branch (DR31, serious), which the flow had already changed.
- Development runs D1 to D4 and clock tree trials C1 to C3 fixed where the
  gates hang in the tree (runs/gating_runs.rst).
- The routed repair holds every other wire as FIXED during its detailed
  route and fails on any other moved net (runs/routed_hold.rst: E13 on a
  forced repair, and D4's repair of one hold buffer with 53,958 wires
  held).
- The leakage stage swaps logic cells to slower flavors of the same
  layout on the routed block (runs/leakage.rst), keeping 20 ps of setup
  and the slew and capacitance limits: in R17 the SLVT share fell from
  18.0% to 4.1% and the standard cells' leakage at TT by 65%.
- Mutants and coverage on the gated RTL pass in five draws
  (runs/mutants_gating.rst), with a gating bench among the extra benches.

Open items and known weaknesses:

- The slew miss above (`tb/pending`).
- The release commit's `make views` stopped on the SS shift model,
  because chain 7 ends behind a clock gate and the views script held
  `test_mode` at 1, which OpenSTA reads as a gate that passes no edge.
  The script now leaves `test_mode` free there, and release 1.3's views
  were written with it from R17's database (runs/final_r17.rst). Their
  check still fails 8 of 172 items: its flat timing holds `test_mode` at
  1 like the stand-alone shift SDC, so `scan_in[6]`, `scan_in[7]` and
  `scan_out[7]` are untimed there (`tb/pending`). A top that times the
  shift mode in OpenSTA with that SDC leaves them untimed too.
- No scan pattern observes a clock gate's enable, because every test
  enable is on `test_mode` (DR35). The benches observe all 17 new
  enables.
- Mutant draws leave survivors that change no output: the carrier
  memories' gate or chip enable held open, the ring memory's enable held
  high, and one capture word gate's clock inverted. signoff's proof
  compares the SRAM pins, so it cannot set the gate survivors aside.
- The outline stays that of RTL freeze, so release 1.3 starts at 44.7%
  utilization against the 46% target: the gating took out the history's
  1,280 hold multiplexers.
- The capture memories lead the flip-flops by 54 to 58 ps at SS and 29 to
  33 ps at FF, against 58 to 77 and 39 to 49 ps in release 1.2, because
  their clock gates stand at the end of the SRAM branch.
- The interface said that `reg_rdata` holds the last read data until the
  next read; every release also loads it on a write's acknowledge, and
  the interface now says so.
- Review finding DR16 stays open, and the trunk's root buffer is still
  the tree builder's wire repair, as in release 1.1.

The RTL at LANES = 4 was frozen at commit 0cd36d0. Commit 014b5d8
changed it for DR12 to DR14, release 1.2 added the clip flag, and release
1.3 the clock gates.


## Using the repository

You need the tools of the ASAP7 flow as installed on the build machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, four-state check, the clock gating review bench, bench with mutants and coverage (the gating bench included), flow through global placement, early sign-off, floorplan and Vt checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `leakage`, `final` | the flow stages, each rerun when the content of its inputs changes; `eco` balances the clocks on the routed parasitics and repairs what they still miss with every other wire held, `leakage` swaps logic cells to slower flavors where slack allows |
| `make signoff` | the flow, `signoff run signoff/txlc.toml` and the project's own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty pairs at SS and FF for both modes, netlist, SPEF, stand-alone SDC for both modes, the pin order file, and their check; the LEF and pin order must equal release 1.2's (`flow/frozen_views.sha256`) |
| `make power-report` | the last sign-off run's power by group, unit and macro (`scripts/power_breakdown.py`) |
| `make mode-power` | the project's own power estimate of the workload and of a running capture, from a gate-level run of the final netlist |

Documents are in doc/: the specification, the interface, the design review
and the integration notes. Run records are in runs/.
