# TXLC transmit-leakage canceller

TXLC removes the third-order intermodulation product of two transmit
carriers from one receive path of an 8T8R FDD radio unit. It squares
carrier 1, conjugates carrier 2, keeps 32 delayed entries of each, and
forms a pruned Volterra estimate of the leakage in eight phases per sample
on four multiplier lanes (32 kernel terms), which it subtracts from the
aligned receive stream. The block is hardened flat on ASAP7 at 1.0625 GHz
with five SRAM macros, and the chip carries eight copies of it.

![Routed TXLC, run R14](runs/routed.png)

## Targets and results

Release 1.1 is commit d5a4a1c, tagged `v1.1`. Its release run R14, `make
signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty build
folder, gives **SIGNOFF PASS** (28 checks passed in both modes at SS, TT
and FF), and `signoff run signoff/txlc.toml --release` on the same
database gives SIGNOFF PASS with 29 checks, the locked limits and the
record included. The project's own checks pass as well, the clock check
included, so the block meets every target below. Release 1.0 (commit
ce1e413, tag `v1.0`, run R10) missed the skew goal with 32.3 ps.

Each figure below comes from run R14 (runs/final_r14.rst). The fakeram
macros have only typical timing views, so every timing, power and drop
figure is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, func | WNS >= 0 | +32.8 ps | sign-off |
| Hold at FF, func and shift | WNS >= 0 | +8.8 ps | sign-off |
| Setup, shift at 10 ns | WNS >= 0 | +4,722 ps | sign-off |
| Global route overflow | none | 0 (12.56% used) | scripts/check_overflow.py |
| Router and DRC markers | none | 0 and 0 | sign-off |
| Static IR drop | <= 3% per rail | 1.28% (worst rail) | sign-off |
| Clock pin slew at TT | <= 60 ps | 43.3 ps | sign-off |
| core_clk insertion at SS | < 300 ps | 291.9 ps | scripts/check_clock.tcl |
| core_clk skew over flip-flops, SS / FF | < 30 ps | 23.9 / 24.8 ps | scripts/check_clock.tcl |
| Throughput | <= 8 cycles per residual | 8.000 | bench `+test=workload` |
| Receive in to residual out | <= 4 cycles | 2 | bench `+test=latency` |
| Carrier in to estimate, D = 0 | <= 24 cycles | 22 | bench `+test=latency` |
| Placed cells | about 52,000 (within 10%) | 54,720 after routing (53,323 synthesized) | scripts/check_cells.py |
| Die area | <= 30,800 um2 | 30,789.8 um2 | sign-off |
| Starting utilization | 46% | 45.7% (outline frozen at R3) | run R3 |
| Aspect ratio | 4:1 | 4.000 (340.2 x 85.05 um core) | sign-off |
| SLVT share | <= 35% of cells | 20.1% | scripts/check_vt_share.py |
| Power on the workload | none set | 49.2 mW | sign-off |

## Status

Release 1.1 keeps 1.0's placement and routing, which R14 repeated byte
for byte up to the routed database, and changes the routed repair stage.
The stage now extracts the block in a session of its own and balances
both clocks on those parasitics by swapping clock cells between SLVT, LVT
and RVT, which share one layout, so no wire moves (15 swaps in R14, skew
32.3 to 23.9 ps at SS). When a setup or hold check misses, it repairs and
routes again only the nets of the cells it changed, and it fails when
any other wire differs from the routed database
(scripts/compare_wires.tcl). runs/clock_trunk.rst and
runs/routed_repair.rst record the work.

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
- The repair branch of the routed repair stage keeps every other wire
  only when the router clears its markers in its first iterations. In
  run E7 (a forced repair of 9 cells) the router moved 100 other nets,
  7 of them clock nets, and the stage failed on its wire comparison.
  No release run needed a repair.

The earlier results hold: the designed trunk on M6 and M7 with its legal
wide rule, the SRAM clock branch with its lead (1,600 hold buffers
instead of 4,000), the unfenced placement that the specification
describes, scan chains that end on no synchronizer first stage, and
hand-off views whose timing models agree with flat timing within the
check's 5 ps (runs/views.rst).

The RTL at LANES = 4 was frozen at commit 0cd36d0, and commit 014b5d8
changed it for findings DR12 to DR14 of the design review. The bench has
twelve runs and passes on RTL and on both netlists, with mutants (30 of
30, 20 of 20) and coverage (100% of lines, 99.4% of branches). Four more
draws of mutants (`--seed 2` to `5`), run outside CI, leave three
survivors that change no output at the pins: the chip enables of the
capture carrier 1 memory and of the ring memory held high, and the clock
of one capture word's clock gate inverted. runs/mutant_draws.rst gives the
argument for each and the two `late_rx` test groups that answer the other
survivors.

## Using the repository

You need the tools of the ASAP7 flow as installed on the build machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command,
which is the project's sign-off. Only a SIGNOFF PASS from `signoff` counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model test, four-state check, bench with mutants and coverage, flow through global placement, early sign-off, floorplan and Vt checks |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each rerun when the content of its inputs changes; `eco` balances the clocks on the routed parasitics and repairs what they still miss |
| `make signoff` | the whole flow, `signoff run signoff/txlc.toml` and the project's own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty pairs at SS and FF for both modes, netlist, SPEF, stand-alone SDC for both modes, the pin order file, and their check |

Documents are in doc/: the specification, the interface, the design review
and the integration notes. Run records are in runs/.
