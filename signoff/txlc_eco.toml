include = ["signoff/txlc.limits.toml", "signoff/txlc.common.toml"]
name = "txlc-eco"
design = "eco/design.json"

# Triple every tool's time-out for equivalence and the gate-level runs at
# this size
patience = 3

[files]
synth = "build/eco/flow/results/asap7/txlc/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/txlc/base/6_final.odb"
gds = "build/eco/flow/results/asap7/txlc/base/6_final.gds"

# Release 1.2 is an ECO on release 1.1's final database
[frozen]
start = "build/flow/results/asap7/txlc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.sticky*4*"]
reason = "The clip flag's sticky bit is a new flip-flop, so it is a new sink of clknet_leaf_53_clock_trunk_tap_1_out, the ungated core_clk leaf of STATUS bits 0, 2 and 3. No clock cell is added, moved or resized."

# The ECO's own targets, from the patch before its first run: 117 logic
# cells and one flip-flop with room for a dozen repair buffers, no start
# cell moved or removed, and 221 nets on the new cells' pins (118 new nets,
# 100 tapped register outputs and read data bit 4's old D net, the clock
# leaf, the scan enable and the scan link into the new flip-flop) with room
# for the repair's nets
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 230
