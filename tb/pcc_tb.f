// ============================================================================
// pcc_tb.f : file list of the slice testbench
// ============================================================================
+incdir+tb
rtl/pcc_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/tag_sram.sv
rtl/line_sram.sv
rtl/log_sram.sv
rtl/async_fifo.sv
rtl/host_link_if.sv
rtl/media_port.sv
rtl/apb_regs.sv
rtl/req_ingress.sv
rtl/tag_pipe.sv
rtl/wb_buffer.sv
rtl/fill_engine.sv
rtl/epoch_drain.sv
rtl/dram_port.sv
rtl/rsp_merge.sv
rtl/pcc_slice.sv
tb/macros/fakeram7_2048x39.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeram7_256x32.sv
tb/tb_pkg.sv
tb/scoreboard.sv
tb/host_agent.sv
tb/dram_model.sv
tb/media_model.sv
tb/apb_agent.sv
tb/pcc_tb.sv
