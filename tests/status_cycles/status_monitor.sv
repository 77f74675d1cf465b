// ============================================================================
// status_monitor.sv : cycle check of STATUS log full and writeback full
// ============================================================================

`timescale 1ns/1ps

module status_monitor
  import tb_pkg::*;
#(
  parameter int WB_ENTRIES  = 32,
  parameter int LOG_ENTRIES = 256,
  parameter int IDX_W       = 6
) (
  input  logic             clk_core,
  input  logic             pclk,
  input  logic             core_rst_n,
  input  logic             apb_rst_n,

  // epoch log
  input  logic             log_append,
  input  logic             drain_lookup_done,

  // writeback entries
  input  logic             alloc_drain,
  input  logic             alloc_evict,
  input  logic [IDX_W-1:0] alloc_idx,
  input  logic             read_register_valid,
  input  logic             beat_valid,
  input  logic             beat_hi,
  input  logic [IDX_W-1:0] beat_idx,
  input  logic             fwd_req,
  input  logic [IDX_W-1:0] fwd_idx,
  input  logic             line_lo_enable,
  input  logic             line_lo_write,

  // media port, core side
  input  logic             media_up,
  input  logic             mreq_valid,
  input  logic             mreq_ready,
  input  logic             mreq_write,
  input  logic [7:0]       mreq_tag,
  input  logic             mrsp_valid,
  input  logic             mrsp_ack,
  input  logic [7:0]       mrsp_tag,

  // status inputs and the sampled word
  input  logic             st_log_full,
  input  logic             st_wb_full,
  input  logic [1:0]       status_bits,
  input  logic             access_now,
  input  logic             access_ack_seen,

  // APB pins
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_prdata,
  input  logic             apb_pready,
  input  logic             apb_pslverr
);

  localparam logic [11:0] STATUS_ADDR = 12'h008;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int monitor_errors = 0;

  function automatic void complain(string what);
    monitor_errors++;
    fail({"status monitor: ", what});
  endfunction

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------
  longint cycles_checked   = 0;
  int     log_rises        = 0;
  int     log_falls        = 0;
  int     log_reset_falls  = 0;
  int     wb_rises_drain   = 0;
  int     wb_rises_evict   = 0;
  int     wb_falls         = 0;
  int     wb_falls_mixed   = 0;
  int     wb_falls_drain   = 0;
  int     wb_falls_evict   = 0;
  int     wb_falls_cancel  = 0;
  int     wb_reset_falls   = 0;
  int     reads_checked    = 0;
  int     reads_log_set    = 0;
  int     reads_wb_set     = 0;
  int     reads_late_start = 0;
  int     reads_skipped    = 0;
  int     samples_checked  = 0;

  // --------------------------------------------------------------------------
  // Expected state
  // --------------------------------------------------------------------------
  // The expected bits stand for the cycle that has just begun. The moved
  // flags say that they changed at its first edge, and by which events of
  // the cycle before.
  bit armed           = 1'b0;
  bit expect_log_full = 1'b0;
  bit expect_wb_full  = 1'b0;
  bit log_moved       = 1'b0;
  bit wb_moved        = 1'b0;
  bit log_by_append;
  bit log_by_lookup;
  bit wb_by_drain_alloc;
  bit wb_by_evict_alloc;
  bit wb_by_drain_free;
  bit wb_by_evict_free;
  bit wb_by_cancel;

  int log_count = 0;

  // Entries are tracked one by one while their index is known: an eviction
  // entry until it is freed, a drain entry until both beats are held. The
  // media port does not name the entry of a drain line, so drain entries
  // with both beats are only counted.
  bit [WB_ENTRIES-1:0] evict_held;
  bit [WB_ENTRIES-1:0] evict_acked;
  bit [WB_ENTRIES-1:0] drain_waiting;
  bit [WB_ENTRIES-1:0] cancelled;
  bit [WB_ENTRIES-1:0] beat0_held;
  bit [WB_ENTRIES-1:0] beat1_held;
  int drain_ready  = 0;
  int cancel_ready = 0;

  // media write framing at the media port's request queue
  bit line_open    = 1'b0;
  bit line_cut     = 1'b0;

  // acknowledgements reach the buffer a cycle after the media port
  bit             ack_staged = 1'b0;
  bit [IDX_W-1:0] ack_staged_idx;

  // forward reads of the buffer
  typedef enum int {FWD_IDLE, FWD_PENDING, FWD_READING} forward_e;
  forward_e       fwd_state = FWD_IDLE;
  bit [IDX_W-1:0] fwd_entry;

  // --------------------------------------------------------------------------
  // STATUS sample cycle
  // --------------------------------------------------------------------------
  bit      xfer_open      = 1'b0;
  bit      xfer_started   = 1'b0;
  bit      xfer_cut       = 1'b0;
  bit      xfer_status    = 1'b0;
  bit      xfer_late      = 1'b0;
  realtime enable_time;
  int      edges_after    = 0;
  bit      counting_edges = 1'b0;
  bit      in_sample      = 1'b0;
  bit      sample_taken   = 1'b0;
  bit [1:0] sample_expect;

  function automatic int held_count(bit [WB_ENTRIES-1:0] evict, bit [WB_ENTRIES-1:0] waiting,
                                    int ready, int to_free);
    return $countones(evict) + $countones(waiting) + ready + to_free;
  endfunction

  // --------------------------------------------------------------------------
  // clk_core: compare, then step the expected state
  // --------------------------------------------------------------------------
  always @(posedge clk_core) begin
    bit  free_drain;
    bit  free_evict;
    bit  free_cancel;
    bit  in_use;
    bit  next_log_full;
    bit  next_wb_full;
    int  held;

    // Checks of the cycle that ends at this edge
    if (armed) begin
      cycles_checked++;
      if (st_log_full !== expect_log_full || status_bits[0] !== expect_log_full) begin
        complain($sformatf("log full: st_log_full %b, STATUS[14] %b, expected %b (%0d entries unwalked)",
                           st_log_full, status_bits[0], expect_log_full, log_count));
      end else if (log_moved && expect_log_full) begin
        log_rises++;
      end else if (log_moved) begin
        log_falls++;
      end
      if (st_wb_full !== expect_wb_full || status_bits[1] !== expect_wb_full) begin
        complain($sformatf("writeback full: st_wb_full %b, STATUS[15] %b, expected %b (%0d entries held)",
                           st_wb_full, status_bits[1], expect_wb_full,
                           held_count(evict_held, drain_waiting, drain_ready, cancel_ready)));
      end else if (wb_moved && expect_wb_full) begin
        if (read_register_valid !== 1'b1) begin
          complain("writeback full rose while the buffer's DRAM read register is empty");
        end
        wb_rises_drain += int'(wb_by_drain_alloc);
        wb_rises_evict += int'(wb_by_evict_alloc);
      end else if (wb_moved) begin
        wb_falls++;
        if (!(wb_by_drain_free || wb_by_evict_free || wb_by_cancel)) begin
          complain("writeback full fell with no entry freed in the cycle before");
        end
        wb_falls_mixed  += int'(int'(wb_by_drain_free) + int'(wb_by_evict_free) + int'(wb_by_cancel) > 1);
        wb_falls_drain  += int'(wb_by_drain_free);
        wb_falls_evict  += int'(wb_by_evict_free);
        wb_falls_cancel += int'(wb_by_cancel);
      end

      // the sample cycle of an APB access
      if (in_sample) begin
        in_sample = 1'b0;
        if (!xfer_cut) begin
          samples_checked++;
          if (access_now !== 1'b1) begin
            complain("APB access not sampled in the cycle that begins at the 2nd clk_core edge after its enable edge");
          end
          sample_expect = {expect_wb_full, expect_log_full};
          sample_taken  = 1'b1;
        end
      end else if (access_now === 1'b1 && xfer_started && !xfer_cut) begin
        complain("APB access sampled outside the cycle that begins at the 2nd clk_core edge after its enable edge");
      end
    end

    if (counting_edges && $realtime > enable_time) begin
      edges_after++;
      if (edges_after == 2) begin
        counting_edges = 1'b0;
        in_sample      = 1'b1;
      end
    end

    if (core_rst_n !== 1'b1) begin
      // A core reset clears both bits, and no interface event is counted.
      if (armed && expect_log_full) begin
        log_reset_falls++;
      end
      if (armed && expect_wb_full) begin
        wb_reset_falls++;
      end
      if (xfer_open) begin
        xfer_cut = 1'b1;
      end
      log_moved       = 1'b0;
      wb_moved        = 1'b0;
      armed           = 1'b1;
      expect_log_full = 1'b0;
      expect_wb_full  = 1'b0;
      log_count       = 0;
      evict_held      = '0;
      evict_acked     = '0;
      drain_waiting   = '0;
      cancelled       = '0;
      beat0_held      = '0;
      beat1_held      = '0;
      drain_ready     = 0;
      cancel_ready    = 0;
      line_open       = 1'b0;
      line_cut        = 1'b0;
      ack_staged      = 1'b0;
      fwd_state       = FWD_IDLE;
    end else if (armed) begin
      // Epoch log
      log_count = log_count + int'(log_append) - int'(drain_lookup_done);
      if (log_count > LOG_ENTRIES) begin
        complain($sformatf("log entry written with %0d entries unwalked", LOG_ENTRIES));
      end
      if (log_count < 0) begin
        complain("drain lookup completed with no log entry unwalked");
        log_count = 0;
      end
      next_log_full = (log_count == LOG_ENTRIES);

      // Writeback entries freed in this cycle
      free_drain  = 1'b0;
      free_evict  = 1'b0;
      free_cancel = 1'b0;

      // drain line: the media port takes beat 1 of its write
      if (mreq_valid === 1'b1 && mreq_ready === 1'b1 && mreq_write === 1'b1) begin
        if (!line_open) begin
          line_open = 1'b1;
        end else begin
          line_open = 1'b0;
          if (line_cut) begin
            line_cut = 1'b0;
          end else if (!mreq_tag[7]) begin
            if (drain_ready == 0) begin
              complain($sformatf("media port took beat 1 of drain write tag %02h with no drain line held", mreq_tag));
            end else begin
              drain_ready--;
              free_drain = 1'b1;
            end
          end
        end
      end

      // eviction line: acknowledged, and no forward reads it
      for (int i = 0; i < WB_ENTRIES; i++) begin
        bit ack_here;
        ack_here = ack_staged && (ack_staged_idx == IDX_W'(i));
        in_use   = (fwd_req === 1'b1 && fwd_idx == IDX_W'(i)) || (fwd_state != FWD_IDLE && fwd_entry == IDX_W'(i));
        if (ack_here && !evict_held[i]) begin
          complain($sformatf("acknowledgement of eviction entry %0d, which holds no eviction line", i));
        end
        if (evict_held[i] && (ack_here || evict_acked[i])) begin
          if (in_use) begin
            evict_acked[i] = 1'b1;
          end else begin
            evict_held[i]  = 1'b0;
            evict_acked[i] = 1'b0;
            free_evict     = 1'b1;
          end
        end
      end

      // media-reset cancel: both beats held
      if (cancel_ready != 0) begin
        cancel_ready = 0;
        free_cancel  = 1'b1;
      end
      for (int i = 0; i < WB_ENTRIES; i++) begin
        if (drain_waiting[i] && cancelled[i] && beat0_held[i] && beat1_held[i]) begin
          drain_waiting[i] = 1'b0;
          cancelled[i]     = 1'b0;
          free_cancel      = 1'b1;
        end
      end

      // Acknowledgements and forwards for the next cycle
      ack_staged     = mrsp_valid === 1'b1 && mrsp_ack === 1'b1 && mrsp_tag[7:6] == 2'b10;
      ack_staged_idx = mrsp_tag[IDX_W-1:0];

      if (fwd_req === 1'b1) begin
        if (fwd_state != FWD_IDLE) begin
          complain("forward requested while another forward reads the buffer");
        end
        fwd_state = FWD_PENDING;
        fwd_entry = fwd_idx;
      end else if (fwd_state == FWD_PENDING && line_lo_enable === 1'b1 && line_lo_write === 1'b0) begin
        fwd_state = FWD_READING;
      end else if (fwd_state == FWD_READING) begin
        fwd_state = FWD_IDLE;
      end

      // Beats read from DRAM into the buffer
      if (beat_valid === 1'b1) begin
        if (!evict_held[beat_idx] && !drain_waiting[beat_idx]) begin
          complain($sformatf("DRAM beat written to entry %0d, which has no line waiting for data", beat_idx));
        end
        if (beat_hi) begin
          beat1_held[beat_idx] = 1'b1;
        end else begin
          beat0_held[beat_idx] = 1'b1;
        end
        if (drain_waiting[beat_idx] && !cancelled[beat_idx] && beat0_held[beat_idx] && beat1_held[beat_idx]) begin
          drain_waiting[beat_idx] = 1'b0;
          drain_ready++;
        end
      end

      // Media reset: every drain entry is cancelled. A line whose beat 0
      // the media port has taken still sends its beat 1, which frees nothing.
      if (media_up !== 1'b1) begin
        cancel_ready += drain_ready;
        drain_ready   = 0;
        cancelled     = drain_waiting;
        if (line_open) begin
          line_cut = 1'b1;
        end
      end

      // Allocation
      if (alloc_drain === 1'b1 || alloc_evict === 1'b1) begin
        if (alloc_drain === 1'b1 && alloc_evict === 1'b1) begin
          complain("drain and eviction allocated in one cycle");
        end
        if (evict_held[alloc_idx] || drain_waiting[alloc_idx]) begin
          complain($sformatf("entry %0d allocated while it still holds a line", alloc_idx));
        end
        evict_held[alloc_idx]    = alloc_evict;
        evict_acked[alloc_idx]   = 1'b0;
        drain_waiting[alloc_idx] = alloc_drain;
        cancelled[alloc_idx]     = 1'b0;
        beat0_held[alloc_idx]    = 1'b0;
        beat1_held[alloc_idx]    = 1'b0;
      end

      held = held_count(evict_held, drain_waiting, drain_ready, cancel_ready);
      if (held > WB_ENTRIES) begin
        complain($sformatf("%0d writeback entries held, more than %0d", held, WB_ENTRIES));
      end
      next_wb_full = (held == WB_ENTRIES);

      log_moved         = next_log_full != expect_log_full;
      wb_moved          = next_wb_full != expect_wb_full;
      log_by_append     = log_append === 1'b1;
      log_by_lookup     = drain_lookup_done === 1'b1;
      wb_by_drain_alloc = alloc_drain === 1'b1;
      wb_by_evict_alloc = alloc_evict === 1'b1;
      wb_by_drain_free  = free_drain;
      wb_by_evict_free  = free_evict;
      wb_by_cancel      = free_cancel;
      expect_log_full   = next_log_full;
      expect_wb_full    = next_wb_full;
    end
  end

  // --------------------------------------------------------------------------
  // pclk: enable edge and read data of each access
  // --------------------------------------------------------------------------
  always @(posedge pclk) begin
    if (apb_rst_n !== 1'b1) begin
      if (xfer_open) begin
        reads_skipped += int'(xfer_status);
      end
      xfer_open      = 1'b0;
      xfer_started   = 1'b0;
      counting_edges = 1'b0;
      in_sample      = 1'b0;
      sample_taken   = 1'b0;
    end else if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (!xfer_open) begin
        xfer_open    = 1'b1;
        xfer_started = 1'b0;
        xfer_cut     = core_rst_n !== 1'b1;
        xfer_status  = (apb_pwrite === 1'b0) && (apb_paddr == STATUS_ADDR);
        xfer_late    = 1'b0;
        sample_taken = 1'b0;
      end

      // The enable edge waits while the access before is still acknowledged.
      if (!xfer_started) begin
        if (access_ack_seen === 1'b1) begin
          xfer_late = 1'b1;
        end else begin
          reads_late_start += int'(xfer_status && xfer_late);
          xfer_started   = 1'b1;
          enable_time    = $realtime;
          edges_after    = 0;
          counting_edges = 1'b1;
        end
      end

      if (apb_pready === 1'b1) begin
        if (xfer_status) begin
          if (xfer_cut || !sample_taken) begin
            reads_skipped++;
          end else begin
            reads_checked++;
            reads_log_set += int'(sample_expect[0]);
            reads_wb_set  += int'(sample_expect[1]);
            if (apb_pslverr !== 1'b0 || apb_prdata[15:14] !== sample_expect) begin
              complain($sformatf("STATUS read returned bits 15:14 = %b (pslverr %b), the sample cycle held %b",
                                 apb_prdata[15:14], apb_pslverr, sample_expect));
            end
          end
        end
        xfer_open    = 1'b0;
        xfer_started = 1'b0;
        sample_taken = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Summary and required counts
  // --------------------------------------------------------------------------
  function automatic bit listed(string list, string name);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == name) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  final begin
    string needs;
    string missing;
    int    wb_rises;

    needs = plusarg_string("status_need", "");
    missing = "";
    wb_rises = wb_rises_drain + wb_rises_evict;

    $display("STATUS_CYCLES cycles %0d, APB sample cycles %0d, errors %0d", cycles_checked, samples_checked, monitor_errors);
    $display("STATUS_CYCLES bit 14 rises %0d (log entry written), falls %0d (drain lookup), core reset clears %0d",
             log_rises, log_falls, log_reset_falls);
    $display("STATUS_CYCLES bit 15 rises %0d (drain allocation %0d, eviction allocation %0d), core reset clears %0d",
             wb_rises, wb_rises_drain, wb_rises_evict, wb_reset_falls);
    $display("STATUS_CYCLES bit 15 falls %0d (drain line %0d, eviction line %0d, media-reset cancel %0d, two kinds at once %0d)",
             wb_falls, wb_falls_drain, wb_falls_evict, wb_falls_cancel, wb_falls_mixed);
    $display("STATUS_CYCLES STATUS reads checked %0d (bit 14 set %0d, bit 15 set %0d), enable edge delayed %0d, skipped at a reset %0d",
             reads_checked, reads_log_set, reads_wb_set, reads_late_start, reads_skipped);

    if (cycles_checked == 0) missing = {missing, " cycles"};
    if (listed(needs, "log_rise")       && log_rises == 0)       missing = {missing, " log_rise"};
    if (listed(needs, "log_fall")       && log_falls == 0)       missing = {missing, " log_fall"};
    if (listed(needs, "wb_rise")        && wb_rises == 0)        missing = {missing, " wb_rise"};
    if (listed(needs, "wb_fall_drain")  && wb_falls_drain == 0)  missing = {missing, " wb_fall_drain"};
    if (listed(needs, "wb_fall_evict")  && wb_falls_evict == 0)  missing = {missing, " wb_fall_evict"};
    if (listed(needs, "wb_fall_cancel") && wb_falls_cancel == 0) missing = {missing, " wb_fall_cancel"};
    if (listed(needs, "read")           && reads_checked == 0)   missing = {missing, " read"};
    if (listed(needs, "read_log")       && reads_log_set == 0)   missing = {missing, " read_log"};
    if (listed(needs, "read_wb")        && reads_wb_set == 0)    missing = {missing, " read_wb"};

    if (missing != "") begin
      $display("BENCH FAIL: status monitor saw none of:%s", missing);
      $error("BENCH FAIL");
    end else if (monitor_errors != 0) begin
      $display("BENCH FAIL: status monitor found %0d errors", monitor_errors);
      $error("BENCH FAIL");
    end
  end

endmodule
