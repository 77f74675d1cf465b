// ============================================================================
// wb_buffer.sv : writeback lines, line match and draining-page table
// ============================================================================

module wb_buffer
  import pcc_pkg::*;
#(
  parameter int WB_ENTRIES = 64
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [1:0]                             cfg_slice_id,
  input  logic                                   media_up,

  // line and page match
  input  logic [PAGE_W-1:0]                      lookup_page,
  input  logic [LINE_IN_PAGE_W-1:0]              lookup_line,
  output logic                                   wb_page_hit,
  output logic                                   wb_line_hit,
  output logic [WB_IDX_W-1:0]                    wb_line_idx,

  // forward to a read
  input  logic                                   fwd_req,
  input  logic [WB_IDX_W-1:0]                    fwd_idx,
  input  logic [TAG_W-1:0]                       fwd_tag,
  output logic                                   fwd_busy,
  output logic                                   fwd_valid,
  output logic [TAG_W-1:0]                       fwd_rsp_tag,
  output logic [BEAT_W-1:0]                      fwd_data0,
  output logic [BEAT_W-1:0]                      fwd_data1,
  input  logic                                   fwd_done,

  // events for waiting requests
  output logic                                   wb_event,
  output logic                                   table_event,

  // eviction lines from the fill engine
  input  logic                                   evict_req,
  input  logic [PAGE_W-1:0]                      evict_page,
  input  logic [LINE_IN_PAGE_W-1:0]              evict_line,
  input  logic [DRAM_ADDR_W-1:0]                 evict_dram_addr,
  output logic                                   evict_accept,
  output logic                                   evict_read_pending,
  output logic                                   evict_held,

  // draining-page table
  input  logic                                   lookup_done,
  input  logic                                   lookup_match,
  input  logic [SET_W-1:0]                       lookup_done_set,
  input  logic [WAY_W-1:0]                       lookup_done_way,
  input  logic [PAGE_TAG_W-1:0]                  lookup_done_tag,
  input  logic [3:0]                             lookup_done_dirty,
  input  logic [EPOCH_W-1:0]                     lookup_done_epoch,
  input  logic [MARK_W-1:0]                      hq_pushed,
  input  logic [MARK_W-1:0]                      hq_issued,
  output logic [TABLE_ENTRIES-1:0]               tbl_valid,
  output logic [TABLE_ENTRIES-1:0][SET_W-1:0]    tbl_set,
  output logic [TABLE_ENTRIES-1:0][WAY_W-1:0]    tbl_way,
  output logic                                   table_free,
  output logic                                   table_empty,
  output logic                                   dp_valid,
  output logic [SET_W-1:0]                       dp_set,
  output logic [PAGE_TAG_W-1:0]                  dp_tag,
  output logic                                   clean_req,
  output logic [TABLE_IDX_W-1:0]                 clean_idx,
  output logic [SET_W-1:0]                       clean_set,
  output logic [WAY_W-1:0]                       clean_way,
  output logic [PAGE_TAG_W-1:0]                  clean_tag,
  output logic [EPOCH_W-1:0]                     clean_epoch,
  input  logic                                   clean_grant,
  input  logic                                   clean_done,
  input  logic [TABLE_IDX_W-1:0]                 clean_done_idx,

  // DRAM reads into the buffer
  output logic                                   er_valid,
  output logic [DRAM_ADDR_W-1:0]                 er_addr,
  output logic [WB_IDX_W-1:0]                    er_idx,
  input  logic                                   er_take,
  input  logic                                   dw_valid,
  input  logic                                   dw_beat,
  input  logic [WB_IDX_W-1:0]                    dw_idx,
  input  logic [BEAT_W-1:0]                      dw_data,

  // media requests, fill reads merged with writes
  input  logic                                   fill_mreq_valid,
  input  logic [LINE_ADDR_W-1:0]                 fill_mreq_addr,
  input  logic [MEDIA_TAG_W-1:0]                 fill_mreq_tag,
  output logic                                   fill_mreq_ready,
  output logic                                   mreq_valid,
  input  logic                                   mreq_ready,
  output logic                                   mreq_write,
  output logic [LINE_ADDR_W-1:0]                 mreq_addr,
  output logic [MEDIA_TAG_W-1:0]                 mreq_tag,
  output logic [BEAT_W-1:0]                      mreq_data,
  input  logic                                   mrsp_valid,
  input  logic                                   mrsp_ack,
  input  logic [MEDIA_TAG_W-1:0]                 mrsp_tag,

  output logic                                   ev_drain_line,
  output logic                                   ev_evict_line
);

  localparam int IW = WB_IDX_W;

  function automatic logic [IW-1:0] first_one(input logic [WB_ENTRIES-1:0] vector);
    logic [IW-1:0] index;
    index = '0;
    for (int i = WB_ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = IW'(i);
      end
    end
    return index;
  endfunction

  // first set bit among those marked, else the first set bit
  function automatic logic [IW-1:0] first_from(input logic [WB_ENTRIES-1:0] vector, input logic [WB_ENTRIES-1:0] marked);
    logic [WB_ENTRIES-1:0] upper;
    upper = vector & marked;
    return (|upper) ? first_one(upper) : first_one(vector);
  endfunction

  // entries above an index
  function automatic logic [WB_ENTRIES-1:0] above(input logic [IW-1:0] index);
    logic [WB_ENTRIES-1:0] mask;
    for (int i = 0; i < WB_ENTRIES; i++) begin
      mask[i] = (IW'(i) > index);
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Media acknowledgements
  // --------------------------------------------------------------------------
  // Taken a cycle late, which keeps the tag decode off the entry state.
  logic                    ack_valid;
  logic [MEDIA_TAG_W-1:0]  ack_tag;

  always_ff @(posedge clk) begin
    ack_tag <= mrsp_tag;
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= mrsp_valid && mrsp_ack;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An entry names its page by reference: 0 to 7 a draining-page table
  // entry, 8 to 11 a victim page.
  logic [WB_ENTRIES-1:0]                     valid;
  logic [WB_ENTRIES-1:0]                     is_evict;
  logic [WB_ENTRIES-1:0][3:0]                page_ref;
  logic [WB_ENTRIES-1:0][LINE_IN_PAGE_W-1:0] line;
  logic [WB_ENTRIES-1:0]                     has_lo;
  logic [WB_ENTRIES-1:0]                     has_hi;
  logic [WB_ENTRIES-1:0]                     queued;
  logic [WB_ENTRIES-1:0]                     sent;
  logic [WB_ENTRIES-1:0]                     cancel;
  logic [WB_ENTRIES-1:0]                     ack_seen;
  logic [WB_ENTRIES-1:0]                     free_now;
  logic [WB_ENTRIES-1:0]                     ack_now;
  logic [WB_ENTRIES-1:0]                     pinned;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      is_evict[i] = page_ref[i][3];
    end
  end

  // --------------------------------------------------------------------------
  // Draining-page table
  // --------------------------------------------------------------------------
  logic [TABLE_ENTRIES-1:0][PAGE_TAG_W-1:0]  tbl_tag;
  logic [TABLE_ENTRIES-1:0][EPOCH_W-1:0]     tbl_epoch;
  logic [TABLE_ENTRIES-1:0][3:0]             tbl_dirty;
  logic [TABLE_ENTRIES-1:0][6:0]             tbl_count;
  logic [TABLE_ENTRIES-1:0][MARK_W-1:0]      tbl_mark;
  logic [TABLE_ENTRIES-1:0]                  tbl_pending;
  logic [TABLE_ENTRIES-1:0]                  tbl_cleaning;
  logic [TABLE_ENTRIES-1:0]                  tbl_clean_ready;
  logic [TABLE_IDX_W-1:0]                    tbl_free_idx;
  logic [TABLE_IDX_W-1:0]                    tbl_pending_idx;
  logic [TABLE_IDX_W-1:0]                    clean_next;
  logic                                      tbl_alloc;
  logic [TABLE_ENTRIES-1:0]                  tbl_ack;
  logic [TABLE_ENTRIES-1:0]                  tbl_line_issue;

  // line walk of one table entry
  logic                        walk_active;
  logic [TABLE_IDX_W-1:0]      walk_idx;
  logic [LINE_IN_PAGE_W-1:0]   walk_line;
  logic                        walk_start;
  logic                        walk_line_dirty;
  logic                        walk_barrier_ok;
  logic                        walk_step;
  logic                        walk_done;

  always_comb begin
    tbl_free_idx    = '0;
    tbl_pending_idx = '0;
    clean_next      = '0;
    for (int i = TABLE_ENTRIES - 1; i >= 0; i--) begin
      tbl_clean_ready[i] = tbl_valid[i] && !tbl_pending[i] && !tbl_cleaning[i] && (tbl_count[i] == '0) && !(walk_active && (walk_idx == TABLE_IDX_W'(i))) && !(clean_grant && (clean_idx == TABLE_IDX_W'(i)));
      if (!tbl_valid[i]) begin
        tbl_free_idx = TABLE_IDX_W'(i);
      end
      if (tbl_valid[i] && tbl_pending[i]) begin
        tbl_pending_idx = TABLE_IDX_W'(i);
      end
      if (tbl_clean_ready[i]) begin
        clean_next = TABLE_IDX_W'(i);
      end
    end
  end

  assign table_free  = !(&tbl_valid);
  assign table_empty = !(|tbl_valid);
  assign tbl_alloc   = lookup_done && lookup_match;
  // The clean request leaves through a register, less the one granted now.
  always_ff @(posedge clk) begin
    clean_idx <= clean_next;
    if (!rst_n) begin
      clean_req <= 1'b0;
    end else begin
      clean_req <= |tbl_clean_ready;
    end
  end

  assign clean_set   = tbl_set[clean_idx];
  assign clean_way   = tbl_way[clean_idx];
  assign clean_tag   = tbl_tag[clean_idx];
  assign clean_epoch = tbl_epoch[clean_idx];

  assign walk_start      = !walk_active && media_up && (|(tbl_valid & tbl_pending));
  assign walk_line_dirty = tbl_dirty[walk_idx][walk_line[5:4]];
  // The hits queued before a page's lookup reach DRAM ahead of its drain
  // reads. Each entry checks every cycle and latches the result, so the
  // counters may wrap while a page waits in the table.
  logic [TABLE_ENTRIES-1:0]  tbl_ordered;
  logic [TABLE_ENTRIES-1:0]  tbl_passed;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      logic [MARK_W-1:0] distance;
      distance      = hq_issued - tbl_mark[i];
      tbl_passed[i] = !distance[MARK_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ordered <= '0;
    end else begin
      tbl_ordered <= tbl_ordered | tbl_passed;
      if (tbl_alloc) begin
        tbl_ordered[tbl_free_idx] <= 1'b0;
      end
    end
  end

  assign walk_barrier_ok = tbl_ordered[walk_idx];
  assign walk_done       = walk_active && walk_step && ((walk_line == '1) || (!walk_line_dirty && (walk_line[5:4] == 2'd3)));

  assign dp_valid = walk_active;
  assign dp_set   = tbl_set[walk_idx];
  assign dp_tag   = tbl_tag[walk_idx];

  always_ff @(posedge clk) begin
    if (tbl_alloc) begin
      tbl_set[tbl_free_idx]   <= lookup_done_set;
      tbl_way[tbl_free_idx]   <= lookup_done_way;
      tbl_tag[tbl_free_idx]   <= lookup_done_tag;
      tbl_epoch[tbl_free_idx] <= lookup_done_epoch;
      tbl_dirty[tbl_free_idx] <= lookup_done_dirty;
      tbl_mark[tbl_free_idx]  <= hq_pushed;
    end
    if (!rst_n) begin
      tbl_valid    <= '0;
      tbl_pending  <= '0;
      tbl_cleaning <= '0;
      tbl_count    <= '0;
      walk_active  <= 1'b0;
      walk_idx     <= '0;
      walk_line    <= '0;
    end else begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (!media_up) begin
          tbl_count[i] <= '0;
        end else if (tbl_line_issue[i] && !tbl_ack[i]) begin
          tbl_count[i] <= tbl_count[i] + 7'd1;
        end else if (tbl_ack[i] && !tbl_line_issue[i]) begin
          tbl_count[i] <= tbl_count[i] - 7'd1;
        end
      end
      if (tbl_alloc) begin
        tbl_valid[tbl_free_idx]    <= 1'b1;
        tbl_pending[tbl_free_idx]  <= 1'b1;
        tbl_cleaning[tbl_free_idx] <= 1'b0;
      end
      if (clean_grant) begin
        tbl_cleaning[clean_idx] <= 1'b1;
      end
      if (clean_done) begin
        tbl_valid[clean_done_idx]    <= 1'b0;
        tbl_cleaning[clean_done_idx] <= 1'b0;
      end

      // A media reset loses the drain's writes, so every page still in the
      // table is walked again from DRAM.
      if (!media_up) begin
        tbl_pending <= (tbl_valid & ~tbl_cleaning) | (TABLE_ENTRIES'(tbl_alloc) << tbl_free_idx);
        walk_active <= 1'b0;
      end else if (walk_start) begin
        walk_active <= 1'b1;
        walk_idx    <= tbl_pending_idx;
        walk_line   <= '0;
      end else if (walk_done) begin
        walk_active           <= 1'b0;
        tbl_pending[walk_idx] <= 1'b0;
      end else if (walk_active && walk_step) begin
        if (walk_line_dirty) begin
          walk_line <= walk_line + 1'b1;
        end else begin
          walk_line <= {walk_line[5:4] + 2'd1, 4'd0};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Victim pages
  // --------------------------------------------------------------------------
  logic [3:0]               vic_valid;
  logic [3:0][PAGE_W-1:0]   vic_page;
  logic [3:0]               vic_in_use;
  logic [3:0]               vic_hit;
  logic [3:0]               vic_same;
  logic [3:0]               vic_release;
  logic [1:0]               vic_hit_idx;
  logic [1:0]               vic_free_idx;
  logic [1:0]               vic_slot;
  logic                     vic_ok;
  logic                     vic_new;

  always_comb begin
    vic_hit_idx  = '0;
    vic_free_idx = '0;
    for (int k = 3; k >= 0; k--) begin
      vic_hit[k]    = vic_valid[k] && vic_same[k];
      vic_in_use[k] = 1'b0;
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (valid[i] && (page_ref[i] == 4'(8 + k))) begin
          vic_in_use[k] = 1'b1;
        end
      end
      if (vic_hit[k]) begin
        vic_hit_idx = 2'(k);
      end
      if (!vic_valid[k]) begin
        vic_free_idx = 2'(k);
      end
    end
  end

  // The victim page is compared a cycle ahead. A slot takes a new page only
  // at an allocation, and allocations are two cycles apart.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      vic_same[k] <= (vic_page[k] == evict_page);
    end
  end

  assign vic_new  = !(|vic_hit);
  assign vic_slot = vic_new ? vic_free_idx : vic_hit_idx;
  assign vic_ok   = !vic_new || !(&vic_valid);

  // --------------------------------------------------------------------------
  // Line and page match
  // --------------------------------------------------------------------------
  // Entries written at one edge are compared in the next cycle. A line
  // freed while the lookup is in flight is masked out of its match vector,
  // so a reused entry is never forwarded. Lines are qualified for a forward
  // a cycle early: data only arrives, never leaves, while an entry is held.
  logic [15:0]                page_match;
  logic [WB_ENTRIES-1:0]      line_eq;
  logic [WB_ENTRIES-1:0]      match1;
  logic [WB_ENTRIES-1:0]      match2;
  logic                       page1;
  logic                       page2;
  logic [WB_ENTRIES-1:0]      forwardable;

  always_comb begin
    page_match = '0;
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      page_match[j] = tbl_valid[j] && ({tbl_tag[j], tbl_set[j]} == lookup_page);
    end
    for (int k = 0; k < 4; k++) begin
      page_match[8 + k] = vic_valid[k] && (vic_page[k] == lookup_page);
    end
    for (int i = 0; i < WB_ENTRIES; i++) begin
      line_eq[i] = valid[i] && page_match[page_ref[i]] && (line[i] == lookup_line);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match1 <= '0;
      match2 <= '0;
      page1  <= 1'b0;
      page2  <= 1'b0;
    end else begin
      match1 <= line_eq & ~free_now;
      match2 <= match1 & ~free_now & valid & is_evict & has_lo & has_hi;
      page1  <= |page_match[11:8];
      page2  <= page1;
    end
  end

  assign forwardable = match2;
  assign wb_line_hit = |forwardable;
  assign wb_line_idx = first_one(forwardable);
  assign wb_page_hit = page2;

  // --------------------------------------------------------------------------
  // Allocation and DRAM reads
  // --------------------------------------------------------------------------
  // Allocation and sending both go round the entries, so lines leave
  // close to the order in which they were read and a page's last
  // acknowledgement is not held up behind lines of later pages.
  logic            any_free;
  logic [IW-1:0]   free_idx;
  logic [WB_ENTRIES-1:0]  alloc_from;
  logic [WB_ENTRIES-1:0]  send_from;
  logic            alloc_evict;
  logic            alloc_drain;
  logic            alloc;

  // Picked a cycle ahead. Allocations are at least two cycles apart, because
  // each one fills the DRAM read register for a cycle.
  always_ff @(posedge clk) begin
    free_idx <= first_from(~valid, alloc_from);
    if (!rst_n) begin
      any_free <= 1'b0;
    end else begin
      any_free <= |(~valid);
    end
  end

  assign alloc_evict  = evict_req && vic_ok && !er_valid && any_free;
  assign alloc_drain  = !alloc_evict && walk_active && media_up && walk_line_dirty && walk_barrier_ok && !er_valid && any_free;
  assign alloc        = alloc_evict || alloc_drain;
  assign evict_accept = alloc_evict;
  assign walk_step    = alloc_drain || !walk_line_dirty;
  assign evict_held   = |vic_valid;

  always_comb begin
    tbl_line_issue = '0;
    if (alloc_drain) begin
      tbl_line_issue[walk_idx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      er_idx <= free_idx;
      if (alloc_evict) begin
        er_addr <= evict_dram_addr;
      end else begin
        er_addr <= {tbl_set[walk_idx], tbl_way[walk_idx], walk_line};
      end
    end
    if (!rst_n) begin
      alloc_from <= '1;
    end else if (alloc) begin
      alloc_from <= above(free_idx);
    end
    if (!rst_n) begin
      er_valid           <= 1'b0;
      evict_read_pending <= 1'b0;
    end else if (alloc) begin
      er_valid           <= 1'b1;
      evict_read_pending <= alloc_evict;
    end else if (er_take) begin
      er_valid           <= 1'b0;
      evict_read_pending <= 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      vic_release[k] = vic_valid[k] && !vic_in_use[k] && !(alloc_evict && (vic_slot == 2'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_evict && vic_new) begin
      vic_page[vic_free_idx] <= evict_page;
    end
    if (!rst_n) begin
      vic_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (vic_release[k]) begin
          vic_valid[k] <= 1'b0;
        end
      end
      if (alloc_evict && vic_new) begin
        vic_valid[vic_free_idx] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain write tags
  // --------------------------------------------------------------------------
  // Every outstanding media write needs its own tag. A drain line frees its
  // entry at the media's acceptance, so it takes a tag from this pool, which
  // remembers the table entry for the acknowledgement.
  localparam int DW = $clog2(DRAIN_TAGS);

  logic [DRAIN_TAGS-1:0]                    dtag_busy;
  logic [DRAIN_TAGS-1:0][TABLE_IDX_W-1:0]   dtag_owner;
  logic                                     dtag_any_free;
  logic [DW-1:0]                            dtag_free_idx;
  logic [DW-1:0]                            dtag_next;
  logic                                     dtag_take;
  logic                                     dtag_ack;
  logic [DW-1:0]                            dtag_ack_idx;

  // Picked a cycle ahead. Takes are at least two cycles apart, because a
  // line's beat 0 read blocks the next launch for a cycle.
  always_comb begin
    dtag_next = '0;
    for (int i = DRAIN_TAGS - 1; i >= 0; i--) begin
      if (!dtag_busy[i]) begin
        dtag_next = DW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    dtag_free_idx <= dtag_next;
    if (!rst_n) begin
      dtag_any_free <= 1'b0;
    end else begin
      dtag_any_free <= !(&dtag_busy);
    end
  end

  assign dtag_ack      = ack_valid && !ack_tag[7];
  assign dtag_ack_idx  = ack_tag[DW-1:0];

  // The table entry of an acknowledged drain tag is looked up in a second
  // stage.
  logic                     owner_ack;
  logic [TABLE_IDX_W-1:0]   owner_idx;

  always_ff @(posedge clk) begin
    owner_idx <= dtag_owner[dtag_ack_idx];
    if (!rst_n) begin
      owner_ack <= 1'b0;
    end else begin
      owner_ack <= dtag_ack;
    end
  end

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      tbl_ack[i] = owner_ack && (owner_idx == TABLE_IDX_W'(i));
    end
  end

  // --------------------------------------------------------------------------
  // Line SRAMs, beat 0 and beat 1
  // --------------------------------------------------------------------------
  logic               lo_write;
  logic               hi_write;
  logic               lo_launch;
  logic               hi_launch;
  logic [IW-1:0]      lo_read_idx;
  logic [IW-1:0]      hi_read_idx;
  logic [BEAT_W-1:0]  lo_read_data;
  logic [BEAT_W-1:0]  hi_read_data;

  assign lo_write = dw_valid && !dw_beat;
  assign hi_write = dw_valid && dw_beat;

  line_sram u_wb_lo (
    .clk        (clk),
    .enable     (lo_write || lo_launch),
    .write      (lo_write),
    .addr       (lo_write ? dw_idx[5:0] : lo_read_idx[5:0]),
    .write_data (dw_data),
    .read_data  (lo_read_data)
  );

  line_sram u_wb_hi (
    .clk        (clk),
    .enable     (hi_write || hi_launch),
    .write      (hi_write),
    .addr       (hi_write ? dw_idx[5:0] : hi_read_idx[5:0]),
    .write_data (dw_data),
    .read_data  (hi_read_data)
  );

  // --------------------------------------------------------------------------
  // Output halves, shared by media writes and forwards
  // --------------------------------------------------------------------------
  // Beat 0 of the next line is read while beat 1 of the line ahead is sent,
  // so lines leave at the media port's full rate. Up to two lines are in
  // flight, the head line first.
  logic [1:0]                    lf_valid;
  logic [1:0][IW-1:0]            lf_idx;
  logic [1:0][LINE_ADDR_W-1:0]   lf_addr;
  logic [1:0][MEDIA_TAG_W-1:0]   lf_tag;
  logic [1:0]                    lf_evict;
  logic                          head_beat;
  logic                          cut;
  logic                          lo_full;
  logic                          lo_reading;
  logic                          hi_full;
  logic                          hi_reading;
  logic [BEAT_W-1:0]             out_lo;
  logic [BEAT_W-1:0]             out_hi;
  logic                          fwd_pend;
  logic                          fwd_mode;
  logic [IW-1:0]                 fwd_pend_idx;
  logic [TAG_W-1:0]              fwd_pend_tag;
  logic [WB_ENTRIES-1:0]         sendable;
  logic                          send_any;
  logic [IW-1:0]                 send_idx;
  logic [$clog2(WB_ENTRIES)-1:0] send_entry;
  logic                          launch_line;
  logic                          launch_fwd;
  logic                          push_slot;
  logic [3:0]                    send_ref;
  logic [PAGE_W-1:0]             send_page;
  logic                          write_ready;
  logic                          write_locked;
  logic                          write_turn;
  logic                          fill_last;
  logic                          beat_take;
  logic                          line_done;

  assign sendable    = valid & has_lo & has_hi & ~queued & ~sent & ~cancel & (is_evict | {WB_ENTRIES{dtag_any_free}});

  // Picked a cycle ahead and checked again at the launch.
  always_ff @(posedge clk) begin
    send_idx <= first_from(sendable, send_from);
    if (!rst_n) begin
      send_any <= 1'b0;
    end else begin
      send_any <= |sendable;
    end
  end

  // entry select at the array's own width, so no read passes its end
  assign send_entry  = send_idx[$clog2(WB_ENTRIES)-1:0];
  assign send_ref    = page_ref[send_entry];
  assign send_page   = send_ref[3] ? vic_page[send_ref[1:0]] : {tbl_tag[send_ref[2:0]], tbl_set[send_ref[2:0]]};
  assign push_slot   = lf_valid[0] && !line_done;
  assign launch_fwd  = fwd_pend && !fwd_mode && (lf_valid == '0) && !lo_full && !lo_reading && !hi_full && !hi_reading && !lo_write && !hi_write;
  assign launch_line = !fwd_pend && !fwd_mode && send_any && sendable[send_entry] && media_up && !lo_full && !lo_reading && !lo_write && !(lf_valid[0] && !head_beat) && !lf_valid[1];
  assign lo_launch   = launch_line || launch_fwd;
  assign lo_read_idx = launch_fwd ? fwd_pend_idx : send_idx;
  assign hi_launch   = launch_fwd || (lf_valid[0] && media_up && !cut && !fwd_mode && !hi_full && !hi_reading && !hi_write);
  assign hi_read_idx = launch_fwd ? fwd_pend_idx : lf_idx[0];
  assign dtag_take   = launch_line && !is_evict[send_entry];
  assign fwd_busy    = fwd_pend || fwd_mode;
  assign fwd_valid   = fwd_mode && lo_full && hi_full;
  assign fwd_rsp_tag = fwd_pend_tag;
  assign fwd_data0   = out_lo;
  assign fwd_data1   = out_hi;

  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      pinned[i] = (fwd_req && (fwd_idx == IW'(i))) || ((fwd_pend || (fwd_mode && (lo_reading || hi_reading))) && (fwd_pend_idx == IW'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (lo_reading) begin
      out_lo <= lo_read_data;
    end
    if (hi_reading) begin
      out_hi <= hi_read_data;
    end
    if (fwd_req) begin
      fwd_pend_idx <= fwd_idx;
      fwd_pend_tag <= fwd_tag;
    end
    if (dtag_take) begin
      dtag_owner[dtag_free_idx] <= page_ref[send_entry][TABLE_IDX_W-1:0];
    end
    if (!rst_n) begin
      send_from <= '1;
    end else if (launch_line) begin
      send_from <= above(send_idx);
    end
    if (line_done) begin
      lf_idx[0]   <= lf_idx[1];
      lf_addr[0]  <= lf_addr[1];
      lf_tag[0]   <= lf_tag[1];
      lf_evict[0] <= lf_evict[1];
    end
    if (launch_line) begin
      lf_idx[push_slot]   <= send_idx;
      lf_addr[push_slot]  <= {send_page, cfg_slice_id, line[send_entry]};
      lf_tag[push_slot]   <= is_evict[send_entry] ? {MTAG_EVICT, 6'(send_idx)} : {1'b0, dtag_free_idx};
      lf_evict[push_slot] <= is_evict[send_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_valid   <= '0;
      head_beat  <= 1'b0;
      cut        <= 1'b0;
      lo_full    <= 1'b0;
      lo_reading <= 1'b0;
      hi_full    <= 1'b0;
      hi_reading <= 1'b0;
      fwd_pend   <= 1'b0;
      fwd_mode   <= 1'b0;
      dtag_busy  <= '0;
    end else begin
      lo_reading <= lo_launch;
      hi_reading <= hi_launch;
      if (fwd_req) begin
        fwd_pend <= 1'b1;
      end else if (launch_fwd) begin
        fwd_pend <= 1'b0;
      end
      if (launch_fwd) begin
        fwd_mode <= 1'b1;
      end else if (fwd_valid && fwd_done) begin
        fwd_mode <= 1'b0;
      end

      // lines toward media
      if (!media_up && !fwd_mode) begin
        lf_valid   <= {1'b0, lf_valid[0] && head_beat};
        lo_full    <= 1'b0;
        hi_full    <= 1'b0;
        lo_reading <= 1'b0;
        hi_reading <= 1'b0;
        if (lf_valid[0] && head_beat) begin
          cut <= 1'b1;
        end else begin
          head_beat <= 1'b0;
        end
      end else begin
        if (line_done) begin
          cut <= 1'b0;
        end
        if (lo_reading) begin
          lo_full <= 1'b1;
        end else if ((beat_take && !head_beat) || (fwd_valid && fwd_done)) begin
          lo_full <= 1'b0;
        end
        if (hi_reading) begin
          hi_full <= 1'b1;
        end else if (line_done || (fwd_valid && fwd_done)) begin
          hi_full <= 1'b0;
        end
        if (beat_take) begin
          head_beat <= !head_beat;
        end
        if (line_done) begin
          lf_valid <= {1'b0, lf_valid[1]};
        end
        if (launch_line) begin
          lf_valid[push_slot] <= 1'b1;
        end
      end

      // drain tags
      if (!media_up) begin
        dtag_busy <= '0;
      end else begin
        if (dtag_ack) begin
          dtag_busy[dtag_ack_idx] <= 1'b0;
        end
        if (dtag_take) begin
          dtag_busy[dtag_free_idx] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Media request mux
  // --------------------------------------------------------------------------
  // Lines alternate with fill reads when both wait; a started line holds the
  // port until its beat 1.
  // A media reset that cuts a line after its beat 0 leaves the media port
  // waiting for the beat 1, which it then drops. That beat 1 still goes
  // out first, and the line itself is sent again whole.
  assign write_ready  = lf_valid[0] && media_up && (head_beat ? (hi_full || cut) : lo_full);
  assign write_locked = lf_valid[0] && media_up && head_beat;
  assign write_turn   = write_locked || (write_ready && (!fill_mreq_valid || !fill_last));

  always_comb begin
    mreq_valid      = 1'b0;
    mreq_write      = 1'b0;
    mreq_addr       = fill_mreq_addr;
    mreq_tag        = fill_mreq_tag;
    mreq_data       = head_beat ? out_hi : out_lo;
    fill_mreq_ready = 1'b0;
    if (write_turn) begin
      mreq_valid = write_ready;
      mreq_write = 1'b1;
      mreq_addr  = lf_addr[0];
      mreq_tag   = lf_tag[0];
    end else if (fill_mreq_valid) begin
      mreq_valid      = 1'b1;
      fill_mreq_ready = mreq_ready;
    end
  end

  assign beat_take = write_turn && write_ready && mreq_ready;
  assign line_done = beat_take && head_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_last <= 1'b0;
    end else if (fill_mreq_valid && fill_mreq_ready) begin
      fill_last <= 1'b1;
    end else if (line_done) begin
      fill_last <= 1'b0;
    end
  end

  assign ev_drain_line = line_done && !cut && !lf_evict[0];
  assign ev_evict_line = line_done && !cut && lf_evict[0];

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < WB_ENTRIES; i++) begin
      ack_now[i]  = ack_valid && (ack_tag[7:6] == MTAG_EVICT) && (ack_tag[5:0] == 6'(i));
      free_now[i] = 1'b0;
      if (valid[i]) begin
        if (line_done && !cut && (lf_idx[0] == IW'(i)) && !is_evict[i]) begin
          free_now[i] = 1'b1;
        end
        if (is_evict[i] && (ack_now[i] || ack_seen[i]) && !pinned[i]) begin
          free_now[i] = 1'b1;
        end
        if (cancel[i] && has_lo[i] && has_hi[i]) begin
          free_now[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      page_ref[free_idx] <= alloc_evict ? {2'b10, vic_slot} : {1'b0, walk_idx};
      line[free_idx]     <= alloc_evict ? evict_line : walk_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      has_lo   <= '0;
      has_hi   <= '0;
      queued   <= '0;
      sent     <= '0;
      cancel   <= '0;
      ack_seen <= '0;
    end else begin
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (free_now[i]) begin
          valid[i] <= 1'b0;
        end
        if (ack_now[i] && pinned[i]) begin
          ack_seen[i] <= 1'b1;
        end
        if (dw_valid && (dw_idx == IW'(i))) begin
          if (dw_beat) begin
            has_hi[i] <= 1'b1;
          end else begin
            has_lo[i] <= 1'b1;
          end
        end

        // lost writes go again, lost drain lines are dropped and walked again
        if (!media_up) begin
          queued[i] <= 1'b0;
          sent[i]   <= 1'b0;
          if (!is_evict[i]) begin
            cancel[i] <= valid[i];
          end
        end
      end
      if (launch_line) begin
        queued[send_entry] <= 1'b1;
      end
      if (line_done && !cut && lf_evict[0]) begin
        sent[lf_idx[0]] <= 1'b1;
      end
      if (alloc) begin
        valid[free_idx]    <= 1'b1;
        has_lo[free_idx]   <= 1'b0;
        has_hi[free_idx]   <= 1'b0;
        queued[free_idx]   <= 1'b0;
        sent[free_idx]     <= 1'b0;
        cancel[free_idx]   <= 1'b0;
        ack_seen[free_idx] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  // A victim page stops matching a cycle after its last line is freed, when
  // its slot is released, so the release wakes waiting requests too.
  assign wb_event    = (|(free_now & is_evict)) || (fwd_valid && fwd_done) || (|vic_release);
  assign table_event = tbl_alloc || clean_done || walk_done;

endmodule
