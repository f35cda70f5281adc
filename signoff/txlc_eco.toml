include = ["signoff/txlc.limits.toml", "signoff/txlc.common.toml"]
name = "txlc-eco"
design = "build/eco/design.json"

# Triple every tool's time-out for equivalence and the gate-level runs at
# this size
patience = 3

[files]
synth = "build/eco/flow/results/asap7/txlc/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/txlc/base/6_final.odb"
gds = "build/eco/flow/results/asap7/txlc/base/6_final.gds"

# Release 1.6 is a metal-only change on release 1.5's final database
[frozen]
start = "build/flow/results/asap7/txlc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "The overflow qualification takes one spare INVx2 and one spare AND2x2 that lie in place in release 1.5, so every cell, fill cell and implant stays where it was and only wires and vias change."

# The ECO's own targets, from the change before its first run: no cell added,
# removed, moved or resized, and six nets rerouted (CTRL.ENABLE's register
# output, the overflow term, the two new nets and up to two tie nets that the
# spares leave), with room for two more
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

# CTRL.ENABLE cleared in the cycle in which an estimate arrives at a queue
# of two. The locked bench's twelve runs are taken, so the case runs here,
# with a probe that fails the run unless the clears meet that cycle.
[[extra_bench]]
top = "txlc_tb"
files = ["tb/txlc_tb.sv", "tests/txlc_enable_clear_probe.sv"]
plusargs = ["+test=enable_clear"]
