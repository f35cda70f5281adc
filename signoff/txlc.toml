include = ["signoff/txlc.limits.toml", "signoff/txlc.common.toml"]
design = "design.json"

# Triple every tool's time-out for equivalence and the gate-level runs at
# this size
patience = 3

[files]
synth = "build/flow/results/asap7/txlc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txlc/base/6_final.odb"
gds = "build/flow/results/asap7/txlc/base/6_final.gds"
