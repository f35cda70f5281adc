{
  "top": "txlc",
  "files": [
    "build/eco/src/rtl/txlc_sync.sv",
    "build/eco/src/rtl/txlc_reset_sync.sv",
    "build/eco/src/rtl/txlc_clock_gate.sv",
    "build/eco/src/rtl/txlc_ram_64x256.sv",
    "build/eco/src/rtl/txlc_ram_256x64.sv",
    "build/eco/src/rtl/txlc_ram_256x128.sv",
    "build/eco/src/rtl/txlc_reg_port.sv",
    "build/eco/src/rtl/txlc_regs.sv",
    "build/eco/src/rtl/txlc_sequencer.sv",
    "build/eco/src/rtl/txlc_ring.sv",
    "build/eco/src/rtl/txlc_history.sv",
    "build/eco/src/rtl/txlc_crossbar.sv",
    "build/eco/src/rtl/txlc_lane.sv",
    "build/eco/src/rtl/txlc_coef.sv",
    "build/eco/src/rtl/txlc_reduce.sv",
    "build/eco/src/rtl/txlc_cancel.sv",
    "build/eco/src/rtl/txlc_capture.sv",
    "build/eco/src/rtl/txlc.sv"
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
    "files": ["build/eco/src/tb/txlc_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=cadence", "+test=ring", "+test=sets", "+test=saturation",
                 "+test=status", "+test=latency", "+test=capture", "+test=core_reset", "+test=reg_reset",
                 "+test=late_rx", "+test=capture_align"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/txlc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_residual", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
