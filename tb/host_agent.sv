// ============================================================================
// host_agent.sv : link-layer driver for the host port
// ============================================================================

`timescale 1ns/1ps

module host_agent
  import tb_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link_n,
  output logic         host_req_valid,
  input  logic         host_req_ready,
  output logic [255:0] host_req_data,
  output logic [63:0]  host_req_hdr,
  input  logic         host_rsp_valid,
  output logic         host_rsp_ready,
  input  logic [255:0] host_rsp_data,
  input  logic [31:0]  host_rsp_hdr
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int rsp_ready_percent = 100;
  bit rsp_hold = 1'b0;
  bit hold_after_beat0 = 1'b0;
  int random_gap_max = 0;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  typedef struct {
    logic [2:0]  op;
    logic [15:0] tag;
    line_t       line;
    data_t       data;
    int          gap;
    int          beat_gap;
    int          only_beat;
  } host_item_t;

  host_item_t queue [$];
  bit         busy_driving = 1'b0;
  longint     accept_ps = 0;
  int unsigned beats_sent = 0;

  initial begin
    host_req_valid = 1'b0;
    host_req_data  = '0;
    host_req_hdr   = '0;
    host_rsp_ready = 1'b0;
  end

  // only_beat: -1 sends a whole request, 0 or 1 a lone write beat
  function automatic void push(logic [2:0] op, logic [15:0] tag, line_t line,
                               data_t data, int gap, int beat_gap, int only_beat);
    host_item_t item;
    item.op        = op;
    item.tag       = tag;
    item.line      = line;
    item.data      = data;
    item.gap       = gap;
    item.beat_gap  = beat_gap;
    item.only_beat = only_beat;
    queue.push_back(item);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !busy_driving;
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(posedge clk_link);
    end
  endtask

  function automatic logic [63:0] header(logic [2:0] op, logic beat, logic [15:0] tag, line_t line);
    return {line, tag, 2'b00, beat, op};
  endfunction

  // Inputs of the slice change a little after the clock edge, and ready is
  // taken from a sampler that runs at the edge itself. This keeps the driver
  // process out of the race between its own updates and the design's
  // sampling at the same edge.
  real  skew_ns = 0.1;
  logic ready_at_edge = 1'b0;
  logic reset_at_edge = 1'b0;

  always @(posedge clk_link) begin
    ready_at_edge = host_req_ready;
    reset_at_edge = !rst_link_n;
  end

  task automatic next_cycle();
    @(posedge clk_link);
    #(skew_ns);
  endtask

  // One beat, held until taken. Returns 0 when a link reset ends it, since
  // the link layer is reset with the link domain.
  task automatic send_beat(logic [63:0] hdr, logic [255:0] data, output bit taken);
    host_req_valid = 1'b1;
    host_req_hdr   = hdr;
    host_req_data  = data;
    taken = 1'b0;
    forever begin
      next_cycle();
      if (reset_at_edge) begin
        break;
      end
      if (ready_at_edge === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    host_req_valid = 1'b0;
    debug($sformatf("host beat %h taken %0d", hdr, taken));
    if (taken) begin
      beats_sent++;
      accept_ps = now_ps();
    end
  endtask

  task automatic drive(host_item_t item);
    bit taken;
    debug($sformatf("host drives %s tag %h line %h gap %0d", op_name(item.op), item.tag, item.line, item.gap));
    repeat (item.gap) next_cycle();
    while (!rst_link_n) begin
      next_cycle();
    end

    if (item.op != OP_WRITE) begin
      send_beat(header(item.op, 1'b0, item.tag, item.line), '0, taken);
      if (!taken) begin
        pcc_tb.scoreboard.release_tag(item.tag);
      end
      return;
    end

    if (item.only_beat != 1) begin
      send_beat(header(OP_WRITE, 1'b0, item.tag, item.line), item.data[255:0], taken);
      if (!taken || item.only_beat == 0) begin
        if (!taken) begin
          pcc_tb.scoreboard.release_tag(item.tag);
        end
        return;
      end
      repeat (item.beat_gap) next_cycle();
      if (!rst_link_n) begin
        return;
      end
    end
    send_beat(header(OP_WRITE, 1'b1, item.tag, item.line), item.data[511:256], taken);
  endtask

  initial begin
    forever begin
      next_cycle();
      while (queue.size() > 0) begin
        host_item_t item;
        item = queue.pop_front();
        busy_driving = 1'b1;
        if (random_gap_max > 0) begin
          item.gap += $urandom_range(random_gap_max);
        end
        drive(item);
        busy_driving = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response ready
  // --------------------------------------------------------------------------
  // hold_after_beat0 stops the port right after beat 0 of read data, to
  // leave a response open across a reset.
  always @(posedge clk_link) begin
    if (hold_after_beat0 && host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1
        && host_rsp_hdr[17:16] == 2'd0 && host_rsp_hdr[20] == 1'b0) begin
      hold_after_beat0 = 1'b0;
      rsp_hold = 1'b1;
    end
    host_rsp_ready <= rst_link_n && !rsp_hold
                      && (rsp_ready_percent >= 100 || $urandom_range(99) < rsp_ready_percent);
  end

endmodule
