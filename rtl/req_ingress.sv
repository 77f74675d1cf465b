// ============================================================================
// req_ingress.sv : request decode, beat pairing and wait queue
// ============================================================================

module req_ingress
  import pcc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // request FIFO
  input  logic                                   req_valid,
  output logic                                   req_ready,
  input  logic [HOST_HDR_W-1:0]                  req_hdr,
  input  logic [BEAT_W-1:0]                      req_data,

  // state
  input  logic [1:0]                             cfg_slice_id,
  input  logic                                   tags_ready,
  input  logic                                   link_in_reset,

  // slot offered to the tag pipeline
  output logic                                   host_valid,
  output slot_kind_e                             host_kind,
  output logic                                   host_decode_err,
  output logic [TAG_W-1:0]                       host_tag,
  output logic [LINE_ADDR_W-1:0]                 host_addr,
  output logic [BEAT_W-1:0]                      host_data,
  output logic                                   host_replay,
  output logic [WQ_IDX_W-1:0]                    host_qidx,
  input  logic                                   host_grant,
  output logic                                   host_issue,

  // wait queue state
  output logic [WQ_ENTRIES-1:0]                  wq_valid,
  output logic [WQ_ENTRIES-1:0][PAGE_W-1:0]      wq_page,
  output logic [WQ_ENTRIES-1:0]                  wq_write,
  output logic [WQ_ENTRIES-1:0]                  wq_fence,
  output logic [WQ_ENTRIES-1:0][WQ_ENTRIES-1:0]  wq_older,
  output logic [WQ_IDX_W:0]                      wq_free,

  // host slot leaving the tag pipeline
  input  logic                                   out_valid,
  input  logic                                   out_wait,
  input  logic                                   out_ready,
  input  logic [3:0]                             out_reason,
  input  slot_kind_e                             out_kind,
  input  logic                                   out_replay,
  input  logic [WQ_IDX_W-1:0]                    out_qidx,
  input  logic [TAG_W-1:0]                       out_tag,
  input  logic [LINE_ADDR_W-1:0]                 out_addr,
  input  logic [BEAT_W-1:0]                      out_data,
  input  logic [3:0]                             wake
);

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------
  logic [2:0]              head_op;
  logic                    head_beat;
  slot_kind_e              head_kind;
  logic [LINE_ADDR_W-1:0]  head_addr;
  logic                    head_decode_err;
  logic                    head_write;

  assign head_op   = req_hdr[HDR_OP_LSB +: 3];
  assign head_beat = req_hdr[HDR_BEAT_BIT];
  assign head_addr = req_hdr[HDR_ADDR_LSB +: LINE_ADDR_W];

  always_comb begin
    case (head_op)
      OP_READ:  head_kind = SLOT_READ;
      OP_WRITE: head_kind = SLOT_WRITE;
      OP_FENCE: head_kind = SLOT_FENCE;
      default:  head_kind = SLOT_BAD;
    endcase
  end

  assign head_decode_err = (head_kind == SLOT_BAD) || (head_addr[LA_SLICE_LSB +: 2] != cfg_slice_id);
  assign head_write      = (head_kind == SLOT_WRITE) && !head_beat;

  // --------------------------------------------------------------------------
  // I1 register
  // --------------------------------------------------------------------------
  logic                    i1_valid;
  slot_kind_e              i1_kind;
  logic                    i1_decode_err;
  logic [TAG_W-1:0]        i1_tag;
  logic [LINE_ADDR_W-1:0]  i1_addr;
  logic [BEAT_W-1:0]       i1_data;

  // --------------------------------------------------------------------------
  // Wait queue
  // --------------------------------------------------------------------------
  slot_kind_e [WQ_ENTRIES-1:0]              q_kind;
  logic [WQ_ENTRIES-1:0][TAG_W-1:0]         q_tag;
  logic [WQ_ENTRIES-1:0][LINE_ADDR_W-1:0]   q_addr;
  logic [WQ_ENTRIES-1:0][BEAT_W-1:0]        q_data0;
  logic [WQ_ENTRIES-1:0][BEAT_W-1:0]        q_data1;
  logic [WQ_ENTRIES-1:0]                    q_ready;
  logic [WQ_ENTRIES-1:0][3:0]               q_reason;
  logic [WQ_ENTRIES-1:0]                    q_in_flight;
  logic [WQ_ENTRIES-1:0]                    q_complete;
  logic [WQ_IDX_W-1:0]                      last_alloc;
  logic [WQ_ENTRIES-1:0]                    replay_cand;
  logic [WQ_ENTRIES-1:0]                    replay_oldest;
  logic                                     replay_any;
  logic [WQ_IDX_W-1:0]                      replay_idx;
  logic [WQ_IDX_W-1:0]                      replay_next;
  logic [WQ_ENTRIES-1:0]                    replay_taken;
  logic [WQ_IDX_W-1:0]                      free_idx;
  logic                                     fence_waiting;
  logic                                     wdata_replay;
  logic [WQ_IDX_W-1:0]                      wdata_replay_idx;

  always_comb begin
    for (int i = 0; i < WQ_ENTRIES; i++) begin
      wq_page[i]     = q_addr[i][LA_SET_LSB +: PAGE_W];
      wq_write[i]    = wq_valid[i] && (q_kind[i] == SLOT_WRITE);
      wq_fence[i]    = wq_valid[i] && (q_kind[i] == SLOT_FENCE);
      replay_cand[i] = wq_valid[i] && q_ready[i] && !q_in_flight[i] && q_complete[i] && !replay_taken[i];
    end
    for (int i = 0; i < WQ_ENTRIES; i++) begin
      replay_oldest[i] = replay_cand[i] && !(|(wq_older[i] & replay_cand));
    end
  end

  always_comb begin
    replay_next = '0;
    free_idx    = '0;
    wq_free     = '0;
    for (int i = WQ_ENTRIES - 1; i >= 0; i--) begin
      if (replay_oldest[i]) begin
        replay_next = WQ_IDX_W'(i);
      end
      if (!wq_valid[i]) begin
        free_idx = WQ_IDX_W'(i);
      end
    end
    for (int i = 0; i < WQ_ENTRIES; i++) begin
      wq_free = wq_free + (WQ_IDX_W + 1)'(!wq_valid[i]);
    end
  end

  // The replay is chosen a cycle ahead, so the lookup address does not wait
  // on the queue state.
  always_ff @(posedge clk) begin
    replay_idx <= replay_next;
    if (!rst_n) begin
      replay_any <= 1'b0;
    end else begin
      replay_any <= |replay_oldest;
    end
  end

  assign fence_waiting = |wq_fence;

  // --------------------------------------------------------------------------
  // Slot offered to the tag pipeline
  // --------------------------------------------------------------------------
  // A write header in I1 is offered only while its beat 1 is visible, so the
  // beat 1 pops in the cycle that the header is granted. A link reset drops a
  // write header still in I1, because its beat 1 is lost with the FIFO and
  // the header can wait there for a fence longer than the reset lasts. Any
  // other request in I1 finishes like those in the pipeline.
  typedef enum logic [1:0] {
    SRC_NONE,
    SRC_I1,
    SRC_REPLAY,
    SRC_REPLAY_WDATA
  } source_e;

  source_e                 source;
  logic [LINE_ADDR_W-1:0]  lookup_addr;
  logic     i1_offer;
  logic     i1_grant;
  logic     replay_grant;
  logic     i1_header_write;

  assign i1_header_write = i1_valid && (i1_kind == SLOT_WRITE);
  assign i1_offer        = i1_valid && !(i1_header_write && !req_valid) && !(i1_header_write && fence_waiting);

  always_comb begin
    if (wdata_replay) begin
      source = SRC_REPLAY_WDATA;
    end else if (i1_valid && (i1_kind == SLOT_WDATA)) begin
      source = SRC_I1;
    end else if (replay_any) begin
      source = SRC_REPLAY;
    end else if (i1_offer) begin
      source = SRC_I1;
    end else begin
      source = SRC_NONE;
    end
  end

  always_comb begin
    host_valid      = 1'b0;
    host_kind       = i1_kind;
    host_decode_err = i1_decode_err;
    host_tag        = i1_tag;
    host_data       = i1_data;
    host_replay     = 1'b0;
    host_qidx       = replay_idx;
    host_addr       = lookup_addr;
    case (source)
      SRC_I1: begin
        host_valid = 1'b1;
      end
      SRC_REPLAY: begin
        host_valid      = 1'b1;
        host_kind       = q_kind[replay_idx];
        host_decode_err = 1'b0;
        host_tag        = q_tag[replay_idx];
        host_data       = q_data0[replay_idx];
        host_replay     = 1'b1;
      end
      SRC_REPLAY_WDATA: begin
        host_valid      = 1'b1;
        host_kind       = SLOT_WDATA;
        host_decode_err = 1'b0;
        host_tag        = q_tag[wdata_replay_idx];
        host_data       = q_data1[wdata_replay_idx];
        host_replay     = 1'b1;
        host_qidx       = wdata_replay_idx;
      end
      default: begin
        host_valid = 1'b0;
      end
    endcase
  end

  assign i1_grant     = host_grant && (source == SRC_I1);
  assign replay_grant = host_grant && (source == SRC_REPLAY);

  always_comb begin
    replay_taken = '0;
    if (host_grant && (source == SRC_REPLAY)) begin
      replay_taken[replay_idx] = 1'b1;
    end
  end

  assign host_issue = i1_grant && (i1_kind != SLOT_WDATA);

  // --------------------------------------------------------------------------
  // FIFO pop into I1
  // --------------------------------------------------------------------------
  logic  pop;
  logic  pop_beat1;

  assign pop_beat1 = i1_grant && (i1_kind == SLOT_WRITE);
  assign pop       = pop_beat1 || (req_valid && tags_ready && !link_in_reset && !i1_header_write && (!i1_valid || i1_grant) && !(head_write && fence_waiting));
  assign req_ready = pop;

  logic                    i1_valid_next;
  slot_kind_e              i1_kind_next;
  logic [LINE_ADDR_W-1:0]  i1_addr_next;

  always_comb begin
    i1_kind_next = i1_kind;
    i1_addr_next = i1_addr;
    if (pop) begin
      i1_kind_next = pop_beat1 ? SLOT_WDATA : head_kind;
      i1_addr_next = pop_beat1 ? i1_addr : head_addr;
    end
    if (pop) begin
      i1_valid_next = 1'b1;
    end else if (i1_grant) begin
      i1_valid_next = 1'b0;
    end else if (link_in_reset && i1_header_write) begin
      i1_valid_next = 1'b0;
    end else begin
      i1_valid_next = i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      i1_decode_err <= pop_beat1 ? i1_decode_err : head_decode_err;
      i1_tag        <= pop_beat1 ? i1_tag : req_hdr[HDR_TAG_LSB +: TAG_W];
      i1_data       <= req_data;
    end
    i1_kind <= i1_kind_next;
    i1_addr <= i1_addr_next;
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i1_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup address, registered a cycle ahead
  // --------------------------------------------------------------------------
  // The address offered next cycle follows the source order above, taken
  // from the next state, so the line match starts from a register.
  logic                    wdata_replay_next;
  logic [WQ_IDX_W-1:0]     wdata_idx_next;

  assign wdata_idx_next = replay_grant ? replay_idx : wdata_replay_idx;

  always_comb begin
    if (replay_grant) begin
      wdata_replay_next = (q_kind[replay_idx] == SLOT_WRITE);
    end else if (host_grant && (source == SRC_REPLAY_WDATA)) begin
      wdata_replay_next = 1'b0;
    end else begin
      wdata_replay_next = wdata_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (wdata_replay_next) begin
      lookup_addr <= q_addr[wdata_idx_next];
    end else if (i1_valid_next && (i1_kind_next == SLOT_WDATA)) begin
      lookup_addr <= i1_addr_next;
    end else if (|replay_oldest) begin
      lookup_addr <= q_addr[replay_next];
    end else begin
      lookup_addr <= i1_addr_next;
    end
  end

  // --------------------------------------------------------------------------
  // Wait queue update
  // --------------------------------------------------------------------------
  // Every new header leaving the pipeline is written into the free entry,
  // which the credits keep for it, and the entry becomes valid only if the
  // request waits. This keeps the late decision off the data enables.
  logic  capture;
  logic  insert;
  logic  insert_data1;
  logic  requeue;
  logic  remove;

  assign capture      = out_valid && !out_replay && (out_kind != SLOT_WDATA);
  assign insert       = capture && out_wait;
  assign insert_data1 = out_valid && out_wait && !out_replay && (out_kind == SLOT_WDATA);
  assign requeue      = out_valid && out_wait && out_replay && (out_kind != SLOT_WDATA);
  assign remove       = out_valid && !out_wait && out_replay && (out_kind != SLOT_WDATA);

  always_ff @(posedge clk) begin
    if (capture) begin
      q_kind[free_idx]  <= out_kind;
      q_tag[free_idx]   <= out_tag;
      q_addr[free_idx]  <= out_addr;
      q_data0[free_idx] <= out_data;
      last_alloc        <= free_idx;
    end
    if (insert_data1) begin
      q_data1[last_alloc] <= out_data;
    end
    wdata_replay_idx <= wdata_idx_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_valid     <= '0;
      q_ready      <= '0;
      q_reason     <= '0;
      q_in_flight  <= '0;
      q_complete   <= '0;
      wq_older     <= '0;
      wdata_replay <= 1'b0;
    end else begin
      for (int i = 0; i < WQ_ENTRIES; i++) begin
        if (|(q_reason[i] & wake)) begin
          q_ready[i] <= 1'b1;
        end
        if (remove && (out_qidx == WQ_IDX_W'(i))) begin
          wq_valid[i] <= 1'b0;
          for (int j = 0; j < WQ_ENTRIES; j++) begin
            wq_older[j][i] <= 1'b0;
          end
        end
      end
      if (insert) begin
        wq_valid[free_idx]    <= 1'b1;
        q_ready[free_idx]     <= out_ready;
        q_reason[free_idx]    <= out_reason;
        q_in_flight[free_idx] <= 1'b0;
        q_complete[free_idx]  <= (out_kind != SLOT_WRITE);
        wq_older[free_idx]    <= wq_valid;
      end
      if (insert_data1) begin
        q_complete[last_alloc] <= 1'b1;
      end
      if (requeue) begin
        q_in_flight[out_qidx] <= 1'b0;
        q_ready[out_qidx]     <= out_ready;
        q_reason[out_qidx]    <= out_reason;
      end
      if (replay_grant) begin
        q_in_flight[replay_idx] <= 1'b1;
        q_ready[replay_idx]     <= 1'b0;
      end
      wdata_replay <= wdata_replay_next;
    end
  end

endmodule
