include = ["signoff/txlc.limits.toml", "signoff/txlc.common.toml"]
design = "design.json"

# Triple every tool's time-out for equivalence and the gate-level runs at
# this size
patience = 3

[files]
synth = "build/flow/results/asap7/txlc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txlc/base/6_final.odb"
gds = "build/flow/results/asap7/txlc/base/6_final.gds"

# Release 1.3's own target: power on the workload, against release 1.2's
# 49.2 mW with every SRAM clocked in every cycle
[[goal]]
figure = "power_mw"
max = 40.0

# Clock gating bench: history line, pruning table, ring and capture memories
[[extra_bench]]
top = "txlc_gating_tb"
files = ["tests/txlc_gating_tb.sv"]
plusargs = ["+test=gated_history", "+test=gated_ring", "+test=gated_capture"]

# Clock edge bench: gated clocks and chip enables in every cycle, through
# probes bound to the clock gate and SRAM cell types
[[extra_bench]]
top = "txlc_clock_edges_tb"
files = ["tests/txlc_clock_edges_tb.sv"]
plusargs = ["+test=stream", "+test=resets", "+test=capture"]
