// ============================================================================
// status_monitor_bind.sv : attaches the STATUS cycle check to the slice
// ============================================================================

bind pcc_slice status_monitor #(
  .WB_ENTRIES (WB_ENTRIES)
) u_status_monitor (
  .clk_core            (clk_core),
  .pclk                (pclk),
  .core_rst_n          (core_rst_n),
  .apb_rst_n           (apb_rst_n),

  .log_append          (u_tag_pipe.log_append),
  .drain_lookup_done   (u_tag_pipe.lookup_done),

  .alloc_drain         (u_wb.alloc_drain),
  .alloc_evict         (u_wb.alloc_evict),
  .alloc_idx           (u_wb.free_idx),
  .read_register_valid (u_wb.er_valid),
  .beat_valid          (u_wb.dw_valid),
  .beat_hi             (u_wb.dw_beat),
  .beat_idx            (u_wb.dw_idx),
  .fwd_req             (u_tag_pipe.fwd_req),
  .fwd_idx             (u_tag_pipe.fwd_idx),
  .line_lo_enable      (u_wb.u_wb_lo.enable),
  .line_lo_write       (u_wb.u_wb_lo.write),

  .media_up            (u_media_port.media_up),
  .mreq_valid          (u_media_port.mreq_valid),
  .mreq_ready          (u_media_port.mreq_ready),
  .mreq_write          (u_media_port.mreq_write),
  .mreq_tag            (u_media_port.mreq_tag),
  .mrsp_valid          (u_media_port.mrsp_valid),
  .mrsp_ack            (u_media_port.mrsp_ack),
  .mrsp_tag            (u_media_port.mrsp_tag),

  .st_log_full         (u_apb.st_log_full),
  .st_wb_full          (u_apb.st_wb_full),
  .status_bits         (u_apb.status_word[15:14]),
  .access_now          (u_apb.access_now),
  .access_ack_seen     (u_apb.access_ack_seen),

  .apb_psel            (apb_psel),
  .apb_penable         (apb_penable),
  .apb_pwrite          (apb_pwrite),
  .apb_paddr           (apb_paddr),
  .apb_prdata          (apb_prdata),
  .apb_pready          (apb_pready),
  .apb_pslverr         (apb_pslverr)
);
