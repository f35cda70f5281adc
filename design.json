{
  "top": "txlc",
  "files": [
    "rtl/txlc_sync.sv",
    "rtl/txlc_reset_sync.sv",
    "rtl/txlc_clock_gate.sv",
    "rtl/txlc_ram_64x256.sv",
    "rtl/txlc_ram_256x64.sv",
    "rtl/txlc_ram_256x128.sv",
    "rtl/txlc_reg_port.sv",
    "rtl/txlc_regs.sv",
    "rtl/txlc_sequencer.sv",
    "rtl/txlc_ring.sv",
    "rtl/txlc_history.sv",
    "rtl/txlc_crossbar.sv",
    "rtl/txlc_lane.sv",
    "rtl/txlc_coef.sv",
    "rtl/txlc_reduce.sv",
    "rtl/txlc_cancel.sv",
    "rtl/txlc_capture.sv",
    "rtl/txlc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "txlc_tb",
    "files": ["tb/txlc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=cadence", "+test=ring", "+test=sets", "+test=saturation",
                 "+test=status", "+test=latency", "+test=capture", "+test=core_reset", "+test=reg_reset",
                 "+test=late_rx", "+test=capture_align"]
  },
  "spec": "doc/specification.rst",
  "model": "model/txlc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_residual", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
