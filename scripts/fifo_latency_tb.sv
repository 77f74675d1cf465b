// ============================================================================
// fifo_latency_tb.sv : host FIFO to DRAM request latency on an idle slice
// ============================================================================

`timescale 1ns/1ps

module fifo_latency_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam real CORE_HALF = 0.588;
  localparam real LINK_HALF = 0.500;
  localparam real APB_HALF  = 5.000;

  logic clk_core  = 1'b0;
  logic clk_media = 1'b0;
  logic clk_link  = 1'b0;
  logic pclk      = 1'b0;
  logic rst_core_n  = 1'b0;
  logic rst_media_n = 1'b0;
  logic rst_link_n  = 1'b0;
  logic rst_apb_n   = 1'b0;

  initial forever begin
    #(CORE_HALF);
    clk_core  = 1'b1;
    clk_media = ~clk_media;
    #(CORE_HALF);
    clk_core  = 1'b0;
  end

  initial begin
    #0.137;
    forever #(LINK_HALF) clk_link = ~clk_link;
  end

  initial begin
    #1.31;
    forever #(APB_HALF) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [255:0] host_req_data = '0;
  logic [63:0]  host_req_hdr = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b1;
  logic [255:0] host_rsp_data;
  logic [31:0]  host_rsp_hdr;
  logic         dram_req_valid;
  logic         dram_req_ready = 1'b1;
  logic         dram_req_write;
  logic [18:0]  dram_req_addr;
  logic [255:0] dram_req_data;
  logic         dram_rsp_valid = 1'b0;
  logic         dram_rsp_ready;
  logic [255:0] dram_rsp_data = '0;
  logic         media_req_valid;
  logic         media_req_ready = 1'b1;
  logic         media_req_write;
  logic [41:0]  media_req_addr;
  logic [7:0]   media_req_tag;
  logic [255:0] media_req_data;
  logic         media_rsp_valid = 1'b0;
  logic         media_rsp_ready;
  logic         media_rsp_ack = 1'b0;
  logic [7:0]   media_rsp_tag = '0;
  logic [255:0] media_rsp_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pcc_slice dut (.*);

  // --------------------------------------------------------------------------
  // Timing of the testbench
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled at falling edges, where the
  // design's registers are steady, so that no sample races a rising edge.
  // core_cycle counts rising edges; between edge E and edge E + 1 it is E.
  longint core_cycle = 0;
  longint media_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_media) media_cycle <= media_cycle + 1;

  // --------------------------------------------------------------------------
  // DRAM cache: always ready, read data 8 core cycles after the request.
  // --------------------------------------------------------------------------
  // Requests are taken only out of reset, since registers start at random.
  longint dram_due [$];

  always @(negedge clk_core) begin
    if (rst_core_n && dram_req_valid && dram_req_ready && !dram_req_write) begin
      dram_due.push_back(core_cycle + 9);
    end
  end

  initial begin
    forever begin
      @(negedge clk_core);
      if (dram_due.size() != 0 && dram_due[0] <= core_cycle) begin
        void'(dram_due.pop_front());
        for (int beat = 0; beat < 2; beat++) begin
          dram_rsp_valid = 1'b1;
          dram_rsp_data  = {8{32'(beat)}};
          while (!dram_rsp_ready) @(negedge clk_core);
          @(negedge clk_core);
        end
        dram_rsp_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Media: always ready, reads answered after 20 media cycles, writes acked
  // --------------------------------------------------------------------------
  typedef struct {
    longint     due;
    logic       ack;
    logic [7:0] tag;
  } media_answer_t;

  media_answer_t media_due [$];
  logic          media_write_beat1 = 1'b0;
  int            media_requests = 0;

  always @(negedge clk_media) begin
    if (rst_media_n && media_req_valid && media_req_ready) begin
      media_requests <= media_requests + 1;
      if (!media_req_write) begin
        media_due.push_back('{media_cycle + 21, 1'b0, media_req_tag});
      end else begin
        if (media_write_beat1) begin
          media_due.push_back('{media_cycle + 21, 1'b1, media_req_tag});
        end
        media_write_beat1 <= !media_write_beat1;
      end
    end
  end

  initial begin
    media_answer_t answer;
    forever begin
      @(negedge clk_media);
      if (media_due.size() != 0 && media_due[0].due <= media_cycle) begin
        answer = media_due.pop_front();
        for (int beat = 0; beat < (answer.ack ? 1 : 2); beat++) begin
          media_rsp_valid = 1'b1;
          media_rsp_ack   = answer.ack;
          media_rsp_tag   = answer.tag;
          media_rsp_data  = {8{32'(beat) + 32'h1000}};
          while (!media_rsp_ready) @(negedge clk_media);
          @(negedge clk_media);
        end
        media_rsp_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------
  // A request that leaves the FIFO at edge P and is loaded into the DRAM
  // request register at edge R takes R - P + 1 core cycles.
  longint pop_edge [$];
  longint load_edge [$];
  logic   [18:0] watch_addr_mask = '0;
  logic   [18:0] watch_addr = '0;
  logic   watching = 1'b0;

  always @(negedge clk_core) begin
    if (watching && dut.u_host_link.req_valid && dut.u_host_link.req_ready) begin
      pop_edge.push_back(core_cycle + 1);
    end
    if (watching && dram_req_valid && dram_req_ready
        && ((dram_req_addr & watch_addr_mask) == (watch_addr & watch_addr_mask))) begin
      load_edge.push_back(core_cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Host requests
  // --------------------------------------------------------------------------
  // Sends the beats back to back, one transfer at each rising edge at
  // which host_req_ready is 1.
  task automatic send(input logic [2:0] op, input int beats, input logic [15:0] tag, input logic [41:0] line);
    @(negedge clk_link);
    for (int beat = 0; beat < beats; beat++) begin
      host_req_hdr   = {line, tag, 2'b00, 1'(beat), op};
      host_req_data  = {8{32'hC0DE_0000 | 32'(tag) | (32'(beat) << 16)}};
      host_req_valid = 1'b1;
      while (!host_req_ready) @(negedge clk_link);
      @(negedge clk_link);
    end
    host_req_valid = 1'b0;
  endtask

  task automatic wait_response(input logic [15:0] tag, input int beats, input string what);
    int seen = 0;
    int cycles = 0;
    while (seen < beats) begin
      @(negedge clk_link);
      cycles++;
      if (host_rsp_valid && host_rsp_ready && host_rsp_hdr[15:0] == tag) begin
        if (host_rsp_hdr[19:18] != 2'd0) begin
          $display("FIFO_LATENCY_ERROR %s answered with status %0d", what, host_rsp_hdr[19:18]);
          $finish;
        end
        seen++;
      end
      if (cycles > 200000) begin
        $display("FIFO_LATENCY_ERROR no response to the %s", what);
        $finish;
      end
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // One page: tag 23'h12345, set 11'h0a5, slice 0
  function automatic logic [41:0] line_of(input logic [5:0] line);
    return {23'h12345, 11'h0a5, 2'b00, line};
  endfunction

  // Watches DRAM requests of the set and line in page, any way.
  task automatic watch(input logic [5:0] line);
    watch_addr      = {11'h0a5, 2'b00, line};
    watch_addr_mask = {11'h7ff, 2'b00, 6'h3f};
    pop_edge.delete();
    load_edge.delete();
    watching = 1'b1;
  endtask

  task automatic report(input string kind, input int pops, input int loads);
    int limit = 0;
    watching = 1'b0;
    if (pop_edge.size() != pops || load_edge.size() != loads) begin
      $display("FIFO_LATENCY_ERROR %s: %0d FIFO pops and %0d DRAM requests, expected %0d and %0d",
               kind, pop_edge.size(), load_edge.size(), pops, loads);
      $finish;
    end
    for (int i = 0; i < loads; i++) begin
      $display("LATENCY %s%s %0d", kind, loads > 1 ? $sformatf("_beat%0d", i) : "",
               load_edge[i] - pop_edge[0] + 1);
    end
  endtask

  initial begin
    int media_before;
    int cycles;

    // Reset and tag walk. The design's assertions start once every domain
    // has seen its reset, since registers start at random values.
    $assertoff;
    #100.0;
    rst_core_n  = 1'b1;
    rst_media_n = 1'b1;
    rst_link_n  = 1'b1;
    rst_apb_n   = 1'b1;
    #40.0;
    $asserton;
    cycles = 0;
    while (host_req_ready !== 1'b1) begin
      @(negedge clk_link);
      if (++cycles > 20000) begin
        $display("FIFO_LATENCY_ERROR host_req_ready never rose after reset");
        $finish;
      end
    end

    // A read miss brings the page in.
    send(3'd0, 1, 16'd1, line_of(6'd3));
    wait_response(16'd1, 2, "read miss");
    cycles = 0;
    while (dut.fill_busy !== 1'b0) begin
      @(negedge clk_core);
      if (++cycles > 20000) begin
        $display("FIFO_LATENCY_ERROR the fill never ended");
        $finish;
      end
    end
    settle(100);

    // Read hit
    media_before = media_requests;
    watch(6'd9);
    send(3'd0, 1, 16'd2, line_of(6'd9));
    wait_response(16'd2, 2, "read hit");
    settle(20);
    report("read", 1, 1);
    settle(100);

    // Write hit, two beats
    watch(6'd17);
    send(3'd1, 2, 16'd3, line_of(6'd17));
    wait_response(16'd3, 1, "write hit");
    settle(20);
    report("write", 2, 2);
    if (media_requests != media_before) begin
      $display("FIFO_LATENCY_ERROR the hits sent %0d media requests", media_requests - media_before);
      $finish;
    end
    $display("FIFO_LATENCY_DONE");
    $finish;
  end

endmodule
