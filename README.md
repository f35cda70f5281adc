# TXLC transmit-leakage canceller

TXLC removes the third-order intermodulation product of two transmit
carriers from one receive path of an 8T8R FDD radio unit. It squares
carrier 1, conjugates carrier 2, keeps 32 delayed entries of each, and
forms a pruned Volterra estimate of the leakage in eight phases per sample
on four multiplier lanes (32 kernel terms), which it subtracts from the
aligned receive stream. The block is hardened flat on ASAP7 at 1.0625 GHz
with five SRAM macros, and the chip carries eight copies of it.

![Routed TXLC, release 1.5 (run R22)](runs/routed.png)

![Spare clusters (red) and flip-flops (blue), release 1.5 (run R22)](runs/spares.png)

## Releases

| Version | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | ce1e413 | R10 | first hand-off; missed the 30 ps skew goal with 32.3 ps |
| 1.1 | d5a4a1c | R14 | routed clock balance by threshold swaps (skew 23.9 ps), incremental routed repair |
| 1.2 | b5dbad4 | R15 | sticky `STATUS.CLIP` (bit 4), made as an ECO on release 1.1's routed block with pins, pin order and outline unchanged |
| 1.3 | c9f7dd6 | R17 | **not signed off** (`electrical` failed on 34 loads of one select net, 8 of 172 view checks failed): clock gating of the five SRAMs, the history line and the pruning table, leakage recovery on the routed block; laid out again from the RTL on release 1.2's outline, pins and pin order |
| 1.4 | bde1a6d | R21 | every clock gate's test enable on `scan_en` (DR35), the capture's read select as twelve one-hot flip-flops, a fanout limit of 64, long wires split at placement, a global-route slew check that stops the flow, far clock leaf drivers moved to their flip-flops, and the shift SDC holding `scan_en` at the scan flip-flops' `SE` pins; laid out again from the RTL on release 1.2's outline, pins and pin order |
| 1.5 | 5a68b43 | R22 | 1,880 spare cells in 40 clusters for a metal-only ECO, the clock root built by the trunk script, the scan enable tree and the weak drivers' long wires repaired with margin, a fanout limit of 48 at placement, and the clock edge bench; laid out again from release 1.4's RTL on release 1.2's outline, pins and pin order |

Release 1.5's function at the ports and registers is release 1.2's, its
RTL is release 1.4's, and `tb/` and `tests/cases/` are the locked bench.
Its LEF and pin order file are byte-equal to release 1.2's, so a top takes
new Liberty, netlist, SPEF, GDS and stand-alone SDC only. The integration notes
(doc/integration.rst) give what a top updates from release 1.4.

The commits after 5a68b43 hold documents, run records and a fix of `make
power-report` for the spare flip-flops. Neither the flow nor `make signoff`
reads any of them, so their checkout builds R22's database.

## Targets and results

Release 1.5 is commit 5a68b43. Its release run R22 (runs/final_r22.rst),
`make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder on 8 threads, gave:

```
SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
signoff: 0 of 9 failed
```

`signoff run --release` in the same checkout, with the locked limits and
the record just written, gave `SIGNOFF PASS txlc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, and `make views`
passed 172 of 172 view checks with the LEF and pin order equal to release
1.2's. Release 1.5 is signed off.

Every figure in the release 1.5 column comes from run R22 at commit
5a68b43, and every figure in the release 1.4 column from run R21 at
commit bde1a6d. The fakeram macros have only typical timing views, so
every timing, power and drop figure is an estimate.

