// ============================================================================
// pcc_slice.sv : small four-clock design whose controls all reset
// ============================================================================

module pcc_slice (
  input  logic        clk_core,
  input  logic        clk_media,
  input  logic        clk_link,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_media_n,
  input  logic        rst_link_n,
  input  logic        rst_apb_n,
  input  logic        host_req_valid,
  output logic        host_req_ready,
  output logic [31:0] host_rsp_hdr,
  output logic        dram_req_valid,
  output logic        media_req_valid,
  output logic        apb_pready
);

  // three-stage reset synchronizers
  logic [2:0] core_sync;
  logic [2:0] link_sync;
  logic [2:0] media_sync;
  logic [2:0] apb_sync;

  always_ff @(posedge clk_core) core_sync <= {core_sync[1:0], rst_core_n};
  always_ff @(posedge clk_link) link_sync <= {link_sync[1:0], rst_link_n};
  always_ff @(posedge clk_media) media_sync <= {media_sync[1:0], rst_media_n};
  always_ff @(posedge pclk) apb_sync <= {apb_sync[1:0], rst_apb_n};

  // controls
  always_ff @(posedge clk_link) begin
    if (!link_sync[2]) begin
      host_req_ready <= 1'b0;
      host_rsp_hdr   <= '0;
    end else begin
      host_req_ready <= 1'b1;
      host_rsp_hdr   <= host_rsp_hdr + 32'(host_req_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_sync[2]) begin
      dram_req_valid <= 1'b0;
    end else begin
      dram_req_valid <= !dram_req_valid;
    end
  end

  always_ff @(posedge clk_media) begin
    if (!media_sync[2]) begin
      media_req_valid <= 1'b0;
    end else begin
      media_req_valid <= !media_req_valid;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_sync[2]) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

endmodule
