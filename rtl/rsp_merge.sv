// ============================================================================
// rsp_merge.sv : host responses from all sources into one FIFO
// ============================================================================

module rsp_merge
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // response FIFO
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [RSP_HDR_W-1:0]     rsp_hdr,
  output logic [BEAT_W-1:0]        rsp_data,

  // DRAM read data
  input  logic                     hr_valid,
  input  logic                     hr_beat,
  input  logic [TAG_W-1:0]         hr_tag,
  input  logic [BEAT_W-1:0]        hr_data,
  output logic [2:0]               dq_room,

  // responses built in the tag pipeline
  input  logic                     aq_push,
  input  logic [TAG_W-1:0]         aq_tag,
  input  rsp_kind_e                aq_kind,
  input  rsp_status_e              aq_status,
  input  logic                     aq_two_beats,
  output logic [2:0]               aq_free,

  // forward from the writeback buffer
  input  logic                     fwd_valid,
  input  logic [TAG_W-1:0]         fwd_rsp_tag,
  input  logic [BEAT_W-1:0]        fwd_data0,
  input  logic [BEAT_W-1:0]        fwd_data1,
  output logic                     fwd_done,

  // critical line of a fill
  input  logic                     crit_valid,
  input  logic [TAG_W-1:0]         crit_tag,
  input  logic [BEAT_W-1:0]        crit_data0,
  input  logic [BEAT_W-1:0]        crit_data1,
  output logic                     crit_done,

  // fence acknowledgements
  input  logic                     fack_valid,
  input  logic [TAG_W-1:0]         fack_tag,
  input  rsp_status_e              fack_status,
  output logic                     fack_ready,

  // link reset
  input  logic                     link_in_reset,
  input  logic                     tags_ready,
  input  logic                     host_issue,
  output logic                     core_accept
);

  // --------------------------------------------------------------------------
  // DRAM beat queue
  // --------------------------------------------------------------------------
  logic [DQ_DEPTH-1:0]                 dq_beat;
  logic [DQ_DEPTH-1:0][TAG_W-1:0]      dq_tag;
  logic [DQ_DEPTH-1:0][BEAT_W-1:0]     dq_data;
  logic [1:0]                          dq_head;
  logic [1:0]                          dq_tail;
  logic [2:0]                          dq_count;
  logic                                dq_pop;

  assign dq_room = 3'(DQ_DEPTH) - dq_count + 3'(dq_pop);

  always_ff @(posedge clk) begin
    if (hr_valid) begin
      dq_beat[dq_tail] <= hr_beat;
      dq_tag[dq_tail]  <= hr_tag;
      dq_data[dq_tail] <= hr_data;
    end
    if (!rst_n) begin
      dq_head  <= '0;
      dq_tail  <= '0;
      dq_count <= '0;
    end else begin
      if (hr_valid) begin
        dq_tail <= dq_tail + 1'b1;
      end
      if (dq_pop) begin
        dq_head <= dq_head + 1'b1;
      end
      dq_count <= dq_count + 3'(hr_valid) - 3'(dq_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledgement queue
  // --------------------------------------------------------------------------
  logic [AQ_DEPTH-1:0][TAG_W-1:0]      aq_tag_q;
  rsp_kind_e [AQ_DEPTH-1:0]            aq_kind_q;
  rsp_status_e [AQ_DEPTH-1:0]          aq_status_q;
  logic [AQ_DEPTH-1:0]                 aq_two_q;
  logic [1:0]                          aq_head;
  logic [1:0]                          aq_tail;
  logic [2:0]                          aq_count;
  logic                                aq_pop;

  assign aq_free = 3'(AQ_DEPTH) - aq_count;

  always_ff @(posedge clk) begin
    if (aq_push) begin
      aq_tag_q[aq_tail]    <= aq_tag;
      aq_kind_q[aq_tail]   <= aq_kind;
      aq_status_q[aq_tail] <= aq_status;
      aq_two_q[aq_tail]    <= aq_two_beats;
    end
    if (!rst_n) begin
      aq_head  <= '0;
      aq_tail  <= '0;
      aq_count <= '0;
    end else begin
      if (aq_push) begin
        aq_tail <= aq_tail + 1'b1;
      end
      if (aq_pop) begin
        aq_head <= aq_head + 1'b1;
      end
      aq_count <= aq_count + 3'(aq_push) - 3'(aq_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Source selection, held for both beats of a read
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SRC_NONE,
    SRC_DRAM,
    SRC_ACK,
    SRC_FWD,
    SRC_FILL,
    SRC_FENCE
  } source_e;

  source_e  held;
  source_e  source;
  logic     beat;
  logic     dram_turn;
  logic     others;
  logic     drop;
  logic     take;
  logic     offer;
  logic     last_beat;

  assign others = (aq_count != '0) || fwd_valid || crit_valid || fack_valid;

  always_comb begin
    source = held;
    if (held == SRC_NONE) begin
      if ((dq_count != '0) && (dram_turn || !others)) begin
        source = SRC_DRAM;
      end else if (fack_valid) begin
        source = SRC_FENCE;
      end else if (aq_count != '0) begin
        source = SRC_ACK;
      end else if (crit_valid) begin
        source = SRC_FILL;
      end else if (fwd_valid) begin
        source = SRC_FWD;
      end
    end
  end

  always_comb begin
    offer = 1'b0;
    rsp_hdr   = '0;
    rsp_data  = '0;
    last_beat = 1'b1;
    case (source)
      SRC_DRAM: begin
        offer = (dq_count != '0);
        rsp_hdr   = RSP_HDR_W'({dq_beat[dq_head], STATUS_OK, KIND_READ_DATA, dq_tag[dq_head]});
        rsp_data  = dq_data[dq_head];
        last_beat = dq_beat[dq_head];
      end
      SRC_ACK: begin
        offer = 1'b1;
        rsp_hdr   = RSP_HDR_W'({beat, aq_status_q[aq_head], aq_kind_q[aq_head], aq_tag_q[aq_head]});
        last_beat = !aq_two_q[aq_head] || beat;
      end
      SRC_FWD: begin
        offer = 1'b1;
        rsp_hdr   = RSP_HDR_W'({beat, STATUS_OK, KIND_READ_DATA, fwd_rsp_tag});
        rsp_data  = beat ? fwd_data1 : fwd_data0;
        last_beat = beat;
      end
      SRC_FILL: begin
        offer = 1'b1;
        rsp_hdr   = RSP_HDR_W'({beat, STATUS_OK, KIND_READ_DATA, crit_tag});
        rsp_data  = beat ? crit_data1 : crit_data0;
        last_beat = beat;
      end
      SRC_FENCE: begin
        offer = 1'b1;
        rsp_hdr   = RSP_HDR_W'({1'b0, fack_status, KIND_FENCE_ACK, fack_tag});
      end
      default: begin
        offer = 1'b0;
      end
    endcase
  end

  // Responses of requests taken before a link reset are consumed here and
  // never reach the FIFO.
  assign rsp_valid  = offer && !drop;
  assign take       = offer && (drop || rsp_ready);
  assign dq_pop     = take && (source == SRC_DRAM);
  assign aq_pop     = take && (source == SRC_ACK) && last_beat;
  assign fwd_done   = take && (source == SRC_FWD) && last_beat;
  assign crit_done  = take && (source == SRC_FILL) && last_beat;
  assign fack_ready = take && (source == SRC_FENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= SRC_NONE;
      beat      <= 1'b0;
      dram_turn <= 1'b0;
    end else if (take) begin
      if (last_beat) begin
        held      <= SRC_NONE;
        beat      <= 1'b0;
        dram_turn <= (source != SRC_DRAM);
      end else begin
        held <= source;
        beat <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests in the core and link reset
  // --------------------------------------------------------------------------
  // Issues are counted a cycle late. No request is issued while responses
  // are dropped, so the late count never lets the drop end early.
  logic [7:0] outstanding;
  logic       complete;
  logic       issued;

  assign complete = take && last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued      <= 1'b0;
      outstanding <= '0;
      drop        <= 1'b0;
    end else begin
      issued      <= host_issue;
      outstanding <= outstanding + 8'(issued) - 8'(complete);
      if (link_in_reset) begin
        drop <= 1'b1;
      end else if ((outstanding == '0) && !issued) begin
        drop <= 1'b0;
      end
    end
  end

  // accept level, from one flop because it crosses into clk_link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_accept <= 1'b0;
    end else begin
      core_accept <= tags_ready && !drop && !link_in_reset;
    end
  end

endmodule