| Target | Limit | Release 1.5 (R22, 5a68b43) | Release 1.4 (R21, bde1a6d) | Source |
|---|---|---|---|---|
| Setup at SS, func | WNS >= 0 | +20.0 ps | +20.0 ps | sign-off |
| Setup at SS after leakage recovery | >= +20 ps, both modes | +20.0 / +4,679.4 ps (func / shift) | +20.0 / +4,687.9 ps (func / shift) | flow/leakage.tcl |
| Hold at FF, func and shift | WNS >= 0 | +13.2 ps | +12.6 ps | sign-off |
| Port budgets, port register skew | in every mode | pass, worst 12.6 ps of skew at `core_clk` port registers | pass, worst 10.4 ps of skew at `core_clk` port registers | sign-off |
| Global route overflow | none | 0 (12.18%) | 0 (12.09%) | scripts/check_overflow.py |
| Global-route slew check | no pin over its limit once scaled | pass at SS and FF, after five attempts that it stopped | pass at SS and FF | flow/grt_electrical.tcl |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | sign-off |
| Slew, capacitance, fanout | Liberty limits, fanout 64 | pass: worst slew 0.286 ns at SS, 0.216 ns at FF; fanout 48 | pass: worst slew 0.315 ns at SS, 0.252 ns at FF; fanout 64 | sign-off |
| Static IR drop | <= 3% per rail | 0.85% (VDD), 0.84% (VSS) | 0.82% (VSS), 0.75% (VDD) | sign-off |
| Clock pin slew at TT | <= 60 ps | 40.5 ps | 37.6 ps | sign-off |
| core_clk insertion at SS / FF | < 300 ps | 281.5 / 184.6 ps | 285.1 / 188.8 ps | scripts/check_clock.tcl |
| core_clk skew over flip-flops, SS / FF | < 30 ps | 24.2 / 22.9 ps | 24.7 / 22.7 ps | scripts/check_clock.tcl |
| reg_clk insertion at SS / FF | < 300 ps | 261.1 / 169.3 ps | 255.0 / 166.4 ps | scripts/check_clock.tcl |
| SRAM clock lead on the flip-flops' median, SS / FF | covers the macros' hold | 61.8 to 91.9 / 39.5 to 52.3 ps | 55.5 to 89.1 / 35.9 to 52.3 ps | scripts/check_clock.tcl |
| Power on the workload | <= 40.0 mW | 34.2 mW | 33.9 mW | sign-off |
| Throughput | <= 8 cycles per residual | 8.000 | 8.000 | bench `+test=workload` |
| Receive in to residual out | <= 4 cycles | 2 | 2 | bench `+test=latency` |
| Carrier in to estimate, D = 0 | <= 24 cycles | 22 | 22 | bench `+test=latency` |
| Placed cells | about 52,000 (within 10%) | 56,976 | 54,953 | scripts/check_cells.py |
| Spare cells | as planned, tied, unloaded, in place | 1,880 in 40 clusters: pass | none | scripts/check_spares.py |
| Die area | <= 30,800 um2 | 30,789.8 um2 | 30,789.8 um2 | sign-off |
| Aspect ratio | 4:1 | 4.000 | 4.000 | sign-off |
| Starting utilization | 46% | 45.1% (outline frozen at RTL freeze) | 44.7% | scripts/check_floorplan.py |
| SLVT share | <= 35% of cells | 5.5% | 3.4% | scripts/check_vt_share.py |
| Scan chains | eight, equal within one flip-flop | 605, 605 and six of 604 (4,834 flip-flops) | 605, 605 and six of 604 (4,834 flip-flops) | scripts/scan_shift.py |
| LEF and pin order | equal to release 1.2's | equal, byte for byte | equal | make views |
| Hand-off view checks | all pass | 172 of 172 | 172 of 172 | scripts/check_views.py |

## Spare cells

Release 1.5 holds 1,880 spare cells for the next release's metal-only
change (specification, section Spare cells). They are 40 identical
clusters of 47 cells, all LVT and named `spare_cNN_KIND_I`, fixed and
dont_touch, every input tied low through the cluster's four `TIELOx1` and
every output open. The mix is release 1.2's clip flag logic mapped onto
the spare kinds (137 gates and one flip-flop, `make spare-map`), a quarter
of each kind a cluster, so that the four clusters nearest any flip-flop,
all within 60 um, hold one such change.

| Kind (LVT) | Per cluster | In the block | Farthest flip-flop from one (um) | Clip flag's change | Least stock within 60 um |
|---|---|---|---|---|---|
| `INVx2` | 10 | 400 | 24.7 | 38 | 40 |
| `AND2x2` | 6 | 240 | 23.7 | 22 | 24 |
| `AO21x1` | 5 | 200 | 25.2 | 18 | 20 |
| `OR2x2` | 3 | 120 | 26.0 | 10 | 12 |
| `AO22x1` | 3 | 120 | 24.9 | 9 | 12 |
| `NAND2x1` | 2 | 80 | 25.4 | 8 | 8 |
| `OA21x2` | 2 | 80 | 26.1 | 8 | 8 |
| `OA22x2` | 2 | 80 | 24.0 | 6 | 8 |
| `OAI22x1` | 2 | 80 | 25.6 | 6 | 8 |
| `AOI21x1` | 1 | 40 | 26.1 | 3 | 4 |
| `AOI22x1` | 1 | 40 | 25.7 | 1 | 4 |
| `OAI21x1` | 1 | 40 | 26.2 | 1 | 4 |
| `NOR2x1` | 1 | 40 | 26.2 | 2 | 4 |
| `XOR2x1` | 1 | 40 | 25.4 | 2 | 4 |
| `XNOR2x1` | 1 | 40 | 25.0 | 3 | 4 |
| `BUFx4` | 1 | 40 | 25.5 | 0 | 4 |
| `SDFHx1` | 1 | 40 | 26.4 | 1 | 4 |
| `TIELOx1` | 4 | 160 | | ties | |
| Total | 47 | 1,880 | at most 30 | 138 | |

