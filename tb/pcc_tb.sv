// ============================================================================
// pcc_tb.sv : self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module pcc_tb;

  import tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real core_period_ns = plusarg_real("period_ns", 1.176);
  real link_period_ns = 1.000;
  real apb_period_ns  = 10.0;
  int  media_phase    = plusarg_int("media_phase", 0);
  int  seed           = plusarg_int("seed", 1);

  logic clk_core  = 1'b0;
  logic clk_media = 1'b0;
  logic clk_link  = 1'b0;
  logic pclk      = 1'b0;

  logic rst_core_n  = 1'b0;
  logic rst_media_n = 1'b0;
  logic rst_link_n  = 1'b0;
  logic rst_apb_n   = 1'b0;

  // clk_media toggles in the same step as each rising edge of clk_core, so
  // flops on the two clocks see each other's old values as in hardware.
  initial begin
    real half;
    half = core_period_ns / 2.0;
    clk_media = media_phase[0];
    forever begin
      #(half);
      clk_core  = 1'b1;
      clk_media = ~clk_media;
      #(half);
      clk_core  = 1'b0;
    end
  end

  initial begin
    #(0.137 + 0.05 * real'(seed % 7));
    forever begin
      #(link_period_ns / 2.0);
      clk_link = ~clk_link;
    end
  end

  initial begin
    #(1.31 + 0.4 * real'(seed % 5));
    forever begin
      #(apb_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // pin edges for the transaction log, after the pins' start values
  bit pins_logged = 1'b0;

  always @(posedge rst_core_n or negedge rst_core_n) if (pins_logged) txn($sformatf("RESET core %0d", rst_core_n));
  always @(posedge rst_link_n or negedge rst_link_n) if (pins_logged) txn($sformatf("RESET link %0d", rst_link_n));
  always @(posedge rst_media_n or negedge rst_media_n) if (pins_logged) txn($sformatf("RESET media %0d", rst_media_n));
  always @(posedge rst_apb_n or negedge rst_apb_n) if (pins_logged) txn($sformatf("RESET apb %0d", rst_apb_n));

  // ==========================================================================
  // Design and models
  // ==========================================================================
  logic         host_req_valid;
  logic         host_req_ready;
  logic [255:0] host_req_data;
  logic [63:0]  host_req_hdr;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [255:0] host_rsp_data;
  logic [31:0]  host_rsp_hdr;

  logic         dram_req_valid;
  logic         dram_req_ready;
  logic         dram_req_write;
  logic [18:0]  dram_req_addr;
  logic [255:0] dram_req_data;
  logic         dram_rsp_valid;
  logic         dram_rsp_ready;
  logic [255:0] dram_rsp_data;

  logic         media_req_valid;
  logic         media_req_ready;
  logic         media_req_write;
  logic [41:0]  media_req_addr;
  logic [7:0]   media_req_tag;
  logic [255:0] media_req_data;
  logic         media_rsp_valid;
  logic         media_rsp_ready;
  logic         media_rsp_ack;
  logic [7:0]   media_rsp_tag;
  logic [255:0] media_rsp_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pcc_slice dut (
    .clk_core        (clk_core),
    .clk_media       (clk_media),
    .clk_link        (clk_link),
    .pclk            (pclk),
    .rst_core_n      (rst_core_n),
    .rst_media_n     (rst_media_n),
    .rst_link_n      (rst_link_n),
    .rst_apb_n       (rst_apb_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_req_hdr    (host_req_hdr),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .host_rsp_hdr    (host_rsp_hdr),
    .dram_req_valid  (dram_req_valid),
    .dram_req_ready  (dram_req_ready),
    .dram_req_write  (dram_req_write),
    .dram_req_addr   (dram_req_addr),
    .dram_req_data   (dram_req_data),
    .dram_rsp_valid  (dram_rsp_valid),
    .dram_rsp_ready  (dram_rsp_ready),
    .dram_rsp_data   (dram_rsp_data),
    .media_req_valid (media_req_valid),
    .media_req_ready (media_req_ready),
    .media_req_write (media_req_write),
    .media_req_addr  (media_req_addr),
    .media_req_tag   (media_req_tag),
    .media_req_data  (media_req_data),
    .media_rsp_valid (media_rsp_valid),
    .media_rsp_ready (media_rsp_ready),
    .media_rsp_ack   (media_rsp_ack),
    .media_rsp_tag   (media_rsp_tag),
    .media_rsp_data  (media_rsp_data),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  host_agent host (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_req_hdr   (host_req_hdr),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_hdr   (host_rsp_hdr)
  );

  scoreboard scoreboard (
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_req_hdr   (host_req_hdr),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_hdr   (host_rsp_hdr)
  );

  dram_model dram (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_write (dram_req_write),
    .dram_req_addr  (dram_req_addr),
    .dram_req_data  (dram_req_data),
    .dram_rsp_valid (dram_rsp_valid),
    .dram_rsp_ready (dram_rsp_ready),
    .dram_rsp_data  (dram_rsp_data)
  );

  media_model media (
    .clk_media       (clk_media),
    .rst_media_n     (rst_media_n),
    .media_req_valid (media_req_valid),
    .media_req_ready (media_req_ready),
    .media_req_write (media_req_write),
    .media_req_addr  (media_req_addr),
    .media_req_tag   (media_req_tag),
    .media_req_data  (media_req_data),
    .media_rsp_valid (media_rsp_valid),
    .media_rsp_ready (media_rsp_ready),
    .media_rsp_ack   (media_rsp_ack),
    .media_rsp_tag   (media_rsp_tag),
    .media_rsp_data  (media_rsp_data)
  );

  apb_agent apb (
    .pclk        (pclk),
    .rst_apb_n   (rst_apb_n),
    .rst_core_n  (rst_core_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Known outputs after reset
  // ==========================================================================
  bit first_reset_done = 1'b0;

  always @(posedge clk_core) begin
    if (first_reset_done && rst_core_n && rst_link_n && rst_media_n) begin
      if ($isunknown({host_req_ready, host_rsp_valid, dram_req_valid, dram_rsp_ready,
                      media_req_valid, media_rsp_ready})) begin
        fail($sformatf("control output unknown: host_req_ready %b host_rsp_valid %b dram_req_valid %b dram_rsp_ready %b media_req_valid %b media_rsp_ready %b",
                       host_req_ready, host_rsp_valid, dram_req_valid, dram_rsp_ready,
                       media_req_valid, media_rsp_ready));
      end
    end
  end

  `include "pcc_tests.svh"

endmodule
