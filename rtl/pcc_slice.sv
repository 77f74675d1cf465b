// ============================================================================
// pcc_slice.sv : persistent DRAM-cache controller slice, top level
// ============================================================================

module pcc_slice #(
  parameter int WB_ENTRIES = 64
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_media,
  input  logic         clk_link,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         rst_media_n,
  input  logic         rst_link_n,
  input  logic         rst_apb_n,

  // host request, clk_link
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [255:0] host_req_data,
  input  logic [63:0]  host_req_hdr,

  // host response, clk_link
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [255:0] host_rsp_data,
  output logic [31:0]  host_rsp_hdr,

  // DRAM-cache request, clk_core
  output logic         dram_req_valid,
  input  logic         dram_req_ready,
  output logic         dram_req_write,
  output logic [18:0]  dram_req_addr,
  output logic [255:0] dram_req_data,

  // DRAM-cache response, clk_core
  input  logic         dram_rsp_valid,
  output logic         dram_rsp_ready,
  input  logic [255:0] dram_rsp_data,

  // media request, clk_media
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic         media_req_write,
  output logic [41:0]  media_req_addr,
  output logic [7:0]   media_req_tag,
  output logic [255:0] media_req_data,

  // media response, clk_media
  input  logic         media_rsp_valid,
  output logic         media_rsp_ready,
  input  logic         media_rsp_ack,
  input  logic [7:0]   media_rsp_tag,
  input  logic [255:0] media_rsp_data,

  // APB, pclk
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