The 1,880 spares are 3.30% of the 56,976 placed cells and 2.58% of the
standard-cell area (184.9 of 7,174.4 um2). The fourth nearest cluster
centre lies at most 58.4 um from any flip-flop. Of the 40 spare
flip-flops, four lie over 30 um from a flip-flop on an ungated `core_clk`
leaf, and only those of the 12 clusters near the register port lie within
30 um of a `reg_clk` one.

Every figure comes from `scripts/check_spares.py` on R22's final database,
which also found every spare on its master and place, tied and unloaded.
The spares take part in every figure of the targets table, the placed
cells, area, power and leakage included.

## Power

The goal is at most 40.0 mW on the locked workload at TT, by the sign-off
power check, which also adds the drop analysis' fixed 6.9 mW of macro
power. runs/power.rst gives the breakdown of each release by group, unit
and macro (`make power-report`).

| Group (mW, TT, workload) | Release 1.2 (R15) | Release 1.3 (R17) | Release 1.4 (R21) | Release 1.5 (R22) |
|---|---|---|---|---|
| Clock network | 4.16 | 3.15 | 3.24 | 3.22 |
| Registers | 7.96 | 5.93 | 5.93 | 5.94 |
| Combinational logic | 15.05 | 13.77 | 14.15 | 14.39 |
| Macros (Liberty) | 14.36 | 3.02 | 3.03 | 3.03 |
| Leakage | 0.79 | 0.70 | 0.69 | 0.71 |
| Fixed macro figures of the drop analysis | 6.90 | 6.90 | 6.90 | 6.90 |
| Total (sign-off `power_mw`) | 49.21 | 33.47 | 33.95 | 34.19 |

The SRAM gates of release 1.3 give most of the saving against release
1.2, because the fakeram Liberty charges 1.345 pJ on every clock edge of a
macro (2.9 mW per macro at 1.0625 GHz) whether or not it is accessed. A
compiled SRAM whose Liberty charges a deselected cycle less would show a
smaller saving. Release 1.5 adds 0.24 mW to release 1.4, of which 0.24 mW
is combinational logic: placement's stronger repairs (733 buffers for the
wire split and the fanout limit of 48 against 644, and 147 fanout buffers
raised to `BUFx6f`). The spares add no switching power, as every input is
tied, and their leakage is in the leakage row. `make mode-power` was not
run on R22.

## Status

Release 1.5 is signed off. The work of the release, with its records:

- Spare cells (specification, section Spare cells; runs/spares.rst). The
  plan was sized from release 1.2's clip flag, run once in development
  run T22 with 35 cells a cluster, and reviewed before the release
  (DR40 to DR51 in doc/design_review.rst). The review showed that no
  flip-flop then had a clip-size change within reach, and that the floor
  plan and scan checks failed on spares or told them by their names. The
  clusters now hold 47 cells, the checks tell an unused spare by its tied
  clock, `scripts/check_spares.py` checks the spares on the final database
  and in CI on the global placement, and `make spare-map` fits a change
  against the stock. The check fails on release 1.4's database, which
  holds none, and on a spare connected, moved, swapped, unfixed or removed
  by hand (`tests/spare_faults.tcl`).
- The clock root. `flow/clock_trunk.tcl` places the `BUFx12f` between
  the `core_clk` pin and the centre buffer itself, and the tree builder's
  wire repair no longer puts one on the trunk. runs/spares.rst compares
  the path from the pin to the centre buffer with R21's `wire6003`.
- The gate survivors. `tests/txlc_clock_edges_tb.sv` checks each memory's
  clock and chip enable and each gated register's clock in every cycle,
  through probes bound to the clock gate and SRAM cell types, and catches
  all six survivors of release 1.4's draws (runs/clock_edges.rst). In the
  five draws it leaves one survivor, bit 10 of the clip subtraction, which
  changes no output and which the proof left undecided.
- The release run took six attempts. The first five stopped at the
  global-route slew check on drivers that passed placement's repair and
  came out slower on the global route. The scan enable tree and placement
  now repair with margin, the nets of x1 drivers are split at 45 um,
  placement repairs to a fanout of 48, and nets of more than 32 loads are
  driven by a `BUFx6f` at least (runs/final_r22.rst).

Open items and known weaknesses:

