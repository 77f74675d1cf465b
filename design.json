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
    "rtl/async_fifo.sv",
    "rtl/host_link_if.sv",
    "rtl/media_port.sv",
    "rtl/apb_regs.sv",
    "rtl/req_ingress.sv",
    "rtl/tag_pipe.sv",
    "rtl/wb_buffer.sv",
    "rtl/fill_engine.sv",
    "rtl/epoch_drain.sv",
    "rtl/dram_port.sv",
    "rtl/rsp_merge.sv",
    "rtl/pcc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_media",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_media_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/tb_pkg.sv",
      "tb/scoreboard.sv",
      "tb/host_agent.sv",
      "tb/dram_model.sv",
      "tb/media_model.sv",
      "tb/apb_agent.sv",
      "tb/pcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain +media_phase=1",
      "+test=fill_evict",
      "+test=fence",
      "+test=ecc +media_phase=1",
      "+test=reset_alone +seed=4",
      "+test=reset_min +media_phase=1",
      "+test=hazard",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2 +media_phase=1",
      "+test=directed +media_phase=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_ref.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
