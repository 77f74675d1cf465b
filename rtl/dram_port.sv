// ============================================================================
// dram_port.sv : DRAM-cache request arbiter and response steering
// ============================================================================

module dram_port
  import pcc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // DRAM-cache port
  output logic                        dram_req_valid,
  input  logic                        dram_req_ready,
  output logic                        dram_req_write,
  output logic [DRAM_ADDR_W-1:0]      dram_req_addr,
  output logic [BEAT_W-1:0]           dram_req_data,
  input  logic                        dram_rsp_valid,
  output logic                        dram_rsp_ready,
  input  logic [BEAT_W-1:0]           dram_rsp_data,

  // hit queue
  input  logic                        hq_push,
  input  logic                        hq_write,
  input  logic                        hq_last,
  input  logic [DRAM_ADDR_W-1:0]      hq_addr,
  input  logic [BEAT_W-1:0]           hq_data,
  input  logic [TAG_W-1:0]            hq_tag,
  output logic [2:0]                  hq_free,
  output logic [MARK_W-1:0]           hq_pushed,
  output logic [MARK_W-1:0]           hq_issued,

  // writeback buffer reads
  input  logic                        er_valid,
  input  logic [DRAM_ADDR_W-1:0]      er_addr,
  input  logic [WB_IDX_W-1:0]         er_idx,
  output logic                        er_take,

  // fill writes
  input  logic                        fw_valid,
  input  logic [DRAM_ADDR_W-1:0]      fw_addr,
  input  logic [BEAT_W-1:0]           fw_data0,
  input  logic [BEAT_W-1:0]           fw_data1,
  output logic                        fw_take,
  output logic                        fw_beat1_pending,

  // read data
  output logic                        dw_valid,
  output logic                        dw_beat,
  output logic [WB_IDX_W-1:0]         dw_idx,
  output logic [BEAT_W-1:0]           dw_data,
  output logic                        hr_valid,
  output logic                        hr_beat,
  output logic [TAG_W-1:0]            hr_tag,
  output logic [BEAT_W-1:0]           hr_data,
  input  logic [2:0]                  dq_room
);

  // --------------------------------------------------------------------------
  // Hit queue
  // --------------------------------------------------------------------------
  logic [HQ_DEPTH-1:0]                     hq_write_q;
  logic [HQ_DEPTH-1:0]                     hq_last_q;
  logic [HQ_DEPTH-1:0][DRAM_ADDR_W-1:0]    hq_addr_q;
  logic [HQ_DEPTH-1:0][BEAT_W-1:0]         hq_data_q;
  logic [HQ_DEPTH-1:0][TAG_W-1:0]          hq_tag_q;
  logic [1:0]                              hq_head;
  logic [1:0]                              hq_tail;
  logic [2:0]                              hq_count;
  logic                                    hq_pop;

  assign hq_free = 3'(HQ_DEPTH) - hq_count;

  // The tail entry is written whenever it is free and becomes valid only
  // with a push, so the push decision does not reach the data enables.
  always_ff @(posedge clk) begin
    if (hq_count != 3'(HQ_DEPTH)) begin
      hq_write_q[hq_tail] <= hq_write;
      hq_last_q[hq_tail]  <= hq_last;
      hq_addr_q[hq_tail]  <= hq_addr;
      hq_data_q[hq_tail]  <= hq_data;
      hq_tag_q[hq_tail]   <= hq_tag;
    end
    if (!rst_n) begin
      hq_head   <= '0;
      hq_tail   <= '0;
      hq_count  <= '0;
      hq_pushed <= '0;
      hq_issued <= '0;
    end else begin
      if (hq_push) begin
        hq_tail   <= hq_tail + 1'b1;
        hq_pushed <= hq_pushed + 1'b1;
      end
      if (hq_pop) begin
        hq_head   <= hq_head + 1'b1;
        hq_issued <= hq_issued + 1'b1;
      end
      hq_count <= hq_count + 3'(hq_push) - 3'(hq_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Read tracking, in request order
  // --------------------------------------------------------------------------
  localparam int TW = $clog2(DRAM_TRACK);

  logic [DRAM_TRACK-1:0]             track_to_wb;
  logic [DRAM_TRACK-1:0][TAG_W-1:0]  track_id;
  logic [TW-1:0]                     track_head;
  logic [TW-1:0]                     track_tail;
  logic [TW:0]                       track_count;
  logic                              track_full;
  logic                              track_push;
  logic                              track_push_wb;
  logic [TAG_W-1:0]                  track_push_id;
  logic                              track_pop;
  logic                              push_q;
  logic                              push_wb_q;
  logic [TAG_W-1:0]                  push_id_q;

  // A read enters the tracking FIFO one cycle after it is loaded into the
  // request register, which keeps dram_req_ready off the FIFO's write
  // enables. Its data cannot return sooner.
  assign track_full = ((track_count + (TW + 1)'(push_q)) >= (TW + 1)'(DRAM_TRACK));

  always_ff @(posedge clk) begin
    push_wb_q <= track_push_wb;
    push_id_q <= track_push_id;
    if (push_q) begin
      track_to_wb[track_tail] <= push_wb_q;
      track_id[track_tail]    <= push_id_q;
    end
    if (!rst_n) begin
      push_q      <= 1'b0;
      track_head  <= '0;
      track_tail  <= '0;
      track_count <= '0;
    end else begin
      push_q <= track_push;
      if (push_q) begin
        track_tail <= track_tail + 1'b1;
      end
      if (track_pop) begin
        track_head <= track_head + 1'b1;
      end
      track_count <= track_count + (TW + 1)'(push_q) - (TW + 1)'(track_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  // Hits go first, but pending eviction, drain and fill traffic is served
  // at least once in every four requests. The two beats of a write are never
  // split.
  typedef enum logic [1:0] {
    SEL_NONE,
    SEL_HIT,
    SEL_READ,
    SEL_FILL
  } select_e;

  typedef enum logic [1:0] {
    LOCK_NONE,
    LOCK_HIT,
    LOCK_FILL
  } lock_e;

  lock_e    lock;
  select_e  select;
  logic     load;
  logic     hit_ok;
  logic     read_ok;
  logic     other_ok;
  logic     other_pending;
  logic     other_turn;
  logic     fill_first;
  logic [1:0] starve;

  // The count of hits served ahead of waiting traffic runs even while that
  // traffic cannot go, for instance with the tracking FIFO full, so a freed
  // place goes to it after three hits.
  assign load          = !dram_req_valid || dram_req_ready;
  assign other_pending = er_valid || fw_valid;
  assign hit_ok        = (hq_count != '0) && (hq_write_q[hq_head] || !track_full) && !(other_pending && (starve == 2'd3));
  assign read_ok       = er_valid && !track_full;
  assign other_ok      = read_ok || fw_valid;

  always_comb begin
    select     = SEL_NONE;
    other_turn = other_ok && ((starve == 2'd3) || !hit_ok);
    case (lock)
      LOCK_HIT: begin
        if (hq_count != '0) begin
          select = SEL_HIT;
        end
      end
      LOCK_FILL: begin
        select = SEL_FILL;
      end
      default: begin
        if (other_turn) begin
          if (fw_valid && (fill_first || !read_ok)) begin
            select = SEL_FILL;
          end else begin
            select = SEL_READ;
          end
        end else if (hit_ok) begin
          select = SEL_HIT;
        end
      end
    endcase
  end

  assign fw_beat1_pending = (lock == LOCK_FILL);
  assign hq_pop        = load && (select == SEL_HIT);
  assign er_take       = load && (select == SEL_READ);
  assign fw_take       = load && (select == SEL_FILL) && (lock == LOCK_FILL);
  assign track_push    = (hq_pop && !hq_write_q[hq_head]) || er_take;
  assign track_push_wb = er_take;
  assign track_push_id = er_take ? TAG_W'(er_idx) : hq_tag_q[hq_head];

  always_ff @(posedge clk) begin
    if (load) begin
      case (select)
        SEL_HIT: begin
          dram_req_write <= hq_write_q[hq_head];
          dram_req_addr  <= hq_addr_q[hq_head];
          dram_req_data  <= hq_data_q[hq_head];
        end
        SEL_READ: begin
          dram_req_write <= 1'b0;
          dram_req_addr  <= er_addr;
        end
        SEL_FILL: begin
          dram_req_write <= 1'b1;
          dram_req_addr  <= fw_addr;
          dram_req_data  <= (lock == LOCK_FILL) ? fw_data1 : fw_data0;
        end
        default: begin
          dram_req_write <= dram_req_write;
        end
      endcase
    end
    if (!rst_n) begin
      dram_req_valid <= 1'b0;
      dram_req_write <= 1'b0;
      lock           <= LOCK_NONE;
      starve         <= '0;
      fill_first     <= 1'b0;
    end else if (load) begin
      dram_req_valid <= (select != SEL_NONE);
      case (select)
        SEL_HIT: begin
          lock <= (hq_write_q[hq_head] && !hq_last_q[hq_head]) ? LOCK_HIT : LOCK_NONE;
        end
        SEL_FILL: begin
          lock <= (lock == LOCK_FILL) ? LOCK_NONE : LOCK_FILL;
        end
        default: begin
          lock <= lock;
        end
      endcase
      if (!other_pending || (select == SEL_READ) || (select == SEL_FILL)) begin
        starve <= '0;
      end else if ((select == SEL_HIT) && (starve != 2'd3)) begin
        starve <= starve + 1'b1;
      end
      if ((select == SEL_READ) || ((select == SEL_FILL) && (lock == LOCK_FILL))) begin
        fill_first <= (select == SEL_READ);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  // A beat takes its destination from the head of the tracking FIFO as it
  // arrives, and the head moves on with beat 1.
  logic               rin_valid;
  logic [BEAT_W-1:0]  rin_data;
  logic               rin_beat;
  logic               rin_to_wb;
  logic [TAG_W-1:0]   rin_id;
  logic               next_beat;
  logic               arriving;
  logic [2:0]         room_needed;

  assign arriving    = dram_rsp_valid && dram_rsp_ready;
  assign room_needed = 3'(rin_valid && !rin_to_wb) + 3'(arriving) + 3'd1;
  assign track_pop   = arriving && next_beat;

  always_ff @(posedge clk) begin
    if (arriving) begin
      rin_data  <= dram_rsp_data;
      rin_beat  <= next_beat;
      rin_to_wb <= track_to_wb[track_head];
      rin_id    <= track_id[track_head];
    end
    if (!rst_n) begin
      rin_valid      <= 1'b0;
      next_beat      <= 1'b0;
      dram_rsp_ready <= 1'b0;
    end else begin
      rin_valid      <= arriving;
      dram_rsp_ready <= (dq_room >= room_needed);
      if (arriving) begin
        next_beat <= !next_beat;
      end
    end
  end

  assign dw_valid  = rin_valid && rin_to_wb;
  assign dw_beat   = rin_beat;
  assign dw_idx    = WB_IDX_W'(rin_id);
  assign dw_data   = rin_data;
  assign hr_valid  = rin_valid && !rin_to_wb;
  assign hr_beat   = rin_beat;
  assign hr_tag    = rin_id;
  assign hr_data   = rin_data;

endmodule
