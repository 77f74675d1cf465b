// ============================================================================
// host_link_if.sv : host port registers, framing and link FIFOs
// ============================================================================

module host_link_if (
  input  logic         clk_link,
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         rst_link_n,
  input  logic         rst_core_n,
  input  logic         link_rst_n,
  input  logic         core_rst_n,

  // host ports, clk_link
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [255:0] host_req_data,
  input  logic [63:0]  host_req_hdr,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [255:0] host_rsp_data,
  output logic [31:0]  host_rsp_hdr,

  // requests to the core, clk_core
  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_hdr,
  output logic [255:0] req_data,

  // responses from the core, clk_core
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [31:0]  rsp_hdr,
  input  logic [255:0] rsp_data,

  // status, clk_core
  output logic         link_in_reset,
  input  logic         core_accept,
  output logic         frame_error
);

  import pcc_pkg::*;

  localparam int FIFO_DEPTH    = 8;
  localparam int FIFO_PTR_W    = $clog2(FIFO_DEPTH) + 1;
  localparam int ERROR_COUNT_W = 6;

  function automatic logic [ERROR_COUNT_W-1:0] to_gray(input logic [ERROR_COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ERROR_COUNT_W-1:0] from_gray(input logic [ERROR_COUNT_W-1:0] gray);
    logic [ERROR_COUNT_W-1:0] value;
    value[ERROR_COUNT_W-1] = gray[ERROR_COUNT_W-1];
    for (int i = ERROR_COUNT_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Cross-domain resets
  // --------------------------------------------------------------------------
  logic core_rst_link_n;
  logic link_rst_core_n;

  reset_sync u_core_reset_link (
    .clk       (clk_link),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_link_n)
  );

  reset_sync u_link_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_link_n),
    .rst_out_n (link_rst_core_n)
  );

  assign link_in_reset = !link_rst_core_n;

  // --------------------------------------------------------------------------
  // Request port registers
  // --------------------------------------------------------------------------
  logic                  req_in_valid;
  logic [63:0]           req_in_hdr;
  logic [255:0]          req_in_data;
  logic                  core_accept_link;
  logic                  req_write_stopped;
  logic [FIFO_PTR_W-1:0] req_write_used;

  always_ff @(posedge clk_link) begin
    req_in_hdr  <= host_req_hdr;
    req_in_data <= host_req_data;
  end

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      req_in_valid <= 1'b0;
    end else begin
      req_in_valid <= host_req_valid && host_req_ready;
    end
  end

  sync_cell u_accept_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (core_accept),
    .q     (core_accept_link)
  );

  // --------------------------------------------------------------------------
  // Write framing
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_KEEP,
    FRAME_DROP
  } frame_state_e;

  frame_state_e frame_state;
  frame_state_e frame_now;
  frame_state_e frame_next;
  logic         in_beat1;
  logic         in_write0;
  logic         push;
  logic         push_hold;
  logic         push_discard;
  logic         frame_error_link;

  assign in_beat1  = req_in_hdr[HDR_BEAT_BIT];
  assign in_write0 = (req_in_hdr[HDR_OP_LSB +: 3] == OP_WRITE) && !in_beat1;

  // A stop of the FIFO writer discards a held beat 0, so its beat 1 must be
  // dropped when it arrives. Otherwise it would start the next request.
  always_comb begin
    frame_now        = frame_state;
    push             = 1'b0;
    push_hold        = 1'b0;
    push_discard     = 1'b0;
    frame_error_link = 1'b0;
    if (frame_state == FRAME_KEEP && req_write_stopped) begin
      frame_now = FRAME_DROP;
    end
    frame_next = frame_now;

    if (req_in_valid && in_beat1) begin
      push             = frame_now == FRAME_KEEP;
      frame_error_link = frame_now == FRAME_IDLE;
      frame_next       = FRAME_IDLE;
    end else if (req_in_valid) begin
      frame_error_link = frame_now != FRAME_IDLE;
      push_discard     = frame_now == FRAME_KEEP;
      push             = !req_write_stopped;
      push_hold        = in_write0;
      if (!in_write0) begin
        frame_next = FRAME_IDLE;
      end else if (req_write_stopped) begin
        frame_next = FRAME_DROP;
      end else begin
        frame_next = FRAME_KEEP;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      frame_state <= FRAME_IDLE;
    end else begin
      frame_state <= frame_next;
    end
  end

  // ready for the beat after next
  logic req_ready_q;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= core_rst_link_n && !req_write_stopped && core_accept_link
                     && (req_write_used + FIFO_PTR_W'(push) <= FIFO_PTR_W'(FIFO_DEPTH - 2));
    end
  end

  // Ready falls in the cycle that the core reset reaches this domain, as it
  // does for the link reset. A beat taken a cycle later would be dropped
  // behind the stopped FIFO writer.
  assign host_req_ready = req_ready_q && core_rst_link_n;

  // --------------------------------------------------------------------------
  // Request FIFO
  // --------------------------------------------------------------------------
  logic                  req_fifo_valid;
  logic [FIFO_PTR_W-1:0] req_fifo_count;
  logic                  req_head_write0;
  logic                  req_take;

  async_fifo #(
    .WIDTH (HOST_HDR_W + BEAT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_req_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_link),
    .write_rst_n      (link_rst_n),
    .write_peer_rst_n (core_rst_link_n),
    .write_valid      (push),
    .write_hold       (push_hold),
    .write_discard    (push_discard),
    .write_data       ({req_in_hdr, req_in_data}),
    .write_ready      (),
    .write_used       (req_write_used),
    .write_stopped    (req_write_stopped),
    .read_clk         (clk_core),
    .read_rst_n       (core_rst_n),
    .read_peer_rst_n  (link_rst_core_n),
    .read_pop         (req_take),
    .read_valid       (req_fifo_valid),
    .read_count       (req_fifo_count),
    .read_data        ({req_hdr, req_data}),
    .read_stopped     ()
  );

  // A write's beat 0 is offered only once its beat 1 is visible too.
  assign req_head_write0 = (req_hdr[HDR_OP_LSB +: 3] == OP_WRITE) && !req_hdr[HDR_BEAT_BIT];
  assign req_valid       = req_fifo_valid
                           && link_rst_core_n
                           && (!req_head_write0 || (req_fifo_count >= FIFO_PTR_W'(2)));
  assign req_take        = req_valid && req_ready;

  // --------------------------------------------------------------------------
  // Framing error count
  // --------------------------------------------------------------------------
  logic [ERROR_COUNT_W-1:0] frame_error_count;
  logic [ERROR_COUNT_W-1:0] frame_error_gray;
  logic [ERROR_COUNT_W-1:0] frame_error_gray_seen;
  logic [ERROR_COUNT_W-1:0] frame_error_seen;
  logic [ERROR_COUNT_W-1:0] frame_error_reported;

  // The link-side count is cleared only when both domains are in reset. A
  // clear on a link reset alone could reach the core before the core sees
  // that reset, as a burst of false errors.
  always_ff @(posedge clk_link) begin
    if (!link_rst_n && !core_rst_link_n) begin
      frame_error_count <= '0;
      frame_error_gray  <= '0;
    end else if (frame_error_link) begin
      frame_error_count <= frame_error_count + 1'b1;
      frame_error_gray  <= to_gray(frame_error_count + 1'b1);
    end
  end

  sync_cell #(.WIDTH(ERROR_COUNT_W)) u_frame_error_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (frame_error_gray),
    .q     (frame_error_gray_seen)
  );

  assign frame_error_seen = from_gray(frame_error_gray_seen);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !link_rst_core_n) begin
      frame_error_reported <= frame_error_seen;
      frame_error          <= 1'b0;
    end else if (frame_error_reported != frame_error_seen) begin
      frame_error_reported <= frame_error_reported + 1'b1;
      frame_error          <= 1'b1;
    end else begin
      frame_error          <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Response FIFO
  // --------------------------------------------------------------------------
  logic                  rsp_fifo_valid;
  logic [FIFO_PTR_W-1:0] rsp_fifo_count;
  logic [31:0]           rsp_head_hdr;
  logic [255:0]          rsp_head_data;
  logic                  rsp_pop;

  async_fifo #(
    .WIDTH (RSP_HDR_W + BEAT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_rsp_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_core),
    .write_rst_n      (core_rst_n),
    .write_peer_rst_n (link_rst_core_n),
    .write_valid      (rsp_valid && rsp_ready),
    .write_hold       (1'b0),
    .write_discard    (1'b0),
    .write_data       ({rsp_hdr, rsp_data}),
    .write_ready      (rsp_ready),
    .write_used       (),
    .write_stopped    (),
    .read_clk         (clk_link),
    .read_rst_n       (link_rst_n),
    .read_peer_rst_n  (core_rst_link_n),
    .read_pop         (rsp_pop),
    .read_valid       (rsp_fifo_valid),
    .read_count       (rsp_fifo_count),
    .read_data        ({rsp_head_hdr, rsp_head_data}),
    .read_stopped     ()
  );

  // --------------------------------------------------------------------------
  // Response port registers
  // --------------------------------------------------------------------------
  logic rsp_load;
  logic rsp_head_read0;
  logic rsp_head_lone;
  logic rsp_owed;
  logic rsp_start;
  logic rsp_follow;
  logic rsp_withdraw;

  // host_rsp_ready is used in the same cycle, because a registered copy would
  // repeat every beat that the host takes.
  assign rsp_load       = !host_rsp_valid || host_rsp_ready;
  assign rsp_head_read0 = (rsp_head_hdr[RSP_KIND_LSB +: 2] == KIND_READ_DATA) && !rsp_head_hdr[RSP_BEAT_BIT];

  // A read beat 1 without its beat 0 can only be left from before a link
  // reset. It is dropped to keep the two beats together on the host port.
  assign rsp_head_lone  = (rsp_head_hdr[RSP_KIND_LSB +: 2] == KIND_READ_DATA) && rsp_head_hdr[RSP_BEAT_BIT] && !rsp_owed;

  // A read starts only with its beat 1 visible, so beat 1 is loaded at the
  // edge that takes beat 0 and a core reset can no longer cut the read. No
  // response starts once the core reset is seen here, one cycle before the
  // FIFO's own stop, and a start beat not yet taken is then withdrawn.
  assign rsp_start      = rsp_load && !rsp_owed && rsp_fifo_valid && !rsp_head_lone && core_rst_link_n
                          && (!rsp_head_read0 || (rsp_fifo_count >= FIFO_PTR_W'(2)));
  assign rsp_follow     = rsp_load && rsp_owed && rsp_fifo_valid;
  assign rsp_withdraw   = host_rsp_valid && !host_rsp_ready && !host_rsp_hdr[RSP_BEAT_BIT] && !core_rst_link_n;
  assign rsp_pop        = rsp_start || rsp_follow || rsp_head_lone;

  always_ff @(posedge clk_link) begin
    if (!link_rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_hdr   <= '0;
      rsp_owed       <= 1'b0;
    end else if (rsp_withdraw) begin
      host_rsp_valid <= 1'b0;
      rsp_owed       <= 1'b0;
    end else if (rsp_start || rsp_follow) begin
      host_rsp_valid <= 1'b1;
      host_rsp_hdr   <= rsp_head_hdr;
      rsp_owed       <= rsp_start && rsp_head_read0;
    end else if (rsp_load) begin
      host_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rsp_start || rsp_follow) begin
      host_rsp_data <= rsp_head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  beat1_follows_check : assert property (
    @(posedge clk_link) disable iff (!link_rst_n)
    rsp_follow |-> rsp_head_hdr[RSP_BEAT_BIT]
  );

  beat1_held_check : assert property (
    @(posedge clk_link) disable iff (!link_rst_n)
    (rsp_owed && rsp_load) |-> rsp_fifo_valid
  );

endmodule
