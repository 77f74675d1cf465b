// ============================================================================
// view_top.v : the slice as a macro, each port on a top port
// ============================================================================

module view_top (
  apb_paddr,
  apb_penable,
  apb_prdata,
  apb_pready,
  apb_psel,
  apb_pslverr,
  apb_pwdata,
  apb_pwrite,
  clk_core,
  clk_link,
  clk_media,
  dram_req_addr,
  dram_req_data,
  dram_req_ready,
  dram_req_valid,
  dram_req_write,
  dram_rsp_data,
  dram_rsp_ready,
  dram_rsp_valid,
  host_req_data,
  host_req_hdr,
  host_req_ready,
  host_req_valid,
  host_rsp_data,
  host_rsp_hdr,
  host_rsp_ready,
  host_rsp_valid,
  media_req_addr,
  media_req_data,
  media_req_ready,
  media_req_tag,
  media_req_valid,
  media_req_write,
  media_rsp_ack,
  media_rsp_data,
  media_rsp_ready,
  media_rsp_tag,
  media_rsp_valid,
  pclk,
  rst_apb_n,
  rst_core_n,
  rst_link_n,
  rst_media_n,
  scan_en,
  scan_in,
  scan_out);
  input  [11:0]  apb_paddr;
  input          apb_penable;
  output [31:0]  apb_prdata;
  output         apb_pready;
  input          apb_psel;
  output         apb_pslverr;
  input  [31:0]  apb_pwdata;
  input          apb_pwrite;
  input          clk_core;
  input          clk_link;
  input          clk_media;
  output [18:0]  dram_req_addr;
  output [255:0] dram_req_data;
  input          dram_req_ready;
  output         dram_req_valid;
  output         dram_req_write;
  input  [255:0] dram_rsp_data;
  output         dram_rsp_ready;
  input          dram_rsp_valid;
  input  [255:0] host_req_data;
  input  [63:0]  host_req_hdr;
  output         host_req_ready;
  input          host_req_valid;
  output [255:0] host_rsp_data;
  output [31:0]  host_rsp_hdr;
  input          host_rsp_ready;
  output         host_rsp_valid;
  output [41:0]  media_req_addr;
  output [255:0] media_req_data;
  input          media_req_ready;
  output [7:0]   media_req_tag;
  output         media_req_valid;
  output         media_req_write;
  input          media_rsp_ack;
  input  [255:0] media_rsp_data;
  output         media_rsp_ready;
  input  [7:0]   media_rsp_tag;
  input          media_rsp_valid;
  input          pclk;
  input          rst_apb_n;
  input          rst_core_n;
  input          rst_link_n;
  input          rst_media_n;
  input          scan_en;
  input  [7:0]   scan_in;
  output [7:0]   scan_out;

  pcc_slice u_slice (
    .apb_paddr(apb_paddr),
    .apb_penable(apb_penable),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_psel(apb_psel),
    .apb_pslverr(apb_pslverr),
    .apb_pwdata(apb_pwdata),
    .apb_pwrite(apb_pwrite),
    .clk_core(clk_core),
    .clk_link(clk_link),
    .clk_media(clk_media),
    .dram_req_addr(dram_req_addr),
    .dram_req_data(dram_req_data),
    .dram_req_ready(dram_req_ready),
    .dram_req_valid(dram_req_valid),
    .dram_req_write(dram_req_write),
    .dram_rsp_data(dram_rsp_data),
    .dram_rsp_ready(dram_rsp_ready),
    .dram_rsp_valid(dram_rsp_valid),
    .host_req_data(host_req_data),
    .host_req_hdr(host_req_hdr),
    .host_req_ready(host_req_ready),
    .host_req_valid(host_req_valid),
    .host_rsp_data(host_rsp_data),
    .host_rsp_hdr(host_rsp_hdr),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_valid(host_rsp_valid),
    .media_req_addr(media_req_addr),
    .media_req_data(media_req_data),
    .media_req_ready(media_req_ready),
    .media_req_tag(media_req_tag),
    .media_req_valid(media_req_valid),
    .media_req_write(media_req_write),
    .media_rsp_ack(media_rsp_ack),
    .media_rsp_data(media_rsp_data),
    .media_rsp_ready(media_rsp_ready),
    .media_rsp_tag(media_rsp_tag),
    .media_rsp_valid(media_rsp_valid),
    .pclk(pclk),
    .rst_apb_n(rst_apb_n),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_media_n(rst_media_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
