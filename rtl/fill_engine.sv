// ============================================================================
// fill_engine.sv : page fill from media, critical line first
// ============================================================================

module fill_engine
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          media_up,

  // start from the tag pipeline
  input  logic                          fill_start,
  input  logic [LINE_ADDR_W-1:0]        fill_start_addr,
  input  logic [WAY_W-1:0]              fill_start_way,
  input  logic                          fill_start_victim_valid,
  input  logic [PAGE_TAG_W-1:0]         fill_start_victim_tag,
  input  logic [3:0]                    fill_start_victim_dirty,
  input  logic                          fill_start_read,
  input  logic [TAG_W-1:0]              fill_start_host_tag,
  input  logic [MARK_W-1:0]             hq_pushed,
  input  logic [MARK_W-1:0]             hq_issued,

  // page under fill and its victim
  output logic                          fill_busy,
  output logic [SET_W-1:0]              fill_set,
  output logic [PAGE_TAG_W-1:0]         fill_tag,
  output logic [WAY_W-1:0]              fill_way,
  output logic                          victim_valid,
  output logic [PAGE_TAG_W-1:0]         victim_tag,
  output logic                          evict_busy,

  // tag write after the last line
  output logic                          fill_done_req,
  output logic [SET_W-1:0]              fill_done_set,
  output logic [WAY_W-1:0]              fill_done_way,
  output logic [PAGE_TAG_W-1:0]         fill_done_tag,
  input  logic                          fill_done_grant,
  input  logic                          fill_done_ack,

  // victim lines into the writeback buffer
  output logic                          evict_req,
  output logic [PAGE_W-1:0]             evict_page,
  output logic [LINE_IN_PAGE_W-1:0]     evict_line_out,
  output logic [DRAM_ADDR_W-1:0]        evict_dram_addr,
  input  logic                          evict_accept,
  input  logic                          evict_read_pending,

  // media reads
  output logic                          fill_mreq_valid,
  output logic [LINE_ADDR_W-1:0]        fill_mreq_addr,
  output logic [MEDIA_TAG_W-1:0]        fill_mreq_tag,
  input  logic                          fill_mreq_ready,
  input  logic                          mrsp_valid,
  input  logic                          mrsp_ack,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MEDIA_TAG_W-1:0]        mrsp_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          mrsp_beat,
  input  logic [BEAT_W-1:0]             mrsp_data,

  // DRAM writes
  output logic                          fw_valid,
  output logic [DRAM_ADDR_W-1:0]        fw_addr,
  output logic [BEAT_W-1:0]             fw_data0,
  output logic [BEAT_W-1:0]             fw_data1,
  input  logic                          fw_take,
  input  logic                          fw_beat1_pending,

  // critical line to the host
  output logic                          crit_valid,
  output logic [TAG_W-1:0]              crit_tag,
  output logic [BEAT_W-1:0]             crit_data0,
  output logic [BEAT_W-1:0]             crit_data1,
  input  logic                          crit_done
);

  // --------------------------------------------------------------------------
  // Fill state
  // --------------------------------------------------------------------------
  // Sequence positions run from 0 (critical line) to 64; line = critical + k.
  logic [LINE_IN_PAGE_W-1:0]  crit_line;
  logic [1:0]                 slice;
  logic [3:0]                 victim_dirty;
  logic [TAG_W-1:0]           host_tag;
  logic [MARK_W-1:0]          mark;
  logic [6:0]                 k_read;
  logic [6:0]                 k_evict;
  logic [6:0]                 k_write;
  logic [FILL_SLOTS-1:0]      arrived;
  logic                       done_phase;
  logic                       done_granted;

  logic [LINE_IN_PAGE_W-1:0]  read_line;
  logic [LINE_IN_PAGE_W-1:0]  write_line;
  logic [LINE_IN_PAGE_W-1:0]  evict_line;
  logic [4:0]                 next_slot;
  logic [MARK_W-1:0]          barrier_distance;
  logic                       barrier_ok;

  // Line numbers follow their positions in registers of their own.
  logic [6:0] k_resend;
  logic       taken;
  logic [4:0] taken_slot;

  assign read_line = crit_line + k_read[5:0];
  // The hits queued before the fill must reach DRAM ahead of its traffic.
  // The check is made every cycle and latched, so the counters may wrap.
  logic barrier_passed;

  assign barrier_distance = hq_issued - mark;
  assign barrier_ok       = barrier_passed || !barrier_distance[MARK_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n || fill_start) begin
      barrier_passed <= 1'b0;
    end else if (!barrier_distance[MARK_W-1]) begin
      barrier_passed <= 1'b1;
    end
  end

  assign evict_busy       = fill_busy && !k_evict[6];

  // --------------------------------------------------------------------------
  // Media reads
  // --------------------------------------------------------------------------
  // A read is sent only when its fill-buffer slot is free, so every media
  // response has a place in the cycle it arrives.
  logic  read_slot_free;
  logic  read_skip;
  logic  read_send;
  logic [6:0] read_ahead;

  assign read_ahead      = k_read - k_write;
  assign read_slot_free  = !k_read[6] && (read_ahead < 7'(FILL_SLOTS));
  assign read_skip       = fill_busy && read_slot_free && (k_read < k_resend) && arrived[read_line[4:0]];
  assign fill_mreq_valid = fill_busy && !done_phase && read_slot_free && !arrived[read_line[4:0]] && media_up;
  assign fill_mreq_addr  = {fill_tag, fill_set, slice, read_line};
  assign fill_mreq_tag   = {MTAG_FILL, read_line};
  assign read_send       = fill_mreq_valid && fill_mreq_ready;

  // --------------------------------------------------------------------------
  // Victim lines
  // --------------------------------------------------------------------------
  logic evict_dirty_line;
  logic evict_step;

  assign evict_dirty_line = victim_valid && victim_dirty[evict_line[5:4]];

  // The request leaves through a register. Accepts are at least two cycles
  // apart, so the request of the cycle after an accept is never taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_req <= 1'b0;
    end else begin
      evict_req <= fill_busy && !fill_start && !k_evict[6] && evict_dirty_line && barrier_ok && !evict_accept;
    end
  end

  assign evict_page       = {victim_tag, fill_set};
  assign evict_line_out   = evict_line;
  assign evict_dram_addr  = {fill_set, fill_way, evict_line};

  // --------------------------------------------------------------------------
  // Fill buffer
  // --------------------------------------------------------------------------
  logic               media_data;
  logic [4:0]         media_slot;
  logic               sram_enable;
  logic               sram_write;
  logic [5:0]         sram_addr;
  logic [BEAT_W-1:0]  sram_read_data;
  logic [1:0]         read_phase;
  logic               read_beat0;
  logic               read_beat1;
  logic               out_valid;
  logic [BEAT_W-1:0]  out_lo;
  logic [BEAT_W-1:0]  out_hi;
  logic               crit_pending;
  logic               capture_lo;
  logic               capture_hi;

  logic [6:0]                 load_k;
  logic [4:0]                 load_slot;
  logic [4:0]                 load_slot_q;
  logic                       load_ready;

  assign media_data = fill_busy && mrsp_valid && !mrsp_ack && (mrsp_tag[7:6] == MTAG_FILL);
  // The slot is the line modulo 32, so tag bit 5 is not needed here.
  assign media_slot = mrsp_tag[4:0];
  assign load_k     = out_valid ? (k_write + 7'd1) : k_write;
  assign load_slot  = out_valid ? next_slot : write_line[4:0];
  assign load_ready = fill_busy && !done_phase && (load_k < 7'd64) && arrived[load_slot];

  // Beat 0 of the next line is read once DRAM has taken beat 0 of this one,
  // and its beat 1 once DRAM has taken beat 1.
  always_comb begin
    read_beat0 = 1'b0;
    read_beat1 = 1'b0;
    if (!media_data) begin
      if ((read_phase == 2'd0) && !capture_hi && load_ready && (!out_valid || fw_beat1_pending)) begin
        read_beat0 = 1'b1;
      end
      if ((read_phase == 2'd1) && !out_valid) begin
        read_beat1 = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_beat0) begin
      load_slot_q <= load_slot;
    end
  end

  assign sram_enable = media_data || read_beat0 || read_beat1;
  assign sram_write  = media_data;
  assign sram_addr   = media_data ? {media_slot, mrsp_beat} : (read_beat1 ? {load_slot_q, 1'b1} : {load_slot, 1'b0});

  line_sram u_fill (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (mrsp_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_lo <= 1'b0;
      capture_hi <= 1'b0;
    end else begin
      capture_lo <= read_beat0;
      capture_hi <= read_beat1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_lo) begin
      out_lo <= sram_read_data;
    end
    if (capture_hi) begin
      out_hi <= sram_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Out register to the host and to DRAM
  // --------------------------------------------------------------------------
  assign crit_valid = out_valid && crit_pending;
  assign crit_tag   = host_tag;
  assign crit_data0 = out_lo;
  assign crit_data1 = out_hi;

  // A line goes to DRAM only after the victim's read at its position has
  // left for the DRAM port, which keeps the two in order there.
  assign fw_valid = out_valid && !crit_pending && (k_evict > k_write) && !evict_read_pending && barrier_ok;
  assign fw_addr  = {fill_set, fill_way, write_line};
  assign fw_data0 = out_lo;
  assign fw_data1 = out_hi;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  assign fill_done_req = done_phase && !done_granted;
  assign fill_done_set = fill_set;
  assign fill_done_way = fill_way;
  assign fill_done_tag = fill_tag;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_set     <= fill_start_addr[LA_SET_LSB +: SET_W];
      fill_tag     <= fill_start_addr[LA_TAG_LSB +: PAGE_TAG_W];
      fill_way     <= fill_start_way;
      crit_line    <= fill_start_addr[LA_LINE_LSB +: LINE_IN_PAGE_W];
      slice        <= fill_start_addr[LA_SLICE_LSB +: 2];
      write_line   <= fill_start_addr[LA_LINE_LSB +: LINE_IN_PAGE_W];
      next_slot    <= fill_start_addr[LA_LINE_LSB +: 5] + 5'd1;
      evict_line   <= fill_start_addr[LA_LINE_LSB +: LINE_IN_PAGE_W];
      victim_valid <= fill_start_victim_valid;
      victim_tag   <= fill_start_victim_tag;
      victim_dirty <= fill_start_victim_valid ? fill_start_victim_dirty : 4'd0;
      host_tag     <= fill_start_host_tag;
      mark         <= hq_pushed;
    end else begin
      if (fw_take) begin
        write_line <= write_line + 1'b1;
        next_slot  <= next_slot + 5'd1;
      end
      if (evict_step) begin
        evict_line <= evict_line + 1'b1;
      end
    end
  end

  assign evict_step = !k_evict[6] && (evict_accept || (!evict_dirty_line && barrier_ok));

  always_ff @(posedge clk) begin
    taken_slot <= write_line[4:0];
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= fw_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_resend     <= '0;
      fill_busy    <= 1'b0;
      k_read       <= '0;
      k_evict      <= '0;
      k_write      <= '0;
      arrived      <= '0;
      done_phase   <= 1'b0;
      done_granted <= 1'b0;
      read_phase   <= 2'd0;
      out_valid    <= 1'b0;
      crit_pending <= 1'b0;
    end else if (fill_start) begin
      k_resend     <= '0;
      fill_busy    <= 1'b1;
      k_read       <= '0;
      k_evict      <= (fill_start_victim_valid && (fill_start_victim_dirty != '0)) ? 7'd0 : 7'd64;
      k_write      <= '0;
      arrived      <= '0;
      done_phase   <= 1'b0;
      done_granted <= 1'b0;
      read_phase   <= 2'd0;
      out_valid    <= 1'b0;
      crit_pending <= fill_start_read;
    end else if (fill_busy) begin

      // media reads, sent again after a media reset
      if (!media_up && (k_read > k_resend)) begin
        k_resend <= k_read;
      end
      if (!media_up) begin
        k_read <= k_write;
      end else if (read_send || read_skip) begin
        k_read <= k_read + 7'd1;
      end

      // A slot is marked free a cycle after DRAM takes its line, which keeps
      // dram_req_ready off these flops. Its next read cannot return sooner.
      if (media_data && mrsp_beat) begin
        arrived[media_slot] <= 1'b1;
      end
      if (taken) begin
        arrived[taken_slot] <= 1'b0;
      end

      // victim lines
      if (evict_step) begin
        k_evict <= k_evict + 7'd1;
      end

      // fill buffer reads
      if (read_beat0) begin
        read_phase <= 2'd1;
      end else if (read_beat1) begin
        read_phase <= 2'd0;
      end
      if (capture_hi) begin
        out_valid <= 1'b1;
      end else if (fw_take) begin
        out_valid <= 1'b0;
      end
      if (crit_valid && crit_done) begin
        crit_pending <= 1'b0;
      end
      if (fw_take) begin
        k_write <= k_write + 7'd1;
        if (k_write == 7'd63) begin
          done_phase <= 1'b1;
        end
      end

      // tag written valid, fill ends
      if (fill_done_grant) begin
        done_granted <= 1'b1;
      end
      if (fill_done_ack) begin
        fill_busy <= 1'b0;
      end
    end
  end

endmodule
