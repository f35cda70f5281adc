# TXLC transmit-leakage canceller

TXLC removes the third-order intermodulation product of two transmit
carriers from one receive path of an 8T8R FDD radio unit. It squares
carrier 1, conjugates carrier 2, keeps 32 delayed entries of each, and
forms a pruned Volterra estimate of the leakage in eight phases per sample
on four multiplier lanes (32 kernel terms), which it subtracts from the
aligned receive stream. The block is hardened flat on ASAP7 at 1.0625 GHz
with five SRAM macros, and the chip carries eight copies of it.

![Routed TXLC, release 1.4 (run R21)](runs/routed.png)

## Releases

| Version | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | ce1e413 | R10 | first hand-off; missed the 30 ps skew goal with 32.3 ps |
| 1.1 | d5a4a1c | R14 | routed clock balance by threshold swaps (skew 23.9 ps), incremental routed repair |
| 1.2 | b5dbad4 | R15 | sticky `STATUS.CLIP` (bit 4), made as an ECO on release 1.1's routed block with pins, pin order and outline unchanged |
| 1.3 | c9f7dd6 | R17 | **not signed off** (`electrical` failed on 34 loads of one select net, 8 of 172 view checks failed): clock gating of the five SRAMs, the history line and the pruning table, leakage recovery on the routed block; laid out again from the RTL on release 1.2's outline, pins and pin order |
| 1.4 | bde1a6d | R21 | every clock gate's test enable on `scan_en` (DR35), the capture's read select as twelve one-hot flip-flops, a fanout limit of 64, long wires split at placement, a global-route slew check that stops the flow, far clock leaf drivers moved to their flip-flops, and the shift SDC holding `scan_en` at the scan flip-flops' `SE` pins; laid out again from the RTL on release 1.2's outline, pins and pin order |

Release 1.4's function at the ports and registers is release 1.2's, and
`tb/` and `tests/cases/` are the locked bench. Its LEF and pin order file
are byte-equal to release 1.2's, so a top takes new Liberty, netlist,
SPEF, SDC and GDS only. The integration notes (doc/integration.rst) give
what a top updates from release 1.3: the gates' test enable, the shift
SDC and the clock arrivals.

The commits after bde1a6d hold only documents and run records, so their
checkout builds R21's database.

To rebuild an earlier release, check out its commit into a folder of its
own beside the locked limits, link `build/` to an empty folder, and run
`make signoff` there, as its release run did. Releases 1.0 and 1.1 build
one configuration, release 1.2 builds release 1.1 and then its ECO
(`make eco-src` and the `eco-*` stages, `signoff/txlc_eco.toml`). The
bench is now locked, and every earlier checkout holds its own bench and
cases: `signoff lock` on checkouts of d5a4a1c and b5dbad4 reports
`fail files: 5 of 19 locked files are missing or changed` (the bench and
four case files), so their `lock` check fails. Their own benches are
those that their release runs passed; they were not run again.

## Targets and results

Release 1.4 is commit bde1a6d. Its release run R21 (runs/final_r21.rst),
`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder on 8 threads, gave:

```
SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
signoff: 0 of 8 failed
```

`signoff run --release` in the same checkout, with the locked limits and
the record just written, gave `SIGNOFF PASS txlc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, and `make views`
passed 172 of 172 view checks with the LEF and pin order equal to release
1.2's. Release 1.4 is signed off.

Every figure in the release 1.4 column comes from run R21 at commit
bde1a6d, and every figure in the release 1.3 column from run R17 at
commit c9f7dd6. The fakeram macros have only typical timing views, so
every timing, power and drop figure is an estimate.

