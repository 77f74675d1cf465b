// ============================================================================
// wb_buffer_view.sv : line register slots seen only while full
// ============================================================================

module line_slot_view (
  input  logic [1:0] lf_valid,
  input  logic [1:0] lf_evict
);

  (* keep *) logic [1:0] view;

  assign view = lf_valid & lf_evict;

endmodule

bind wb_buffer line_slot_view u_slot_view (
  .lf_valid (lf_valid),
  .lf_evict (lf_evict)
);
