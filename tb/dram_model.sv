// ============================================================================
// dram_model.sv : DRAM cache behind the DRAM-cache port
// ============================================================================

`timescale 1ns/1ps

module dram_model
  import tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         dram_req_valid,
  output logic         dram_req_ready,
  input  logic         dram_req_write,
  input  logic [18:0]  dram_req_addr,
  input  logic [255:0] dram_req_data,
  output logic         dram_rsp_valid,
  input  logic         dram_rsp_ready,
  output logic [255:0] dram_rsp_data
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int  latency_cycles = plusarg_int("dram_latency", 16);
  int  ready_percent  = 100;
  int  grace_cycles   = 6;
  int  low_cycles     = 0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef struct {
    longint       due_cycle;
    logic [18:0]  addr;
    logic [255:0] beat0;
    logic [255:0] beat1;
  } dram_read_t;

  logic [255:0] memory [logic [19:0]];
  dram_read_t   reads [$];
  longint       cycle = 0;
  int           showing = 0;

  bit           have_beat0 = 1'b0;
  logic [18:0]  beat0_addr = '0;
  logic [255:0] beat0_data = '0;

  int unsigned  read_count = 0;
  longint       read_cycles [$];
  int unsigned  write_count = 0;
  int unsigned  response_beats = 0;

  bit           was_waiting = 1'b0;
  logic         held_write = '0;
  logic [18:0]  held_addr = '0;
  logic [255:0] held_data = '0;

  initial begin
    dram_req_ready = 1'b0;
    dram_rsp_valid = 1'b0;
    dram_rsp_data  = '0;
  end

  // Lines never written read as a marker that no host data can match.
  function automatic logic [255:0] stored(logic [18:0] addr, logic beat);
    logic [255:0] value;
    value = {8{{7'h6F, beat, 5'h00, addr}}};
    if (memory.exists({addr, beat})) begin
      value = memory[{addr, beat}];
    end
    return value;
  endfunction

  function automatic bit slice_in_reset();
    return low_cycles > grace_cycles;
  endfunction

  task automatic take_request();
    dram_read_t entry;
    debug($sformatf("DRAM request write %0d addr %h data %h", dram_req_write, dram_req_addr, dram_req_data));
    if ($isunknown({dram_req_write, dram_req_addr})) begin
      fail("DRAM request is unknown");
      return;
    end
    if (slice_in_reset()) begin
      fail("DRAM request taken while the core domain is in reset");
    end
    if (dram_req_write) begin
      if (!have_beat0) begin
        have_beat0 = 1'b1;
        beat0_addr = dram_req_addr;
        beat0_data = dram_req_data;
        return;
      end
      have_beat0 = 1'b0;
      if (dram_req_addr != beat0_addr) begin
        fail($sformatf("DRAM write beat 1 to %h follows beat 0 to %h", dram_req_addr, beat0_addr));
      end
      memory[{beat0_addr, 1'b0}] = beat0_data;
      memory[{beat0_addr, 1'b1}] = dram_req_data;
      write_count++;
      return;
    end
    if (have_beat0) begin
      fail($sformatf("DRAM read of %h between the beats of a write to %h", dram_req_addr, beat0_addr));
      have_beat0 = 1'b0;
    end
    read_cycles.push_back(cycle);
    entry.due_cycle = cycle + latency_cycles;
    entry.addr      = dram_req_addr;
    entry.beat0     = stored(dram_req_addr, 1'b0);
    entry.beat1     = stored(dram_req_addr, 1'b1);
    reads.push_back(entry);
    read_count++;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    low_cycles = rst_core_n ? 0 : low_cycles + 1;
    if (!rst_core_n) begin
      if (low_cycles == 1 && dram_req_valid === 1'b1 && dram_req_ready) begin
        take_request();
      end
      reads.delete();
      have_beat0 = 1'b0;
      showing = 0;
      dram_rsp_valid <= 1'b0;
    end else begin
      // responses, in order, beat 0 then beat 1
      if (showing != 0 && dram_rsp_ready === 1'b1) begin
        debug($sformatf("DRAM response beat %0d addr %h data %h", showing - 1, reads[0].addr, dram_rsp_data));
        response_beats++;
        if (showing == 1) begin
          showing = 2;
        end else begin
          void'(reads.pop_front());
          showing = 0;
        end
      end
      if (showing == 0 && reads.size() > 0 && reads[0].due_cycle <= cycle) begin
        showing = 1;
      end
      dram_rsp_valid <= showing != 0;
      if (showing == 1) begin
        dram_rsp_data <= reads[0].beat0;
      end else if (showing == 2) begin
        dram_rsp_data <= reads[0].beat1;
      end

      if (dram_req_valid === 1'b1 && dram_req_ready) begin
        take_request();
      end
    end

    // request stability
    if (was_waiting && rst_core_n) begin
      if (dram_req_valid !== 1'b1) begin
        fail("dram_req_valid fell before its transfer");
      end else if (dram_req_write !== held_write || dram_req_addr !== held_addr || dram_req_data !== held_data) begin
        fail("DRAM request changed before its transfer");
      end
    end
    was_waiting = dram_req_valid === 1'b1 && !dram_req_ready && rst_core_n;
    held_write  = dram_req_write;
    held_addr   = dram_req_addr;
    held_data   = dram_req_data;

    if (slice_in_reset() && dram_req_valid === 1'b1) begin
      fail("dram_req_valid is 1 while the core domain is in reset");
    end

    dram_req_ready <= rst_core_n && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

endmodule
