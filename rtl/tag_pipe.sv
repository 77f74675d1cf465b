// ============================================================================
// tag_pipe.sv : four-way tag lookup, hazard decision and tag update
// ============================================================================

module tag_pipe
  import pcc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // host slots from the ingress
  input  logic                                   host_valid,
  input  slot_kind_e                             host_kind,
  input  logic                                   host_decode_err,
  input  logic [TAG_W-1:0]                       host_tag,
  input  logic [LINE_ADDR_W-1:0]                 host_addr,
  input  logic [BEAT_W-1:0]                      host_data,
  input  logic                                   host_replay,
  input  logic [WQ_IDX_W-1:0]                    host_qidx,
  output logic                                   host_grant,

  // wait queue state
  input  logic [WQ_ENTRIES-1:0]                  wq_valid,
  input  logic [WQ_ENTRIES-1:0][PAGE_W-1:0]      wq_page,
  input  logic [WQ_ENTRIES-1:0]                  wq_write,
  input  logic [WQ_ENTRIES-1:0]                  wq_fence,
  input  logic [WQ_ENTRIES-1:0][WQ_ENTRIES-1:0]  wq_older,
  input  logic [WQ_IDX_W:0]                      wq_free,

  // host slot leaving the pipeline
  output logic                                   out_valid,
  output logic                                   out_wait,
  output logic                                   out_ready,
  output logic [3:0]                             out_reason,
  output slot_kind_e                             out_kind,
  output logic                                   out_replay,
  output logic [WQ_IDX_W-1:0]                    out_qidx,
  output logic [TAG_W-1:0]                       out_tag,
  output logic [LINE_ADDR_W-1:0]                 out_addr,
  output logic [BEAT_W-1:0]                      out_data,
  output logic [3:0]                             wake,
  output logic                                   tags_ready,

  // hit queue of the DRAM port
  output logic                                   hq_push,
  output logic                                   hq_write,
  output logic                                   hq_last,
  output logic [DRAM_ADDR_W-1:0]                 hq_addr,
  output logic [BEAT_W-1:0]                      hq_data,
  output logic [TAG_W-1:0]                       hq_tag,
  input  logic [2:0]                             hq_free,

  // responses built here
  output logic                                   aq_push,
  output logic [TAG_W-1:0]                       aq_tag,
  output rsp_kind_e                              aq_kind,
  output rsp_status_e                            aq_status,
  output logic                                   aq_two_beats,
  input  logic [2:0]                             aq_free,

  // writeback buffer match, two cycles after the lookup address
  output logic [PAGE_W-1:0]                      lookup_page,
  output logic [LINE_IN_PAGE_W-1:0]              lookup_line,
  input  logic                                   wb_page_hit,
  input  logic                                   wb_line_hit,
  input  logic [WB_IDX_W-1:0]                    wb_line_idx,
  output logic                                   fwd_req,
  output logic [WB_IDX_W-1:0]                    fwd_idx,
  output logic [TAG_W-1:0]                       fwd_tag,
  input  logic                                   fwd_busy,
  input  logic                                   wb_event,
  input  logic                                   table_event,

  // draining-page table
  input  logic [TABLE_ENTRIES-1:0]               tbl_valid,
  input  logic [TABLE_ENTRIES-1:0][SET_W-1:0]    tbl_set,
  input  logic [TABLE_ENTRIES-1:0][WAY_W-1:0]    tbl_way,
  input  logic                                   dp_valid,
  input  logic [SET_W-1:0]                       dp_set,
  input  logic [PAGE_TAG_W-1:0]                  dp_tag,
  input  logic                                   clean_req,
  input  logic [TABLE_IDX_W-1:0]                 clean_idx,
  input  logic [SET_W-1:0]                       clean_set,
  input  logic [WAY_W-1:0]                       clean_way,
  input  logic [PAGE_TAG_W-1:0]                  clean_tag,
  input  logic [EPOCH_W-1:0]                     clean_epoch,
  output logic                                   clean_grant,
  output logic                                   clean_done,
  output logic [TABLE_IDX_W-1:0]                 clean_done_idx,

  // drain lookups
  input  logic                                   lookup_req,
  input  logic [SET_W-1:0]                       lookup_set,
  input  logic [WAY_W-1:0]                       lookup_way,
  input  logic [EPOCH_W-1:0]                     lookup_epoch,
  output logic                                   lookup_grant,
  output logic                                   lookup_done,
  output logic                                   lookup_match,
  output logic                                   lookup_poison,
  output logic [SET_W-1:0]                       lookup_done_set,
  output logic [WAY_W-1:0]                       lookup_done_way,
  output logic [PAGE_TAG_W-1:0]                  lookup_done_tag,
  output logic [3:0]                             lookup_done_dirty,
  output logic [EPOCH_W-1:0]                     lookup_done_epoch,

  // epochs and log
  input  logic [EPOCH_W-1:0]                     cur_epoch,
  input  logic [EPOCH_W-1:0]                     oldest_epoch,
  input  logic [2:0]                             closed_epochs,
  input  logic                                   log_full,
  input  logic                                   epoch_closing,
  input  logic                                   epoch_event,
  output logic                                   fence_close,
  output logic [TAG_W-1:0]                       fence_tag,
  output logic                                   log_append,
  output logic [SET_W-1:0]                       log_set,
  output logic [WAY_W-1:0]                       log_way,
  output logic [EPOCH_W-1:0]                     log_epoch,

  // fill engine
  input  logic                                   fill_busy,
  input  logic [SET_W-1:0]                       fill_set,
  input  logic [PAGE_TAG_W-1:0]                  fill_tag,
  input  logic [WAY_W-1:0]                       fill_way,
  input  logic                                   victim_valid,
  input  logic [PAGE_TAG_W-1:0]                  victim_tag,
  output logic                                   fill_start,
  output logic [LINE_ADDR_W-1:0]                 fill_start_addr,
  output logic [WAY_W-1:0]                       fill_start_way,
  output logic                                   fill_start_victim_valid,
  output logic [PAGE_TAG_W-1:0]                  fill_start_victim_tag,
  output logic [3:0]                             fill_start_victim_dirty,
  output logic                                   fill_start_read,
  output logic [TAG_W-1:0]                       fill_start_host_tag,
  input  logic                                   fill_done_req,
  input  logic [SET_W-1:0]                       fill_done_set,
  input  logic [WAY_W-1:0]                       fill_done_way,
  input  logic [PAGE_TAG_W-1:0]                  fill_done_tag,
  output logic                                   fill_done_grant,
  output logic                                   fill_done_ack,

  // ECC injection and poison list
  input  logic                                   inject_armed,
  input  logic                                   inject_double,
  input  logic [5:0]                             inject_bit_a,
  input  logic [5:0]                             inject_bit_b,
  output logic                                   inject_taken,
  input  logic [3:0]                             poison_valid,
  input  logic [3:0][SET_W-1:0]                  poison_set,
  input  logic [3:0][WAY_W-1:0]                  poison_way,
  output logic                                   poison_log,
  output logic [SET_W-1:0]                       poison_log_set,
  output logic [WAY_W-1:0]                       poison_log_way,

  // counter events
  output logic                                   ev_hit,
  output logic                                   ev_miss,
  output logic                                   ev_corrected,
  output logic                                   ev_uncorrected
);

  // --------------------------------------------------------------------------
  // Tag write register and the write just done
  // --------------------------------------------------------------------------
  logic                  w_valid;
  logic [SET_W-1:0]      w_set;
  logic [WAY_W-1:0]      w_way;
  tag_entry_t            w_data;
  logic                  w_inject;
  logic                  w_scrub;
  logic                  w_double;
  logic [5:0]            w_bit_a;
  logic [5:0]            w_bit_b;
  logic                  wp_valid;
  logic                  wp_scrub;
  logic [WAY_W-1:0]      wp_way;
  tag_entry_t            wp_data;

  logic                  w_load;
  logic [SET_W-1:0]      w_load_set;
  logic [WAY_W-1:0]      w_load_way;
  tag_entry_t            w_load_data;
  logic                  w_load_inject;

  // --------------------------------------------------------------------------
  // Invalidation walk after reset
  // --------------------------------------------------------------------------
  logic [SET_W-1:0]      walk_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set   <= '0;
      tags_ready <= 1'b0;
    end else if (!tags_ready) begin
      walk_set <= walk_set + 1'b1;
      if (walk_set == SET_W'(SETS - 1)) begin
        tags_ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Poison entries cleared by software
  // --------------------------------------------------------------------------
  logic [3:0]             poison_valid_q;
  logic [3:0][SET_W-1:0]  poison_set_q;
  logic [3:0][WAY_W-1:0]  poison_way_q;
  logic [3:0]             clear_pending;
  logic [3:0][SET_W-1:0]  clear_set;
  logic [3:0][WAY_W-1:0]  clear_way;
  logic [1:0]             clear_sel;
  logic                   clear_req;
  logic                   clear_grant;
  logic                   poison_change;

  always_comb begin
    clear_sel = '0;
    for (int i = 3; i >= 0; i--) begin
      if (clear_pending[i]) begin
        clear_sel = 2'(i);
      end
    end
  end

  assign clear_req     = |clear_pending;
  assign poison_change = |(poison_valid_q & ~poison_valid);

  always_ff @(posedge clk) begin
    poison_set_q <= poison_set;
    poison_way_q <= poison_way;
    if (!rst_n) begin
      poison_valid_q <= '0;
      clear_pending  <= '0;
    end else begin
      poison_valid_q <= poison_valid;
      for (int i = 0; i < 4; i++) begin
        if (poison_valid_q[i] && !poison_valid[i]) begin
          clear_pending[i] <= 1'b1;
          clear_set[i]     <= poison_set_q[i];
          clear_way[i]     <= poison_way_q[i];
        end else if (clear_grant && clear_sel == 2'(i)) begin
          clear_pending[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------
  logic                    t1_valid;
  slot_kind_e              t1_kind;
  logic [SET_W-1:0]        t1_set;
  logic [PAGE_TAG_W-1:0]   t1_ptag;
  logic [WAY_W-1:0]        t1_way;
  logic [EPOCH_W-1:0]      t1_epoch;
  logic [TABLE_IDX_W-1:0]  t1_tidx;
  logic [TAG_W-1:0]        t1_htag;
  logic [LINE_ADDR_W-1:0]  t1_addr;
  logic                    t1_decode_err;
  logic                    t1_replay;
  logic [WQ_IDX_W-1:0]     t1_qidx;
  logic [3:0]              t1_wake;
  logic [BEAT_W-1:0]       t1_data;

  logic                    t2_valid;
  slot_kind_e              t2_kind;
  logic [SET_W-1:0]        t2_set;
  logic [PAGE_TAG_W-1:0]   t2_ptag;
  logic [WAY_W-1:0]        t2_way;
  logic [EPOCH_W-1:0]      t2_epoch;
  logic [TABLE_IDX_W-1:0]  t2_tidx;
  logic [TAG_W-1:0]        t2_htag;
  logic [LINE_ADDR_W-1:0]  t2_addr;
  logic                    t2_decode_err;
  logic                    t2_replay;
  logic [WQ_IDX_W-1:0]     t2_qidx;
  logic [3:0]              t2_wake;
  logic [BEAT_W-1:0]       t2_data;
  tag_entry_t [WAYS-1:0]   t2_entry;
  logic [WAYS-1:0]         t2_single;
  logic [WAYS-1:0]         t2_double;
  logic [WAYS-1:0]         t2_poison;
  logic [WAYS-1:0]         t2_tag_eq;
  logic                    t2_ahead_set;
  logic                    t2_ahead_page;
  logic                    t2_wprev_set;
  logic                    t2_wprev_page;

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  logic        expect_wdata;
  logic [1:0]  host_in_flight;
  logic [1:0]  new_headers_in_flight;
  logic        host_credit;
  logic        host_queue_credit;
  logic        host_ok;
  logic        port_free;
  logic        slot_issue;
  slot_kind_e  in_kind;
  logic [SET_W-1:0]       in_set;
  logic [PAGE_TAG_W-1:0]  in_ptag;
  logic [WAY_W-1:0]       in_way;
  logic [EPOCH_W-1:0]     in_epoch;
  logic [TABLE_IDX_W-1:0] in_tidx;

  function automatic logic is_host_kind(input slot_kind_e kind);
    return (kind == SLOT_READ) || (kind == SLOT_WRITE) || (kind == SLOT_WDATA) || (kind == SLOT_FENCE) || (kind == SLOT_BAD);
  endfunction

  function automatic logic is_new_header(input logic valid, input slot_kind_e kind, input logic replay);
    return valid && is_host_kind(kind) && (kind != SLOT_WDATA) && !replay;
  endfunction

  assign host_in_flight        = 2'(t1_valid && is_host_kind(t1_kind)) + 2'(t2_valid && is_host_kind(t2_kind));
  assign new_headers_in_flight = 2'(is_new_header(t1_valid, t1_kind, t1_replay)) + 2'(is_new_header(t2_valid, t2_kind, t2_replay));
  assign host_credit           = (hq_free > 3'(host_in_flight)) && (aq_free > 3'(host_in_flight));
  assign host_queue_credit     = host_replay || (host_kind == SLOT_WDATA) || (wq_free > 3'(new_headers_in_flight));
  assign host_ok               = host_valid && host_credit && host_queue_credit;
  assign port_free             = tags_ready && !w_valid;

  // The beat 1 slot of a write follows its header with no other slot between.
  always_comb begin
    host_grant      = 1'b0;
    fill_done_grant = 1'b0;
    clean_grant     = 1'b0;
    lookup_grant    = 1'b0;
    clear_grant     = 1'b0;
    if (port_free) begin
      if (expect_wdata) begin
        host_grant = host_ok && (host_kind == SLOT_WDATA);
      end else if (fill_done_req) begin
        fill_done_grant = 1'b1;
      end else if (clean_req) begin
        clean_grant = 1'b1;
      end else if (lookup_req) begin
        lookup_grant = 1'b1;
      end else if (clear_req) begin
        clear_grant = 1'b1;
      end else begin
        host_grant = host_ok;
      end
    end
  end

  assign slot_issue = host_grant || fill_done_grant || clean_grant || lookup_grant || clear_grant;

  always_comb begin
    in_kind  = host_kind;
    in_set   = host_addr[LA_SET_LSB +: SET_W];
    in_ptag  = host_addr[LA_TAG_LSB +: PAGE_TAG_W];
    in_way   = '0;
    in_epoch = '0;
    in_tidx  = '0;
    if (fill_done_grant) begin
      in_kind = SLOT_FILL_DONE;
      in_set  = fill_done_set;
      in_ptag = fill_done_tag;
      in_way  = fill_done_way;
    end else if (clean_grant) begin
      in_kind  = SLOT_DRAIN_CLEAN;
      in_set   = clean_set;
      in_ptag  = clean_tag;
      in_way   = clean_way;
      in_epoch = clean_epoch;
      in_tidx  = clean_idx;
    end else if (lookup_grant) begin
      in_kind  = SLOT_DRAIN_LOOKUP;
      in_set   = lookup_set;
      in_way   = lookup_way;
      in_epoch = lookup_epoch;
    end else if (clear_grant) begin
      in_kind = SLOT_POISON_CLEAR;
      in_set  = clear_set[clear_sel];
      in_way  = clear_way[clear_sel];
    end
  end

  assign lookup_page = host_addr[LA_SET_LSB +: PAGE_W];
  assign lookup_line = host_addr[LA_LINE_LSB +: LINE_IN_PAGE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_wdata <= 1'b0;
    end else if (host_grant) begin
      expect_wdata <= (host_kind == SLOT_WRITE);
    end
  end

  // --------------------------------------------------------------------------
  // Tag SRAMs
  // --------------------------------------------------------------------------
  logic [SET_W-1:0]              sram_addr;
  logic [WAYS-1:0]               sram_enable;
  logic [WAYS-1:0]               sram_write;
  logic [TAG_ENTRY_W-1:0]        sram_write_data;
  logic [WAYS-1:0][TAG_ENTRY_W-1:0] sram_read_data;
  logic [TAG_ENTRY_W-1:0]        w_code;
  logic [TAG_ENTRY_W-1:0]        inject_mask;

  always_comb begin
    inject_mask = '0;
    if (w_inject) begin
      if (w_bit_a < 6'(TAG_ENTRY_W)) begin
        inject_mask[w_bit_a] = 1'b1;
      end
      if (w_double && (w_bit_b < 6'(TAG_ENTRY_W))) begin
        inject_mask[w_bit_b] = 1'b1;
      end
    end
  end

  assign w_code = ecc_encode(w_data) ^ inject_mask;

  always_comb begin
    sram_addr       = in_set;
    sram_enable     = {WAYS{slot_issue}};
    sram_write      = '0;
    sram_write_data = '0;
    if (!tags_ready) begin
      sram_addr   = walk_set;
      sram_enable = '1;
      sram_write  = '1;
    end else if (w_valid) begin
      sram_addr       = w_set;
      sram_write_data = w_code;
      for (int way = 0; way < WAYS; way++) begin
        sram_enable[way] = (w_way == WAY_W'(way));
        sram_write[way]  = (w_way == WAY_W'(way));
      end
    end
  end

  tag_sram u_tag_way0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[0])
  );

  tag_sram u_tag_way1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[1])
  );

  tag_sram u_tag_way2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[2])
  );

  tag_sram u_tag_way3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data[3])
  );

  // --------------------------------------------------------------------------
  // T1: slot beside the SRAM read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    t1_kind       <= in_kind;
    t1_set        <= in_set;
    t1_ptag       <= in_ptag;
    t1_way        <= in_way;
    t1_epoch      <= in_epoch;
    t1_tidx       <= in_tidx;
    t1_htag       <= host_tag;
    t1_addr       <= host_addr;
    t1_decode_err <= host_decode_err;
    t1_replay     <= host_replay;
    t1_qidx       <= host_qidx;
    t1_wake       <= wake;
    t1_data       <= host_data;
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= slot_issue;
    end
  end

  // --------------------------------------------------------------------------
  // T2: correction, syndrome class and poison list per way
  // --------------------------------------------------------------------------
  tag_entry_t [WAYS-1:0]  rd_entry;
  logic [WAYS-1:0]        rd_single;
  logic [WAYS-1:0]        rd_double;
  logic [WAYS-1:0]        rd_poison;
  logic [WAYS-1:0]        rd_tag_eq;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [TAG_ECC_W-1:0]  syndrome;
      logic [TAG_DATA_W-1:0] flips;
      syndrome        = ecc_syndrome(sram_read_data[way]);
      flips           = ecc_flips(syndrome);
      rd_entry[way]   = sram_read_data[way][TAG_DATA_W-1:0] ^ flips;
      rd_single[way]  = (|flips) || ecc_check_bit_error(syndrome);
      rd_double[way]  = (syndrome != '0) && !rd_single[way];
      rd_tag_eq[way]  = (rd_entry[way].tag == t1_ptag);
      rd_poison[way]  = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (poison_valid[i] && (poison_set[i] == t1_set) && (poison_way[i] == WAY_W'(way))) begin
          rd_poison[way] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    t2_kind       <= t1_kind;
    t2_set        <= t1_set;
    t2_ptag       <= t1_ptag;
    t2_way        <= t1_way;
    t2_epoch      <= t1_epoch;
    t2_tidx       <= t1_tidx;
    t2_htag       <= t1_htag;
    t2_addr       <= t1_addr;
    t2_decode_err <= t1_decode_err;
    t2_replay     <= t1_replay;
    t2_qidx       <= t1_qidx;
    t2_wake       <= t1_wake | wake;
    t2_data       <= t1_data;
    t2_entry      <= rd_entry;
    t2_single     <= rd_single;
    t2_tag_eq     <= rd_tag_eq;

    // The slot ahead writes the tag register at this edge, and the tag
    // register now becomes the write just done, so both are compared here,
    // a cycle before the bypass uses them.
    t2_ahead_set  <= t2_valid && (t2_set == t1_set);
    t2_ahead_page <= t2_valid && (t2_set == t1_set) && (t2_ptag == t1_ptag);
    t2_wprev_set  <= w_valid && (w_set == t1_set);
    t2_wprev_page <= w_valid && (w_set == t1_set) && (w_data.tag == t1_ptag);
    t2_double     <= rd_double;
    t2_poison     <= rd_poison;
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // T3: way entries after the in-flight bypass
  // --------------------------------------------------------------------------
  tag_entry_t [WAYS-1:0]  entry;
  logic [WAYS-1:0]        err_single;
  logic [WAYS-1:0]        err_double;
  logic [WAYS-1:0]        poisoned;
  logic [WAYS-1:0]        hit_vec;
  logic [WAYS-1:0]        tag_eq;
  logic [WAYS-1:0]        in_table;
  logic                   hit;
  logic [WAY_W-1:0]       hit_way;
  tag_entry_t             hit_entry;
  logic [WAYS-1:0]        victim_invalid;
  logic [WAYS-1:0]        victim_clean;
  logic [WAYS-1:0]        victim_dirty;
  logic                   victim_ok;
  logic [WAY_W-1:0]       victim_way;
  tag_entry_t             way_entry;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic bypass_now;
      logic bypass_prev;
      bypass_now  = w_valid && t2_ahead_set && (w_way == WAY_W'(way));
      bypass_prev = wp_valid && t2_wprev_set && (wp_way == WAY_W'(way));
      if (bypass_now) begin
        entry[way] = w_data;
      end else if (bypass_prev) begin
        entry[way] = wp_data;
      end else begin
        entry[way] = t2_entry[way];
      end
      err_single[way] = t2_single[way] && !bypass_now && !bypass_prev;
      err_double[way] = t2_double[way] && !bypass_now && !bypass_prev;
      poisoned[way]   = t2_poison[way] || err_double[way];
      // A written entry either carries the tag of the slot that wrote it or,
      // for a scrub, the same tag that this slot read.
      if (bypass_now) begin
        tag_eq[way] = w_scrub ? t2_tag_eq[way] : t2_ahead_page;
      end else if (bypass_prev) begin
        tag_eq[way] = wp_scrub ? t2_tag_eq[way] : t2_wprev_page;
      end else begin
        tag_eq[way] = t2_tag_eq[way];
      end
      hit_vec[way]    = entry[way].valid && tag_eq[way] && !poisoned[way];
      in_table[way]   = 1'b0;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (tbl_valid[i] && (tbl_set[i] == t2_set) && (tbl_way[i] == WAY_W'(way))) begin
          in_table[way] = 1'b1;
        end
      end
      victim_invalid[way] = !entry[way].valid && !poisoned[way];
      victim_clean[way]   = entry[way].valid && (entry[way].dirty == '0) && !poisoned[way];
      victim_dirty[way]   = entry[way].valid && (entry[way].dirty != '0) && (entry[way].epoch == oldest_epoch) && !epoch_closing && !poisoned[way] && !in_table[way];
    end
  end

  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_vec[way]) begin
        hit_way = WAY_W'(way);
      end
    end
  end

  always_comb begin
    victim_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (victim_dirty[way]) begin
        victim_way = WAY_W'(way);
      end
    end
    if (|victim_clean) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (victim_clean[way]) begin
          victim_way = WAY_W'(way);
        end
      end
    end
    if (|victim_invalid) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (victim_invalid[way]) begin
          victim_way = WAY_W'(way);
        end
      end
    end
  end

  assign hit       = |hit_vec;
  assign hit_entry = entry[hit_way];
  assign victim_ok = |(victim_invalid | victim_clean | victim_dirty);
  assign way_entry = entry[t2_way];

  // --------------------------------------------------------------------------
  // T3: hazards against live state
  // --------------------------------------------------------------------------
  logic [PAGE_W-1:0]      t3_page;
  logic                   page_evicting;
  logic                   page_filling;
  logic                   page_draining;
  logic [WQ_ENTRIES-1:0]  older;
  logic [WQ_ENTRIES-1:0]  older_page;
  logic                   queue_page_block;
  logic                   queue_fence_block;
  logic                   queue_write_block;
  logic [1:0]             chunk;
  logic                   closed_dirty;
  logic                   turns_dirty;
  logic                   needs_tag_write;
  logic                   frame_evicting;

  assign t3_page       = {t2_ptag, t2_set};
  assign page_evicting = fill_busy && victim_valid && (fill_set == t2_set) && (victim_tag == t2_ptag);
  assign page_filling  = fill_busy && (fill_set == t2_set) && (fill_tag == t2_ptag);
  assign page_draining = dp_valid && (dp_set == t2_set) && (dp_tag == t2_ptag);
  assign older         = t2_replay ? (wq_older[t2_qidx] & wq_valid) : wq_valid;

  always_comb begin
    for (int i = 0; i < WQ_ENTRIES; i++) begin
      older_page[i] = older[i] && (wq_page[i] == t3_page);
    end
  end

  assign queue_page_block  = |older_page;
  assign queue_fence_block = |(older & wq_fence);
  assign queue_write_block = |(older & wq_write);
  assign chunk             = t2_addr[LA_CHUNK_LSB +: 2];
  assign closed_dirty      = (hit_entry.dirty != '0) && (hit_entry.epoch != cur_epoch);
  assign turns_dirty       = (hit_entry.dirty == '0);
  assign needs_tag_write   = !hit_entry.dirty[chunk];
  assign frame_evicting    = fill_busy && (fill_set == t2_set) && (fill_way == t2_way);

  // --------------------------------------------------------------------------
  // T3: decision
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    ACT_NONE,
    ACT_WAIT,
    ACT_DRAM_READ,
    ACT_DRAM_WRITE,
    ACT_READ_ERROR,
    ACT_WRITE_ERROR,
    ACT_SINGLE_ACK,
    ACT_FORWARD,
    ACT_FILL_READ,
    ACT_FILL_WRITE,
    ACT_FENCE
  } action_e;

  typedef enum logic [1:0] {
    WD_NONE,
    WD_DRAM,
    WD_ERROR,
    WD_QUEUE
  } wdata_action_e;

  action_e              action;
  rsp_status_e          status;
  logic [3:0]           reason;
  wdata_action_e        wd_action;
  rsp_status_e          wd_status;
  logic [DRAM_ADDR_W-1:0] wd_addr;
  logic [TAG_W-1:0]     wd_tag;
  logic                 host_slot;

  assign host_slot = t2_valid && is_host_kind(t2_kind);

  always_comb begin
    action = ACT_NONE;
    status = STATUS_OK;
    reason = '0;
    if (host_slot) begin
      case (t2_kind)
        SLOT_READ: begin
          if (t2_decode_err) begin
            action = ACT_READ_ERROR;
            status = STATUS_DECODE_ERR;
          end else if (queue_page_block) begin
            action = ACT_WAIT;
            reason[WAIT_ON_QUEUE] = 1'b1;
          end else if (page_evicting || page_filling) begin
            action = ACT_WAIT;
            reason[WAIT_ON_FILL] = 1'b1;
          end else if (page_draining) begin
            action = ACT_WAIT;
            reason[WAIT_ON_DRAIN] = 1'b1;
          end else if (hit) begin
            action = ACT_DRAM_READ;
          end else if (wb_line_hit) begin
            action = fwd_busy ? ACT_WAIT : ACT_FORWARD;
            reason[WAIT_ON_WB] = 1'b1;
          end else if (wb_page_hit) begin
            action = ACT_WAIT;
            reason[WAIT_ON_WB] = 1'b1;
          end else if (|poisoned) begin
            action = ACT_READ_ERROR;
            status = STATUS_DATA_ERR;
          end else if (fill_busy) begin
            action = ACT_WAIT;
            reason[WAIT_ON_FILL] = 1'b1;
          end else if (!victim_ok) begin
            action = ACT_WAIT;
            reason[WAIT_ON_DRAIN] = 1'b1;
          end else begin
            action = ACT_FILL_READ;
          end
        end
        SLOT_WRITE: begin
          if (t2_decode_err) begin
            action = ACT_WRITE_ERROR;
            status = STATUS_DECODE_ERR;
          end else if (queue_page_block || queue_fence_block) begin
            action = ACT_WAIT;
            reason[WAIT_ON_QUEUE] = 1'b1;
          end else if (page_evicting || page_filling) begin
            action = ACT_WAIT;
            reason[WAIT_ON_FILL] = 1'b1;
          end else if (page_draining) begin
            action = ACT_WAIT;
            reason[WAIT_ON_DRAIN] = 1'b1;
          end else if (hit) begin
            if (closed_dirty || (turns_dirty && log_full)) begin
              action = ACT_WAIT;
              reason[WAIT_ON_DRAIN] = 1'b1;
            end else begin
              action = ACT_DRAM_WRITE;
            end
          end else if (wb_page_hit) begin
            action = ACT_WAIT;
            reason[WAIT_ON_WB] = 1'b1;
          end else if (|poisoned) begin
            action = ACT_WRITE_ERROR;
            status = STATUS_DATA_ERR;
          end else if (fill_busy) begin
            action = ACT_WAIT;
            reason[WAIT_ON_FILL] = 1'b1;
          end else if (!victim_ok) begin
            action = ACT_WAIT;
            reason[WAIT_ON_DRAIN] = 1'b1;
          end else begin
            action = ACT_FILL_WRITE;
            reason[WAIT_ON_FILL] = 1'b1;
          end
        end
        SLOT_FENCE: begin
          if (t2_decode_err) begin
            action = ACT_SINGLE_ACK;
            status = STATUS_DECODE_ERR;
          end else if (queue_write_block || queue_fence_block) begin
            action = ACT_WAIT;
            reason[WAIT_ON_QUEUE] = 1'b1;
          end else if (closed_epochs == 3'(CLOSED_EPOCHS_MAX)) begin
            action = ACT_WAIT;
            reason[WAIT_ON_DRAIN] = 1'b1;
          end else begin
            action = ACT_FENCE;
          end
        end
        SLOT_BAD: begin
          action = ACT_SINGLE_ACK;
          status = STATUS_DECODE_ERR;
        end
        default: begin
          action = ACT_NONE;
        end
      endcase
    end
  end

  // the header's outcome, applied to its beat 1 slot
  always_ff @(posedge clk) begin
    if (host_slot && (t2_kind == SLOT_WRITE)) begin
      wd_addr   <= {t2_set, hit_way, t2_addr[LA_LINE_LSB +: LINE_IN_PAGE_W]};
      wd_tag    <= t2_htag;
      wd_status <= status;
    end
    if (!rst_n) begin
      wd_action <= WD_NONE;
    end else if (host_slot && (t2_kind == SLOT_WRITE)) begin
      case (action)
        ACT_DRAM_WRITE:  wd_action <= WD_DRAM;
        ACT_WRITE_ERROR: wd_action <= WD_ERROR;
        default:         wd_action <= t2_replay ? WD_NONE : WD_QUEUE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // T3: outputs of host slots
  // --------------------------------------------------------------------------
  logic wdata_slot;
  logic header_waits;

  assign wdata_slot   = host_slot && (t2_kind == SLOT_WDATA);
  assign header_waits = (action == ACT_WAIT) || (action == ACT_FILL_WRITE);

  assign out_valid  = host_slot;
  assign out_wait   = wdata_slot ? (wd_action == WD_QUEUE) : header_waits;
  assign out_ready  = |(reason & (t2_wake | wake));
  assign out_reason = reason;
  assign out_kind   = t2_kind;
  assign out_replay = t2_replay;
  assign out_qidx   = t2_qidx;
  assign out_tag    = t2_htag;
  assign out_addr   = t2_addr;
  assign out_data   = t2_data;

  always_comb begin
    hq_push  = 1'b0;
    hq_write = 1'b0;
    hq_last  = 1'b0;
    hq_addr  = {t2_set, hit_way, t2_addr[LA_LINE_LSB +: LINE_IN_PAGE_W]};
    hq_data  = t2_data;
    hq_tag   = t2_htag;
    if (action == ACT_DRAM_READ) begin
      hq_push = 1'b1;
      hq_last = 1'b1;
    end else if (action == ACT_DRAM_WRITE) begin
      hq_push  = 1'b1;
      hq_write = 1'b1;
    end else if (wdata_slot && (wd_action == WD_DRAM)) begin
      hq_push  = 1'b1;
      hq_write = 1'b1;
      hq_last  = 1'b1;
      hq_addr  = wd_addr;
    end
  end

  always_comb begin
    aq_push      = 1'b0;
    aq_tag       = t2_htag;
    aq_kind      = KIND_WRITE_ACK;
    aq_status    = status;
    aq_two_beats = 1'b0;
    if (action == ACT_READ_ERROR) begin
      aq_push      = 1'b1;
      aq_kind      = KIND_READ_DATA;
      aq_two_beats = 1'b1;
    end else if (action == ACT_SINGLE_ACK) begin
      aq_push = 1'b1;
      aq_kind = (t2_kind == SLOT_FENCE) ? KIND_FENCE_ACK : KIND_WRITE_ACK;
    end else if (wdata_slot && ((wd_action == WD_DRAM) || (wd_action == WD_ERROR))) begin
      aq_push   = 1'b1;
      aq_tag    = wd_tag;
      aq_status = (wd_action == WD_DRAM) ? STATUS_OK : wd_status;
    end
  end

  assign fwd_req = (action == ACT_FORWARD);
  assign fwd_idx = wb_line_idx;
  assign fwd_tag = t2_htag;

  assign fill_start              = (action == ACT_FILL_READ) || (action == ACT_FILL_WRITE);
  assign fill_start_addr         = t2_addr;
  assign fill_start_way          = victim_way;
  assign fill_start_victim_valid = entry[victim_way].valid;
  assign fill_start_victim_tag   = entry[victim_way].tag;
  assign fill_start_victim_dirty = entry[victim_way].valid ? entry[victim_way].dirty : 4'd0;
  assign fill_start_read         = (action == ACT_FILL_READ);
  assign fill_start_host_tag     = t2_htag;

  // same condition as ACT_FENCE, kept apart from the long decision
  assign fence_close = host_slot && (t2_kind == SLOT_FENCE) && !t2_decode_err && !queue_write_block && !queue_fence_block && (closed_epochs != 3'(CLOSED_EPOCHS_MAX));
  assign fence_tag   = t2_htag;

  assign log_append = (action == ACT_DRAM_WRITE) && turns_dirty;
  assign log_set    = t2_set;
  assign log_way    = hit_way;
  assign log_epoch  = cur_epoch;


  // --------------------------------------------------------------------------
  // T3: engine slots
  // --------------------------------------------------------------------------
  logic engine_fill_done;
  logic engine_lookup;
  logic engine_clean;
  logic engine_clear;

  assign engine_fill_done = t2_valid && (t2_kind == SLOT_FILL_DONE);
  assign engine_lookup    = t2_valid && (t2_kind == SLOT_DRAIN_LOOKUP);
  assign engine_clean     = t2_valid && (t2_kind == SLOT_DRAIN_CLEAN);
  assign engine_clear     = t2_valid && (t2_kind == SLOT_POISON_CLEAR);

  assign fill_done_ack = engine_fill_done;

  assign lookup_done       = engine_lookup;
  assign lookup_poison     = poisoned[t2_way];
  // A frame already in the draining-page table is skipped. Its dirty bits
  // stay set until the last acknowledgement, so a second log entry of the
  // same frame and epoch would otherwise write its lines twice.
  assign lookup_match      = !poisoned[t2_way] && !frame_evicting && !in_table[t2_way] && way_entry.valid && (way_entry.dirty != '0) && (way_entry.epoch == t2_epoch);
  assign lookup_done_set   = t2_set;
  assign lookup_done_way   = t2_way;
  assign lookup_done_tag   = way_entry.tag;
  assign lookup_done_dirty = way_entry.dirty;
  assign lookup_done_epoch = t2_epoch;

  assign clean_done     = engine_clean;
  assign clean_done_idx = t2_tidx;

  // --------------------------------------------------------------------------
  // T3: tag write, scrub and poison log
  // --------------------------------------------------------------------------
  logic              scrub;
  logic [WAY_W-1:0]  scrub_way;
  logic              update;
  logic [WAY_W-1:0]  update_way;
  tag_entry_t        update_data;
  logic              update_inject;
  logic              uncorrectable;
  logic [WAY_W-1:0]  uncorrectable_way;
  logic              last_log_valid;
  logic              log_now;
  logic [SET_W-1:0]  last_log_set;
  logic [WAY_W-1:0]  last_log_way;

  always_comb begin
    scrub_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (err_single[way]) begin
        scrub_way = WAY_W'(way);
      end
    end
    uncorrectable_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (err_double[way] && !t2_poison[way]) begin
        uncorrectable_way = WAY_W'(way);
      end
    end
  end

  assign scrub         = t2_valid && (|err_single);
  assign uncorrectable = t2_valid && (|(err_double & ~t2_poison));

  always_comb begin
    update        = 1'b0;
    update_way    = t2_way;
    update_data   = '0;
    update_inject = 1'b0;
    if ((action == ACT_DRAM_WRITE) && needs_tag_write) begin
      update                   = 1'b1;
      update_way               = hit_way;
      update_data              = hit_entry;
      update_data.dirty[chunk] = 1'b1;
      update_inject            = 1'b1;
      if (turns_dirty) begin
        update_data.epoch = cur_epoch;
      end
    end else if (engine_fill_done) begin
      update            = 1'b1;
      update_data.valid = 1'b1;
      update_data.tag   = t2_ptag;
      update_inject     = 1'b1;
    end else if (engine_clean) begin
      update            = way_entry.valid && (way_entry.tag == t2_ptag) && (way_entry.epoch == t2_epoch) && !poisoned[t2_way];
      update_data       = way_entry;
      update_data.dirty = '0;
    end else if (engine_clear) begin
      update = err_double[t2_way];
    end
  end

  always_comb begin
    w_load        = update;
    w_load_set    = t2_set;
    w_load_way    = update_way;
    w_load_data   = update_data;
    w_load_inject = update_inject && inject_armed;
    if (!update && scrub) begin
      w_load      = 1'b1;
      w_load_way  = scrub_way;
      w_load_data = entry[scrub_way];
    end
  end

  assign inject_taken = w_load && w_load_inject;
  assign log_now      = uncorrectable && !(last_log_valid && (last_log_set == t2_set) && (last_log_way == uncorrectable_way));

  // Counter events and the poison log leave through registers.
  always_ff @(posedge clk) begin
    if (log_now) begin
      last_log_set   <= t2_set;
      last_log_way   <= uncorrectable_way;
      poison_log_set <= t2_set;
      poison_log_way <= uncorrectable_way;
    end
    if (!rst_n) begin
      last_log_valid <= 1'b0;
      poison_log     <= 1'b0;
      ev_uncorrected <= 1'b0;
      ev_corrected   <= 1'b0;
      ev_hit         <= 1'b0;
      ev_miss        <= 1'b0;
    end else begin
      if (log_now) begin
        last_log_valid <= 1'b1;
      end
      poison_log     <= log_now;
      ev_uncorrected <= log_now;
      ev_corrected   <= scrub && (!update || (update_way == scrub_way));
      ev_hit         <= (action == ACT_DRAM_READ) || (action == ACT_DRAM_WRITE);
      ev_miss        <= fill_start;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_scrub  <= !update;
      w_set    <= w_load_set;
      w_way    <= w_load_way;
      w_data   <= w_load_data;
      w_inject <= w_load_inject;
      w_double <= inject_double;
      w_bit_a  <= inject_bit_a;
      w_bit_b  <= inject_bit_b;
    end
    if (w_valid) begin
      wp_scrub <= w_scrub;
      wp_way  <= w_way;
      wp_data <= w_data;
    end
    if (!rst_n) begin
      w_valid  <= 1'b0;
      wp_valid <= 1'b0;
    end else begin
      w_valid  <= w_load;
      wp_valid <= w_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Wake for waiting requests
  // --------------------------------------------------------------------------
  logic queue_removal;

  assign queue_removal = host_slot && t2_replay && (t2_kind != SLOT_WDATA) && !header_waits;

  always_comb begin
    wake                = '0;
    wake[WAIT_ON_QUEUE] = queue_removal;
    wake[WAIT_ON_FILL]  = fill_done_ack;
    wake[WAIT_ON_DRAIN] = clean_done || table_event || epoch_event;
    wake[WAIT_ON_WB]    = wb_event;
    if (poison_change) begin
      wake = '1;
    end
  end

endmodule
