# TXLC transmit-leakage canceller

TXLC removes the third-order intermodulation product of two transmit
carriers from one receive path of an 8T8R FDD radio unit. It squares
carrier 1, conjugates carrier 2, keeps 32 delayed entries of each, and
forms a pruned Volterra estimate of the leakage in eight phases per sample
on four multiplier lanes (32 kernel terms), which it subtracts from the
aligned receive stream. The block is hardened flat on ASAP7 at 1.0625 GHz
with five SRAM macros, and the chip carries eight copies of it.

![Routed TXLC, release 1.5 (run R22), whose cells release 1.6 keeps in place](runs/routed.png)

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
| 1.6 | c51b4d9 | R24 | `STATUS.OVERFLOW` no longer set by a clear of `CTRL.ENABLE` as an estimate arrives at a queue of two (DR52); made as a metal-only ECO on release 1.5's routed block with two of its spare cells, every base layer, pin and the clock tree unchanged |

Release 1.6 is release 1.5's routed block with a change in metal alone.
`rtl/` and the flow still build release 1.5, and `eco/overflow.patch` is
the RTL change, which `make eco-src` applies to a copy in `build/eco/src`.
`eco/overflow_eco.tcl` makes the change on release 1.5's final database.
`make signoff` builds and signs off release 1.5 (`signoff/txlc.toml`) and
then the ECO (`signoff/txlc_eco.toml`), whose `[frozen]` table keeps the
base layers, the clock tree, the ports, pins, pin order and outline. The
new bench case `+test=enable_clear` runs on the locked bench as an extra
bench of release 1.6 only, with a probe that counts the race cycles it
meets. Release 1.6's LEF and pin order file are byte-equal to release
1.2's, so a top takes a new netlist, SPEF and GDS, and the Liberty pairs
and stand-alone SDC as `make views` writes them. The integration notes
(doc/integration.rst) give what a top updates from release 1.5.

The commits after c51b4d9 hold documents, run records, the CI
script's install of `patch` and `eco/eco_paths.tcl`, the report of the
paths through the spares. Neither the flow nor `make signoff` reads any
of them, so their checkout builds R24's databases.

## Targets and results

Release 1.6 is commit c51b4d9. Its release run R24
(runs/eco_overflow.rst), `make signoff SIGNOFF_ARGS=--record` from a clean
checkout with an empty build folder on 8 threads, rebuilt release 1.5
and made the ECO on it, and gave:

```
SIGNOFF PASS txlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS txlc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
signoff: 0 of 18 failed
```

`signoff run --release` in the same checkout, with the locked limits and
the record just written, gave `SIGNOFF PASS txlc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS
txlc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`,
and `make views` passed 172 of 172 view checks on release 1.6 with the LEF
and pin order equal to release 1.2's. Release 1.6 is signed off.

Every figure in the release 1.6 column comes from run R24 at commit
c51b4d9, and every figure in the release 1.5 column from run R22 at
commit 5a68b43. The fakeram macros have only typical timing views, so
every timing, power and drop figure is an estimate.

