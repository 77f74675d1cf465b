// ============================================================================
// ports.v : port order of the small floorplan-check case
// ============================================================================

module pcc_slice (host_req_valid, host_req_data, dram_req_valid, media_req_valid,
    apb_psel, clk_core, scan_en, scan_in, scan_out);
  input host_req_valid;
  input [1:0] host_req_data;
  input dram_req_valid;
  input media_req_valid;
  input apb_psel;
  input clk_core;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
endmodule