| Target | Limit | Release 1.4 (R21, bde1a6d) | Release 1.3 (R17, c9f7dd6) | Source |
|---|---|---|---|---|
| Setup at SS, func | WNS >= 0 | +20.0 ps | +20.0 ps | sign-off |
| Setup at SS after leakage recovery | >= +20 ps, both modes | +20.0 / +4,687.9 ps (func / shift) | +20.0 / +4,675.9 ps | flow/leakage.tcl |
| Hold at FF, func and shift | WNS >= 0 | +12.6 ps | +13.3 ps | sign-off |
| Port budgets, port register skew | in every mode | pass, worst 10.4 ps of skew at `core_clk` port registers | pass | sign-off |
| Global route overflow | none | 0 (12.09%) | 0 (11.97%) | scripts/check_overflow.py |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | sign-off |
| Slew, capacitance, fanout | Liberty limits, fanout 64 | pass: worst slew 0.315 ns at SS, 0.252 ns at FF; fanout 64 | **fail**: 34 pins of one net, up to 0.342 ns at FF | sign-off |
| Static IR drop | <= 3% per rail | 0.82% (VSS), 0.75% (VDD) | 0.91% (worst rail) | sign-off |
| Clock pin slew at TT | <= 60 ps | 37.6 ps | 49.1 ps | sign-off |
| core_clk insertion at SS / FF | < 300 ps | 285.1 / 188.8 ps | 276.1 / 183.7 ps | scripts/check_clock.tcl |
| core_clk skew over flip-flops, SS / FF | < 30 ps | 24.7 / 22.7 ps | 24.5 / 23.6 ps | scripts/check_clock.tcl |
| reg_clk insertion at SS / FF | < 300 ps | 255.0 / 166.4 ps | 275.0 / 177.0 ps | scripts/check_clock.tcl |
| SRAM clock lead on the flip-flops' median, SS / FF | covers the macros' hold | 55.5 to 89.1 / 35.9 to 52.3 ps | 53.5 to 59.0 / 28.8 to 42.2 ps | scripts/check_clock.tcl |
| Power on the workload | <= 40.0 mW | 33.9 mW | 33.5 mW | sign-off |
| Throughput | <= 8 cycles per residual | 8.000 | 8.000 | bench `+test=workload` |
| Receive in to residual out | <= 4 cycles | 2 | 2 | bench `+test=latency` |
| Carrier in to estimate, D = 0 | <= 24 cycles | 22 | 22 | bench `+test=latency` |
| Placed cells | about 52,000 (within 10%) | 54,953 | 53,881 | scripts/check_cells.py |
| Die area | <= 30,800 um2 | 30,789.8 um2 | 30,789.8 um2 | sign-off |
| Aspect ratio | 4:1 | 4.000 | 4.000 | sign-off |
| Starting utilization | 46% | 44.7% (outline frozen at RTL freeze) | 44.7% | scripts/check_floorplan.py |
| SLVT share | <= 35% of cells | 3.4% | 4.1% | scripts/check_vt_share.py |
| Scan chains | eight, equal within one flip-flop | 605, 605 and six of 604 (4,834 flip-flops) | 604, 604 and six of 603 | scripts/scan_shift.py |
| LEF and pin order | equal to release 1.2's | equal, byte for byte | equal | make views |
| Hand-off view checks | all pass | 172 of 172 | 164 of 172 | scripts/check_views.py |

## Power

The goal is at most 40.0 mW on the locked workload at TT, by the sign-off
power check, which also adds the drop analysis' fixed 6.9 mW of macro
power. runs/power.rst gives the breakdown of each release by group, unit
and macro (`make power-report`).

| Group (mW, TT, workload) | Release 1.2 (R15) | Release 1.3 (R17) | Release 1.4 (R21) |
|---|---|---|---|
| Clock network | 4.16 | 3.15 | 3.24 |
| Registers | 7.96 | 5.93 | 5.93 |
| Combinational logic | 15.05 | 13.77 | 14.15 |
| Macros (Liberty) | 14.36 | 3.02 | 3.03 |
| Leakage | 0.79 | 0.70 | 0.69 |
| Fixed macro figures of the drop analysis | 6.90 | 6.90 | 6.90 |
| Total (sign-off `power_mw`) | 49.21 | 33.47 | 33.95 |

The SRAM gates of release 1.3 give most of the saving against release
1.2, because the fakeram Liberty charges 1.345 pJ on every clock edge of a
macro (2.9 mW per macro at 1.0625 GHz) whether or not it is accessed. A
compiled SRAM whose Liberty charges a deselected cycle less would show a
smaller saving. Release 1.4 adds 0.48 mW, about half of it in the lanes,
which hold most of the 644 buffers that split long wires at placement. The
project's own gate-level estimate (`make mode-power`, run R21) gives
31.0 mW on the workload and 32.4 mW while a capture runs, of which the
capture adds about 0.4 mW (doc/integration.rst).

## Status

Release 1.4 is signed off and meets every target of the table. The work
of the release, with its records:

- The slew miss of release 1.3 was read at its cause
  (runs/select_net.rst): the select of the residual read multiplexer drove
  112 loads along a 95 um channel on M2 and M3, and its routed slew came
  out 1.44 (SS) and 1.54 (FF) times the global route's. The select is now
  twelve one-hot flip-flops, one for each memory and 32-bit slice, the SDC
  sets a fanout limit of 64, placement splits wires over 60 um, and a
  check after global route (`flow/grt_electrical.tcl`) scales each wire's
  slew by that net's ratio and stops the flow on any pin over its limit.
  It fails on R17's global route (runs/grt_check.rst).
