# TXLC transmit-leakage canceller

TXLC removes the third-order intermodulation product of two transmit
carriers from one receive path of an 8T8R FDD radio unit. It squares
carrier 1, conjugates carrier 2, keeps 32 delayed entries of each, and
forms a pruned Volterra estimate of the leakage in eight phases per sample
on four multiplier lanes (32 kernel terms), which it subtracts from the
aligned receive stream. The block is hardened flat on ASAP7 at 1.0625 GHz
with five SRAM macros, and the chip carries eight copies of it.

![Routed TXLC, release 1.2 (run E11, which R15 repeated)](runs/routed.png)

## Releases

| Version | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | ce1e413 | R10 | first hand-off; missed the 30 ps skew goal with 32.3 ps |
| 1.1 | d5a4a1c | R14 | routed clock balance by threshold swaps (skew 23.9 ps), incremental routed repair |
| 1.2 | b5dbad4 | R15 | sticky `STATUS.CLIP` (bit 4), made as an ECO on release 1.1's routed block with pins, pin order and outline unchanged |

Release 1.2's RTL, model and bench change is the patch `eco/clip.patch`,
which `make eco-src` applies to a copy of the sources in `build/eco/src`,
so that `rtl/`, `tb/`, `model/` and the flow scripts stay release 1.1's
and `make` still rebuilds release 1.1's database. The ECO is a script on
that database (`eco/clip_eco.tcl`), with its own sign-off configuration
`signoff/txlc_eco.toml`, whose `[frozen]` table starts from release
1.1's final database. `make signoff` builds release 1.1, then the ECO,
and runs `signoff` and the project's own checks on both.

## Targets and results

