// ============================================================================
// apb_agent.sv : APB requester with pready and reset checks
// ============================================================================

`timescale 1ns/1ps

module apb_agent
  import tb_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        rst_core_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int     grace_cycles = 5;
  int     core_low_cycles = 0;
  real    timeout_ns = 6000.0;
  int unsigned accesses = 0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // Inputs change a little after the pclk edge, and pready is taken from a
  // sampler that runs at the edge itself.
  real         skew_ns = 1.0;
  logic        ready_at_edge = 1'b0;
  logic        reset_at_edge = 1'b0;
  logic [31:0] rdata_at_edge = '0;
  logic        error_at_edge = 1'b0;

  always @(posedge pclk) begin
    ready_at_edge = apb_pready;
    reset_at_edge = !rst_apb_n;
    rdata_at_edge = apb_prdata;
    error_at_edge = apb_pslverr;
  end

  task automatic next_cycle();
    @(posedge pclk);
    #(skew_ns);
  endtask

  // Returns ok = 0 when an APB reset ended the access.
  task automatic access(bit write, logic [11:0] addr, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, output bit ok);
    longint start_ps;
    rdata = '0;
    err   = 1'b0;
    ok    = 1'b0;
    next_cycle();
    while (!rst_apb_n) begin
      next_cycle();
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'h0;
    next_cycle();
    apb_penable = 1'b1;
    start_ps = now_ps();
    forever begin
      next_cycle();
      if (reset_at_edge) begin
        break;
      end
      if (ready_at_edge === 1'b1) begin
        rdata = rdata_at_edge;
        err   = error_at_edge;
        ok    = 1'b1;
        break;
      end
      if (now_ps() - start_ps > longint'(timeout_ns * 1000.0) && rst_core_n) begin
        fail($sformatf("APB %s of %h got no pready in %0.0f ns", write ? "write" : "read", addr, timeout_ns));
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (ok) begin
      accesses++;
      if ($isunknown(err) || (!write && $isunknown(rdata))) begin
        fail($sformatf("APB %s of %h completed with unknown data or pslverr", write ? "write" : "read", addr));
      end
      txn($sformatf("APB %s addr=%h data=%h err=%0d", write ? "W" : "R", addr, write ? wdata : rdata, err));
    end
  endtask

  always @(posedge pclk) begin
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    if (core_low_cycles > grace_cycles && apb_psel && apb_penable && apb_pready === 1'b1) begin
      fail("apb_pready is 1 while the core domain is in reset");
    end
  end

endmodule