- `tb/pending` lists no open item.
- The global-route check's ratios come from one net of R17, and five of
  R22's six attempts stopped on it. The repairs that cleared them (a 20%
  slew margin and a fanout limit of 48 at placement, the nets of x1
  drivers split at 45 um, a `BUFx6f` at least on nets of more than 32
  loads, the scan enable tree built with margin) each answer a net that
  the check found, not a measured ratio.
- The placed cells stand at 56,976 against the 57,200 that 10% over the
  plan allows, so the block has 224 cells of room for a later
  base-layer change.
- The capacity of the spares is counted to the cluster centres, and the
  cells lie up to 2 um from them. The margin of the clip flag's change
  within 60 um is nil for `NAND2x1` and `OA21x2`. A change that needs
  more maps again without that kind (`SPARE_WITHOUT`).
- No metal-only change has been made on these spares. The ECO script,
  its route of the used spares and their old tie nets, and sign-off's
  `frozen` on it are for the next release (DR47, DR48).
- Of the 40 spare flip-flops, four lie over 30 um from an ungated
  `core_clk` leaf and 28 from an ungated `reg_clk` leaf, which only the 12
  clusters near the register port reach (DR46).
- The clock edge bench holds the design to the bounds that the
  specification gives where it names no exact cycle (the ring's and the
  phase reads' offsets, the capture stores, the pending window), so an
  offset that moved between runs would pass (runs/clock_edges.rst).
- Against release 1.4, power is 0.24 mW higher, the SLVT share 5.5%
  against 3.4%, the static drop 0.85% against 0.82% on the worst rail,
  `reg_clk` insertion 261.1 / 169.3 ps against 255.0 / 166.4 ps, `core_clk`
  skew at FF 22.9 ps against 22.7 ps, the clock pin slew at TT 40.5 ps
  against 37.6 ps, and the capture memories lead the flip-flops by up to
  91.9 ps at SS against 89.1 ps. Every one of them stays within its limit.
  The placed cells grew by 2,023, of them 1,880 spares.
- Nine gates' stuck-at-1 enable changes no state in any mode, so no scan
  pattern observes it (DR39). The clock edge bench sees them in function.
- Sign-off's equivalence check compares the netlists with `scan_en` at 0
  only. The chains are checked by `scripts/scan_shift.py`, which shifts
  256 bits through each, and scan capture is not timed.
- The outline stays that of RTL freeze, so the block starts at 45.1%
  utilization against the 46% target.
- The shift SDC holds `SE` at 1 at every `SDFH` cell, the 40 spare
  flip-flops included, whose `SE` is tied low. OpenSTA warns on each
  (`STA-1521`) and keeps the tie. A top that reads the stand-alone shift
  SDC sees the same 40 warnings.
- `make mode-power` was not run on R22, and its script was not tried on
  the spare flip-flops, which `make power-report` had to learn to count.
- Review finding DR16 stays open.

The RTL at LANES = 4 was frozen at commit 0cd36d0. Commit 014b5d8
changed it for DR12 to DR14, release 1.2 added the clip flag, release 1.3
the clock gates, and release 1.4 the gates' test enable and the one-hot
capture select. Release 1.5 left it as release 1.4's.

## Using the repository

You need the tools of the ASAP7 flow as installed on the build machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, four-state check, the clock gating review bench, spare plan check, bench with mutants and coverage (the gating and clock edge benches included), flow through global placement, early sign-off, floorplan and Vt checks, and the spare clusters inserted on the global placement with the floorplan and spare checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `leakage`, `final` | the flow stages, each rerun when the content of its inputs changes; `grt` stops on any pin that the global-route slew check finds over its limit, `eco` balances the clocks on the routed parasitics and repairs what they still miss with every other wire held, `leakage` swaps logic cells to slower flavors where slack allows |
| `make signoff` | the flow, `signoff run signoff/txlc.toml` and the project's own checks, `scripts/check_spares.py` among them (`SIGNOFF_ARGS=--record` records the figures) |
| `make spare-map` | maps a change's logic (`SPARE_CHANGE`, `SPARE_TOP`; release 1.2's clip flag by default) onto the spare kinds and fits it against the stock of four clusters (`SPARE_WITHOUT` leaves a kind out) |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty pairs at SS and FF for both modes, netlist, SPEF, stand-alone SDC for both modes, the pin order file, and their check; the LEF and pin order must equal release 1.2's (`flow/frozen_views.sha256`) |
| `make power-report` | the last sign-off run's power by group, unit and macro (`scripts/power_breakdown.py`) |
| `make mode-power` | the project's own power estimate of the workload and of a running capture, from a gate-level run of the final netlist |

Documents are in doc/: the specification, the interface, the design review
and the integration notes. Run records are in runs/: runs/runs.rst lists
every run with its commit and result, and names the record of each.
