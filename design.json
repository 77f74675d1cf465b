{
  "top": "pcc_slice",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/tag_sram.sv",
    "rtl/line_sram.sv",
    "rtl/log_sram.sv",
    "rtl/pcc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_media", "period_ns": 2.352, "target_ns": 2.352},
    {"port": "clk_link", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_media_n", "active": "low", "sync": false},
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/pcc_ref.py",
  "macros": ["fakeram7_2048x39", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_cycles_per_line", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
