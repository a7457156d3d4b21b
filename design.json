{
  "top": "dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/dcu_icg.sv",
    "rtl/dcu_sram.sv",
    "rtl/dcu_sync.sv",
    "rtl/dcu_clock.sv",
    "rtl/dcu_snoop_in.sv",
    "rtl/dcu_window.sv",
    "rtl/dcu_tracker.sv",
    "rtl/dcu_bank.sv",
    "rtl/dcu_inv_out.sv",
    "rtl/dcu_ack.sv",
    "rtl/dcu_fence.sv",
    "rtl/dcu_cp.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dcu_tb",
    "files": ["tb/dcu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random +seed=1", "+test=random +seed=3", "+test=directed", "+test=overtaking", "+test=overflow", "+test=burst", "+test=reset", "+test=shift", "+test=banks"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcu_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/dcu_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