Release 1.2 is commit b5dbad4. Its release run R15, `make signoff
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder,
rebuilt release 1.1's database byte for byte (equal to R14's) and then
the ECO, and gave **SIGNOFF PASS** on both configurations: `txlc` (release
1.1) with 28 checks and `txlc-eco` (release 1.2) with 29, the frozen
table and the ECO's goals included. `signoff run --release` on each gave
SIGNOFF PASS as well (29 and 30 checks, the locked limits and the record
included), and every own check passed
(`signoff: 0 of 16 failed`). `make views` wrote both releases' views, and
release 1.2's LEF and pin order file are equal to release 1.1's byte for
byte.

Each figure below comes from run R15 (runs/final_r15.rst); the ECO's
stages repeated the development run E11 exactly (runs/eco_clip.rst).
The fakeram macros have only typical timing views, so every timing, power
and drop figure is an estimate.

| Target | Limit | Release 1.2 (R15) | Release 1.1 (R14, repeated by R15) | Source |
|---|---|---|---|---|
| Setup at SS, func | WNS >= 0 | +33.3 ps | +32.8 ps | sign-off |
| Hold at FF, func and shift | WNS >= 0 | +8.9 ps | +8.8 ps | sign-off |
| Setup, shift at 10 ns | WNS >= 0 | +4,722 ps | +4,722 ps | sign-off |
| Global route overflow | none | 0 (12.78%, fresh route of the ECO's placement) | 0 (12.56%) | scripts/check_overflow.py |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | sign-off |
| Static IR drop | <= 3% per rail | 0.97 / 1.28% (VDD / VSS) | 0.97 / 1.28% | sign-off |
| Clock pin slew at TT | <= 60 ps | 43.4 ps | 43.3 ps | sign-off |
| core_clk insertion at SS | < 300 ps | 292.7 ps | 291.9 ps | scripts/check_clock.tcl |
| core_clk skew over flip-flops, SS / FF | < 30 ps | 23.6 / 25.2 ps | 23.9 / 24.8 ps | scripts/check_clock.tcl |
| Throughput | <= 8 cycles per residual | 8.000 | 8.000 | bench `+test=workload` |
| Receive in to residual out | <= 4 cycles | 2 | 2 | bench `+test=latency` |
| Carrier in to estimate, D = 0 | <= 24 cycles | 22 | 22 | bench `+test=latency` |
| Placed cells | about 52,000 (within 10%) | 54,838 | 54,720 | scripts/check_cells.py |
| Die area | <= 30,800 um2 | 30,789.8 um2 | 30,789.8 um2 | sign-off |
| Aspect ratio | 4:1 | 4.000 | 4.000 | sign-off |
| SLVT share | <= 35% of cells | 20.1% | 20.1% | scripts/check_vt_share.py |
| Power on the workload | none set | 49.2 mW | 49.2 mW | sign-off |

| ECO target (goals of signoff/txlc_eco.toml) | Goal | R15 |
|---|---|---|
| Cells added | <= 130 | 118 |
| Cells removed | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | <= 230 | 226 |
| Clock nets changed | the new flip-flop's leaf only | the leaf only (359 of 360 unchanged) |
| Other nets moved by the router | listed | 1 (`_019533_`, one track) |

## Status

Release 1.2 is release 1.1's block with 117 gates and one flip-flop
added by an ECO (runs/eco_clip.rst). The new cells sit on free sites
with no other net's metal above them, so the detailed route moved one
other net by one track (`_019533_`) and no clock net but the leaf that
the new flip-flop joined. The ECO's nets stay below M6, because the
router reads the clock trunk's wide M6 and M7 wires at default width and
placed one net too close to them in run E9. The cause of run E7's 100
moved nets is found: five markers already on a trunk of run R11 made the
router rip up everything around them, and no such marker is on release
1.1's database.

Release 1.1 keeps 1.0's placement and routing and balances both clocks
in the routed repair stage by swapping clock cells between SLVT, LVT and
RVT, which share one layout, so no wire moves (15 swaps in R14, skew 32.3
to 23.9 ps at SS). runs/clock_trunk.rst and runs/routed_repair.rst record
the work.

Open items and known weaknesses:

- Review finding DR16 stays open. The history input still lies about
  100 um east of the ring that feeds it, because synthesis merges its
  carrier 1 registers with the capture's samples. A placement region puts
  it beside the ring but gains under 20 ps and rearranges lanes 0 and 2
  (trials T13 to T19, runs/lane_zones.rst). The ring macro's worst read
  path into it has +105.1 ps at SS in R14 (R10: +92.7 ps), an estimate
  on the macro's typical view.
- The trunk's root buffer and the two buffers that split the SRAM branch
  are still added by the tree builder's wire repair (`wire5604` and
  others). Building them in the trunk script (runs R11 to R13) moved the
  routing so that a `reg_clk` leaf reached 83.3 ps of clock pin slew, so
  the specification names the repair's buffers as the trunk built.
- The routed repair and the ECO route keep another net's wire only as
  long as the router needs none of its tracks. Nothing holds those wires
  during the route. The stages list every other net that moved and fail
  on a clock net outside their reroute. No release run needed a repair.
- The new flip-flop's leaf clocks 25 flip-flops, one more than the tree
  builder's clusters. The block's worst clock pin slew stays 43.4 ps at
  TT, on the lockup latch.

The earlier results hold: the designed trunk on M6 and M7 with its legal
wide rule, the SRAM clock branch with its lead (1,600 hold buffers
instead of 4,000), the unfenced placement that the specification
describes, scan chains that end on no synchronizer first stage, and
hand-off views whose timing models agree with flat timing within the
check's 5 ps (runs/views.rst).

The RTL at LANES = 4 was frozen at commit 0cd36d0, and commit 014b5d8
changed it for findings DR12 to DR14 of the design review. Release 1.2's
patch adds the clip flag, and its review gave findings DR23 to DR30. The
bench has twelve runs and passes on RTL and on both netlists of each
release, with mutants (30 of 30, 20 of 20) and coverage (100% of lines,
99.4% of branches; 99.4% on release 1.2's RTL). Release 1.2's bench fails in saturation,
status, core_reset and reg_reset when it runs on release 1.1's RTL. The
mutant draws `--seed 2` to `5` on release 1.2's RTL, run outside CI,
placed three mutants in the new logic: two were caught and one was proved
to change no output. Four more
draws of mutants (`--seed 2` to `5`), run outside CI, leave three
survivors that change no output at the pins: the chip enables of the
capture carrier 1 memory and of the ring memory held high, and the clock
of one capture word's clock gate inverted. runs/mutant_draws.rst gives the
argument for each and the two `late_rx` test groups that answer the other
survivors.

## Using the repository

You need the tools of the ASAP7 flow as installed on the build machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, `patch`, and the `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, four-state check, bench with mutants and coverage, flow through global placement, early sign-off, floorplan and Vt checks, and release 1.2's patched model test and bench |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | release 1.1's flow stages, each rerun when the content of its inputs changes; `eco` balances the clocks on the routed parasitics and repairs what they still miss |
| `make eco-src`, `eco-synth`, `eco-patch`, `eco-grt`, `eco-repair`, `eco-final` | release 1.2: the patched sources, their synthesis, the ECO on release 1.1's final database, its fresh global route check, the routed repair stage and the final stage, in `build/eco/` |
| `make signoff` | both releases, `signoff run` on `signoff/txlc.toml` and `signoff/txlc_eco.toml`, and the project's own checks on both (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | the hand-off views of both releases (`build/views/`, `build/eco/views/`): GDS, LEF, Liberty pairs at SS and FF for both modes, netlist, SPEF, stand-alone SDC for both modes, the pin order file, and their check; release 1.2's LEF and pin order must equal release 1.1's |

Documents are in doc/: the specification, the interface, the design review
and the integration notes. Run records are in runs/.