| Target | Limit | Release 1.6 (R24, c51b4d9) | Release 1.5 (R22, 5a68b43) | Source |
|---|---|---|---|---|
| Setup at SS, func | WNS >= 0 | +20.0 ps | +20.0 ps | sign-off |
| Setup at SS after leakage recovery | >= +20 ps, both modes | not run, as a metal-only change has no leakage stage; sign-off gives +20.0 / +4,679.4 ps | +20.0 / +4,679.4 ps (func / shift) | flow/leakage.tcl |
| Hold at FF, func and shift | WNS >= 0 | +13.2 ps | +13.2 ps | sign-off |
| Port budgets, port register skew | in every mode | pass, worst 12.6 ps of skew at `core_clk` port registers | pass, worst 12.6 ps of skew at `core_clk` port registers | sign-off |
| Global route overflow | none | 0 (12.21%, fresh global route of the ECO's database) | 0 (12.18%) | scripts/check_overflow.py |
| Global-route slew check | no pin over its limit once scaled | not run (no cell or placement changed; release 1.5's passed) | pass at SS and FF, after five attempts that it stopped | flow/grt_electrical.tcl |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | sign-off |
| Slew, capacitance, fanout | Liberty limits, fanout 64 | pass: worst slew 0.286 ns at SS, 0.216 ns at FF; fanout 48 | pass: worst slew 0.286 ns at SS, 0.216 ns at FF; fanout 48 | sign-off |
| Static IR drop | <= 3% per rail | 0.85% (VDD), 0.84% (VSS) | 0.85% (VDD), 0.84% (VSS) | sign-off |
| Clock pin slew at TT | <= 60 ps | 40.5 ps | 40.5 ps | sign-off |
| core_clk insertion at SS / FF | < 300 ps | 281.5 / 184.6 ps | 281.5 / 184.6 ps | scripts/check_clock.tcl |
| core_clk skew over flip-flops, SS / FF | < 30 ps | 24.2 / 22.9 ps | 24.2 / 22.9 ps | scripts/check_clock.tcl |
| reg_clk insertion at SS / FF | < 300 ps | 261.1 / 169.3 ps | 261.1 / 169.3 ps | scripts/check_clock.tcl |
| SRAM clock lead on the flip-flops' median, SS / FF | covers the macros' hold | 61.8 to 91.9 / 39.5 to 52.3 ps | 61.8 to 91.9 / 39.5 to 52.3 ps | scripts/check_clock.tcl |
| Power on the workload | <= 40.0 mW | 34.2 mW | 34.2 mW | sign-off |
| Throughput | <= 8 cycles per residual | 8.000 | 8.000 | bench `+test=workload` |
| Receive in to residual out | <= 4 cycles | 2 | 2 | bench `+test=latency` |
| Carrier in to estimate, D = 0 | <= 24 cycles | 22 | 22 | bench `+test=latency` |
| Placed cells | about 52,000 (within 10%) | 56,976 | 56,976 | scripts/check_cells.py |
| ECO: cells added, removed, moved, resized | 0 (metal only) | 0, 0, 0, 0 | | sign-off `frozen` |
| ECO: base layers, clock tree, ports, pins, pin order, outline | unchanged | unchanged | | sign-off `frozen` |
| ECO: nets rerouted | at most 8 | 5 (the enable register's output, the overflow term, two new nets, one tie net); 491 of 491 clock nets unchanged | | sign-off `frozen`, scripts/compare_wires.tcl |
| Spare cells | as planned, tied, unloaded, in place | 1,880 in 40 clusters, 2 used: pass | 1,880 in 40 clusters: pass | scripts/check_spares.py |
| Die area | <= 30,800 um2 | 30,789.8 um2 | 30,789.8 um2 | sign-off |
| Aspect ratio | 4:1 | 4.000 | 4.000 | sign-off |
| Starting utilization | 46% | 45.1% (outline frozen at RTL freeze) | 45.1% (outline frozen at RTL freeze) | scripts/check_floorplan.py |
| SLVT share | <= 35% of cells | 5.5% | 5.5% | scripts/check_vt_share.py |
| Scan chains | eight, equal within one flip-flop | 605, 605 and six of 604 (4,834 flip-flops) | 605, 605 and six of 604 (4,834 flip-flops) | scripts/scan_shift.py |
| LEF and pin order | equal to release 1.2's | equal, byte for byte | equal, byte for byte | make views |
| Hand-off view checks | all pass | 172 of 172 | 172 of 172 | scripts/check_views.py |

## Spare cells

Release 1.5 holds 1,880 spare cells for a later metal-only change
(specification, section Spare cells). Release 1.6 uses two of them,
`spare_c17_invx2_0` and `spare_c17_and2x2_5`, and the other 1,878 stay
tied and unloaded. They are 40 identical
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
On R24's ECO database the same script, given the two used spares, finds
every other spare tied and unloaded and the clip-size stock within 60 um
of every flip-flop still whole.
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
run on R22. Release 1.6 (R24) gives 34.19 mW, and `make power-report`
gives the same breakdown by group as release 1.5's to the digits shown.

## Status

Release 1.6 is signed off. The work of the release, with its records:

- The mend (DR52). The overflow term of the canceller holds
  `CTRL.ENABLE`, as the interface's status table and the specification's
  Receive pairing section already required (`eco/overflow.patch`). No
  other flag reads the queue's third entry without it. The case
  `+test=enable_clear` fails on release 1.5's RTL with eight wrong STATUS
  reads and passes on release 1.6's, and its probe fails the run unless
  the clears meet the race cycle at least four times (it counts eight).
- The ECO (runs/eco_overflow.rst). Two spares of `spare_c17`, an `INVx2`
  and an `AND2x2`, qualify the term ahead of the sticky bit's input gate.
  Five nets were rerouted with every other wire held, and sign-off's
  `frozen` finds no cell added, removed, moved or resized, and every base
  layer, the clock tree, ports, pins, pin order and outline as they were.
  Equivalence proves the ECO's netlist equal to the patched RTL's
  synthesis.
- The review of the change (DR53 to DR59). The ECO left the used spares
  without dont_touch, which the spare check caught, the probe's floor
  first had no margin, and the script took the enable polarity and the
  wire lengths on trust. All three are fixed, and the script's guards were
  seen to fail on bad inputs.
- The documents state what release 1.5 does where they left it open or
  said otherwise: the capture's first pair, the old value that a write
  returns, the receive stream's spacing and continuity, sticky bit timing,
  the core reset's effect on residuals and capture records, a restarted
  capture's last word, and when `ALIGN.GAP` is read.

Open items and known weaknesses:

- `tb/pending` lists no open item.
- `rtl/` holds release 1.5's RTL, and release 1.6's RTL exists only as
  `rtl/` with `eco/overflow.patch` applied. A later layout from the RTL
  must fold the patch in first.
- The case runs as an extra bench, because the locked bench's twelve
  runs are taken. Sign-off's `bench` and `gatesim` checks and
  `--release` do not run an extra bench, so it runs in the `coverage`
  check (in CI too) and the `mutants` check, on the RTL alone, and never
  on a netlist.
  Equivalence and the `rtl` check cover the netlist.
- The case meets the race only with a receive sample taking from the
  queue in the arrival cycle. Release 1.5 also flags a clear against a
  queue of two with no receive sample in that cycle, which only the
  review's unit simulation of the canceller showed (DR55).
- The case's meetings rest on the bench's register timing: the clear is
  performed in the same cycle of almost every trial. The probe fails the
  run if a change to that timing leaves fewer than four meetings.
- `tests/gen_cases.py` gained the new case in place, not through the
  patch, because the locked bench reads its cases from `tests/cases/`.
  Every case of release 1.5 regenerates byte for byte (DR58).
- LANES = 6 was run only on scratch copies of the RTL with the default
  changed, since sign-off runs the RTL's default of 4.
- The global-route check's ratios come from one net of R17, and five of
  R22's six attempts stopped on it (runs/final_r22.rst).
- The placed cells stand at 56,976 against the 57,200 that 10% over the
  plan allows, so the block has 224 cells of room for a later
  base-layer change.
- The spares' capacity is counted to the cluster centres, and the cells
  lie up to 2 um from them. Two of the 1,880 spares are used. The margin
  of a clip-size change within 60 um is nil for `NAND2x1` and `OA21x2`,
  and `SPARE_WITHOUT` maps again without a kind that runs short.
- Of the 40 spare flip-flops, four lie over 30 um from an ungated
  `core_clk` leaf and 28 from an ungated `reg_clk` leaf, which only the 12
  clusters near the register port reach (DR46).
- The clock edge bench holds the design to the bounds that the
  specification gives where it names no exact cycle, so an offset that
  moved between runs would pass (runs/clock_edges.rst).
- Against release 1.4, release 1.5 (and 1.6) has 0.24 mW more power, an
  SLVT share of 5.5% against 3.4%, a static drop of 0.85% against 0.82%,
  `reg_clk` insertion of 261.1 / 169.3 ps against 255.0 / 166.4 ps, a
  clock pin slew at TT of 40.5 ps against 37.6 ps, and a capture memory
  lead of up to 91.9 ps at SS against 89.1 ps, each within its limit.
- Nine gates' stuck-at-1 enable changes no state in any mode, so no scan
  pattern observes it (DR39). The clock edge bench sees them in function.
- Sign-off's equivalence check compares the netlists with `scan_en` at 0
  only. The chains are checked by `scripts/scan_shift.py`, which shifts
  256 bits through each, and scan capture is not timed.
- The outline stays that of RTL freeze, so the block starts at 45.1%
  utilization against the 46% target.
- The shift SDC holds `SE` at 1 at every `SDFH` cell, the 40 spare
  flip-flops included, whose `SE` is tied low. OpenSTA warns on each
  (`STA-1521`) and keeps the tie.
- `make mode-power` was not run on releases 1.5 and 1.6.
- Review finding DR16 stays open.

The RTL at LANES = 4 was frozen at commit 0cd36d0. Commit 014b5d8
changed it for DR12 to DR14, release 1.2 added the clip flag, release 1.3
the clock gates, and release 1.4 the gates' test enable and the one-hot
capture select. Release 1.5 left it as release 1.4's, and release 1.6's
change is `eco/overflow.patch`.

## Using the repository

You need the tools of the ASAP7 flow as installed on the build machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, GNU patch, and the `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, four-state check, the clock gating review bench, spare plan check, bench with mutants and coverage (the gating and clock edge benches included), release 1.6's patched RTL with its four-state check, bench and coverage (`+test=enable_clear` included), flow through global placement, early sign-off, floorplan and Vt checks, and the spare clusters inserted on the global placement with the floorplan and spare checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `leakage`, `final` | the flow stages, each rerun when the content of its inputs changes; `grt` stops on any pin that the global-route slew check finds over its limit, `eco` balances the clocks on the routed parasitics and repairs what they still miss with every other wire held, `leakage` swaps logic cells to slower flavors where slack allows |
| `make eco-src`, `eco-synth`, `eco-patch`, `eco-grt`, `eco-final` | release 1.6: the patched RTL in `build/eco/src`, its synthesis (the equivalence reference), the ECO on release 1.5's final database (`eco/overflow_eco.tcl`, 8 threads whatever `THREADS` says), a fresh global route for the overflow check, and the final stage |
| `make signoff` | the flow, the ECO, `signoff run` on `signoff/txlc.toml` (release 1.5) and `signoff/txlc_eco.toml` (release 1.6), and the project's own checks on both, `scripts/check_spares.py` among them (`SIGNOFF_ARGS=--record` records the figures) |
| `make spare-map` | maps a change's logic (`SPARE_CHANGE`, `SPARE_TOP`; release 1.2's clip flag by default) onto the spare kinds and fits it against the stock of four clusters (`SPARE_WITHOUT` leaves a kind out) |
| `make views` | release 1.6's hand-off views in `build/views/`: GDS, LEF, Liberty pairs at SS and FF for both modes, netlist, SPEF, stand-alone SDC for both modes, the pin order file, and their check; the LEF and pin order must equal release 1.2's (`flow/frozen_views.sha256`) |
| `make power-report` | release 1.6's last sign-off run's power by group, unit and macro (`scripts/power_breakdown.py`) |
| `make mode-power` | the project's own power estimate of the workload and of a running capture, from a gate-level run of the final netlist |

Documents are in doc/: the specification, the interface, the design review
and the integration notes. Run records are in runs/: runs/runs.rst lists
every run with its commit and result, and names the record of each.