- The view check's flat timing and a top using release 1.3's shift SDC
  left `scan_in[6]`, `scan_in[7]` and `scan_out[7]` untimed, because a
  stock OpenSTA session passes no clock edge through an `ICGx1` whose `SE`
  is held at 1 by case analysis. Sign-off's own shift timing had timed
  them (runs/shift_timing.rst). The shift SDC now holds `scan_en` at the
  scan flip-flops' `SE` pins and leaves the port free, so a stock session
  times all 16 scan ports, and sign-off's shift mode times the port to
  every gate's `SE` pin (R21: setup and hold at all 27, worst setup
  4.965 ns at SS).
- Every clock gate takes `scan_en` as its test enable (DR35). The
  specification's sections Clock gating and Test give the behaviour, its
  review gave DR36 to DR39 (doc/design_review.rst), and the review bench
  `tests/txlc_gating_review_tb.sv` covers all 27 gates and fails on
  release 1.3's RTL.
- The clock tree stage moves far leaf drivers next to their flip-flops,
  after a `reg_clk` leaf reached 84.1 ps of clock pin slew in development
  run T21.
- Mutants and coverage on the new RTL pass in five draws
  (runs/mutants_gating.rst), with 100% of lines and 99.4% of branches.

Open items and known weaknesses:

- `tb/pending` lists no open item.
- The global-route check's ratios come from one net of R17. A net whose
  wire grows more between global and detailed route than that net's can
  still pass the check and miss the limit once routed, which sign-off's
  `electrical` would then catch.
- The worst signal slew is 0.315 ns at SS against 0.32 ns, at an `SE` pin
  of the `scan_en` distribution.
- The capture memories' clock pins lead the flip-flops by 85 to 89 ps at
  SS, 30 ps more than in R17, because the routed east arm of the SRAM
  branch runs on M6 and M7 and is faster than its estimate. Sign-off's
  setup and hold pass into and out of the macros. R17's routing of that
  arm was not read.
- Against release 1.3, hold at FF is 0.7 ps lower (+12.6 ps), power
  0.48 mW higher and the placed cells 1,072 more (54,953, within 10% of
  52,000).
- Nine gates' stuck-at-1 enable changes no state in any mode, so no
  pattern or bench observes it (DR39). Only the 18 gates of the history
  line, the capture words and the coefficient staging are observable
  through their enable.
- Mutant draws leave survivors that change no output: the carrier
  memories' gate or chip enable held open, the ring memory's enable held
  high, and one capture word gate's clock inverted. signoff's proof
  compares the SRAM pins, so it cannot set the gate survivors aside.
- Sign-off's equivalence check compares the netlists with `scan_en` at 0
  only. The chains are checked by `scripts/scan_shift.py`, which shifts
  256 bits through each, and scan capture is not timed.
- The outline stays that of RTL freeze, so the block starts at 44.7%
  utilization against the 46% target: release 1.3's gating took out the
  history's 1,280 hold multiplexers.
- Review finding DR16 stays open, and the trunk's root buffer is still
  the tree builder's wire repair, as in release 1.1.

The RTL at LANES = 4 was frozen at commit 0cd36d0. Commit 014b5d8
changed it for DR12 to DR14, release 1.2 added the clip flag, release 1.3
the clock gates, and release 1.4 the gates' test enable and the one-hot
capture select.

## Using the repository

You need the tools of the ASAP7 flow as installed on the build machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, four-state check, the clock gating review bench, bench with mutants and coverage (the gating bench included), flow through global placement, early sign-off, floorplan and Vt checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `leakage`, `final` | the flow stages, each rerun when the content of its inputs changes; `grt` stops on any pin that the global-route slew check finds over its limit, `eco` balances the clocks on the routed parasitics and repairs what they still miss with every other wire held, `leakage` swaps logic cells to slower flavors where slack allows |
| `make signoff` | the flow, `signoff run signoff/txlc.toml` and the project's own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty pairs at SS and FF for both modes, netlist, SPEF, stand-alone SDC for both modes, the pin order file, and their check; the LEF and pin order must equal release 1.2's (`flow/frozen_views.sha256`) |
| `make power-report` | the last sign-off run's power by group, unit and macro (`scripts/power_breakdown.py`) |
| `make mode-power` | the project's own power estimate of the workload and of a running capture, from a gate-level run of the final netlist |

Documents are in doc/: the specification, the interface, the design review
and the integration notes. Run records are in runs/: runs/runs.rst lists
every run with its commit and result, and names the record of each.
