// ============================================================================
// mutant_cases.svh : directed cases for victim slots, poison log, fill pace and
//                    tag correction
// ============================================================================

  // ==========================================================================
  // Media and DRAM controls
  // ==========================================================================
  // An eviction line goes to media with the tag {2'b10, entry}, so the
  // writes show which writeback entry held each victim line. While
  // entry_ack_hold is on, the media's write latency is set at the falling
  // edge before each transfer, from the entry that the presented tag names,
  // so that single entries can be held while the others are acknowledged.
  line_t       entry_line [int];
  real         entry_ack_ns [int];
  real         base_ack_ns = 200.0;
  real         drain_ack_ns = 0.0;
  bit          entry_ack_hold = 1'b0;
  bit          entry_beat1_next = 1'b0;
  longint      media_edge_at_ps = 0;

  // writes of lines 1 to 15 of watched_page taken by the media
  bit          early_watch = 1'b0;
  line_t       watched_page = '0;
  int          early_writes = 0;

  // the DRAM port stops after the read of dram_hold_addr
  bit          dram_hold_armed = 1'b0;
  logic [18:0] dram_hold_addr = '0;

  always @(negedge clk_media) begin
    if (entry_ack_hold && media_req_valid === 1'b1 && media_req_write === 1'b1) begin
      if (media_req_tag[7:6] == 2'b10 && entry_ack_ns.exists(int'(media_req_tag[5:0]))) begin
        media.write_latency_ns = entry_ack_ns[int'(media_req_tag[5:0])];
      end else if (!media_req_tag[7] && drain_ack_ns > 0.0) begin
        media.write_latency_ns = drain_ack_ns;
      end else begin
        media.write_latency_ns = base_ack_ns;
      end
    end
  end

  always @(posedge clk_media) begin
    media_edge_at_ps = now_ps();
    if (!rst_media_n) begin
      entry_beat1_next = 1'b0;
    end else if (media_req_valid === 1'b1 && media_req_ready === 1'b1 && media_req_write === 1'b1) begin
      if (entry_beat1_next && media_req_tag[7:6] == 2'b10) begin
        entry_line[int'(media_req_tag[5:0])] = media_req_addr;
        if (early_watch && page_of(media_req_addr) == page_of(watched_page)
            && media_req_addr[5:4] == 2'd0 && media_req_addr[5:0] != 6'd0) begin
          early_writes++;
        end
      end
      entry_beat1_next = !entry_beat1_next;
    end
  end

  always @(negedge clk_core) begin
    if (dram_hold_armed && dram_req_valid === 1'b1 && dram_req_ready === 1'b1 && dram_req_write === 1'b0
        && dram_req_addr == dram_hold_addr) begin
      dram.ready_percent = 0;
      dram_hold_armed = 1'b0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // Four pages filled into one set, way 0 first, each then dirty in chunk 0
  // through its line 12, so that a miss in the set evicts way 0's page with
  // exactly 16 lines.
  task automatic load_dirty_set(int first_page, int set);
    logic [15:0] tag;
    for (int page = 0; page < 4; page++) begin
      rd(at(first_page + page, set, 0), tag);
    end
    wait_quiet();
    wait_fill_done();
    for (int page = 0; page < 4; page++) begin
      wr(at(first_page + page, set, 12), tag);
    end
    wait_quiet();
  endtask

  // Miss at line 0 of a fifth page; the victim's lines go out from line 0.
  task automatic evict_way0(int first_page, int set);
    entry_line.delete();
    rd_sync(at(first_page + 4, set, 0));
    wait_fill_done();
  endtask

  // Lines 0 to count - 1 of the page, in order, in entries from first on.
  task automatic expect_entries(int page, int set, int first, int count, string what);
    longint start;
    start = now_ps();
    while (!entry_line.exists((first + count - 1) % 32) && now_ps() - start < 64'd5_000_000) begin
      @(posedge clk_media);
    end
    for (int line = 0; line < count; line++) begin
      int entry;
      entry = (first + line) % 32;
      if (!entry_line.exists(entry) || entry_line[entry] != at(page, set, line)) begin
        fail($sformatf("%s: line %0d of page %h was not written from writeback entry %0d, so the case does not reach its state",
                       what, line, page, entry));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Victim slot held by a line whose acknowledgement is late
  // ==========================================================================
  // Victim A takes slot 0 and B slot 1. One line of each stays open at the
  // media: A's line 15 keeps slot 0 taken, and B's line 12, in writeback
  // entry 12, must keep slot 1 for B after B's other lines are freed. The
  // next victim C must then take slot 2, and its line 12 is held open too.
  // If slot 1 were given up early, C would take it, and B's line in the
  // lower entry would answer the read of C's line 12.
  // A drain of 16 lines first moves the buffer's allocation point to entry
  // 16, so that A fills entries 16 to 31 and B entries 0 to 15.
  task automatic victim_slot_held_by_late_ack();
    base_ack_ns            = 200.0;
    media.write_latency_ns = base_ack_ns;

    // allocation point to entry 16
    rd_sync(at(16'hA00, 600, 0));
    wait_fill_done();
    wr_sync(at(16'hA00, 600, 12));
    fence_sync();

    load_dirty_set(16'hA10, 610);
    load_dirty_set(16'hA20, 620);
    load_dirty_set(16'hA30, 630);

    // A's line 15 and B's line 12 stay open for several fills
    entry_ack_ns.delete();
    entry_ack_ns[31] = 12000.0;
    entry_ack_ns[12] = 8000.0;
    entry_ack_hold = 1'b1;

    evict_way0(16'hA10, 610);
    expect_entries(16'hA10, 610, 16, 16, "victim A");
    evict_way0(16'hA20, 620);
    expect_entries(16'hA20, 620, 0, 16, "victim B");
    wait_ns(1500.0);

    // C while both slots are still held, with its line 12 open too
    entry_ack_ns[28] = 6000.0;
    evict_way0(16'hA30, 630);
    // entry 31 is still held, so C's line 15 wraps to entry 0
    expect_entries(16'hA30, 630, 16, 15, "victim C");
    rd_sync(at(16'hA30, 630, 12));
    rd_sync(at(16'hA20, 620, 12));
    rd_sync(at(16'hA30, 630, 3));

    entry_ack_hold = 1'b0;
    entry_ack_ns.delete();
    media.write_latency_ns = 300.0;
    wait_ns(12000.0);
    wait_quiet();
    fence_sync();
  endtask

  // ==========================================================================
  // Victim slot at the last line of an eviction
  // ==========================================================================
  // P (way 0) is dirty in chunk 0 and its miss comes at line 1, so P's lines
  // 1 to 15 leave first and line 0 is allocated last, after 48 clean lines.
  // Eight drain pages of the same epoch fill the draining-page table, which
  // keeps the log walk away from P and Q, and one of their lines sits in the
  // DRAM read register once the DRAM port is held after P's line 15 read.
  // Line 0 then waits while P's lines 1 to 15 are acknowledged. The port is
  // let go at the media edge that presents the last of those
  // acknowledgements, offset by -4 to +3 core cycles over the trials, so
  // that in one trial line 0 is allocated in the cycle in which P's slot has
  // no line left. The slot must stay with P. The next victim Q then takes
  // another slot, and the read of Q's line 0, which Q does not hold, must
  // not be answered with P's line 0.
  task automatic victim_slot_kept_at_last_line();
    logic [15:0] tag;
    logic [15:0] fence_tag;
    int drain_set;
    int p_set;
    int q_set;
    int p_page;
    int q_page;
    int next_page;
    longint start;
    longint due;
    longint period;
    longint present;

    drain_set              = 720;
    p_set                  = 740;
    q_set                  = 741;
    base_ack_ns            = 200.0;
    media.write_latency_ns = base_ack_ns;
    entry_ack_ns.delete();
    for (int page = 0; page < 8; page++) begin
      rd(at(16'hB00 + page, drain_set + page / 4, 0), tag);
    end
    for (int page = 0; page < 4; page++) begin
      rd(at(16'hB10 + page, p_set, 0), tag);
      rd(at(16'hB20 + page, q_set, 0), tag);
    end
    wait_quiet();
    wait_fill_done();
    p_page    = 16'hB10;
    q_page    = 16'hB20;
    next_page = 16'hB40;
    period    = longint'(2.0 * core_period_ns * 1000.0);

    for (int trial = 0; trial < 8; trial++) begin
      // one epoch, drain pages first; Q is dirty in chunk 1 only
      for (int page = 0; page < 8; page++) begin
        wr(at(16'hB00 + page, drain_set + page / 4, 3), tag);
      end
      wr(at(p_page, p_set, 5), tag);
      for (int page = 1; page < 4; page++) begin
        wr(at(16'hB10 + page, p_set, 5), tag);
        wr(at(16'hB20 + page, q_set, 20), tag);
      end
      wr(at(q_page, q_set, 20), tag);
      wait_quiet();

      entry_ack_hold  = 1'b1;
      drain_ack_ns    = 3000.0;
      watched_page    = at(p_page, p_set, 0);
      early_writes    = 0;
      early_watch     = 1'b1;
      dram_hold_addr  = 19'({11'(p_set), 2'd0, 6'd15});
      dram_hold_armed = 1'b1;
      fence(fence_tag);
      rd(at(next_page, p_set, 1), tag);

      // P's lines 1 to 15 on media while the DRAM port is held
      start = now_ps();
      while ((dram_hold_armed || early_writes < 15) && now_ps() - start < 64'd10_000_000) begin
        @(negedge clk_core);
      end
      early_watch = 1'b0;
      if (dram_hold_armed || early_writes < 15) begin
        fail($sformatf("trial %0d: %0d of P's lines 1 to 15 reached media with the DRAM port held, so the case does not reach its state",
                       trial, early_writes));
        dram_hold_armed = 1'b0;
      end

      // the media edge that presents the last of their acknowledgements
      due = 0;
      foreach (media.pending[i]) begin
        if (media.pending[i].write && page_of(media.pending[i].line) == page_of(watched_page)
            && media.pending[i].line[5:4] == 2'd0 && media.pending[i].line[5:0] != 6'd0
            && media.pending[i].due_ps > due) begin
          due = media.pending[i].due_ps;
        end
      end
      present = media_edge_at_ps + ((due - media_edge_at_ps + period - 1) / period) * period;
      while (now_ps() < present + longint'(real'(trial - 4) * core_period_ns * 1000.0)) begin
        @(negedge clk_core);
      end
      base_ack_ns        = 3000.0;
      dram.ready_percent = 100;
      wait_fill_done();

      // Q while P's line 0 is still open
      rd_sync(at(next_page + 1, q_set, 0));
      wait_fill_done();
      rd_sync(at(q_page, q_set, 0));
      base_ack_ns  = 200.0;
      drain_ack_ns = 0.0;
      expect_status(fence_tag, ST_OK, "fence of the trial's epoch");
      wait_quiet();

      p_page    = next_page;
      q_page    = next_page + 1;
      next_page = next_page + 2;
    end
    entry_ack_hold = 1'b0;
    media.write_latency_ns = 300.0;
    fence_sync();
  endtask

  // ==========================================================================
  // Poison log with only POISON2 free
  // ==========================================================================
  // Software fills POISON0, POISON1 and POISON3 with frames that no request
  // uses. The uncorrectable error found next must be logged in POISON2, the
  // one free register.
  localparam logic [31:0] POISON_VALID = 32'h8000_0000;

  task automatic poison_log_in_last_free_register();
    logic [31:0] value;

    reg_write(REG_POISON0,          POISON_VALID | (32'd0 << 12) | 32'd2040);
    reg_write(REG_POISON0 + 12'h04, POISON_VALID | (32'd1 << 12) | 32'd2041);
    reg_write(REG_POISON0 + 12'h0C, POISON_VALID | (32'd2 << 12) | 32'd2042);

    // a double error in way 1 of set 470
    rd_sync(at(16'hA40, 470, 0));
    wait_fill_done();
    scoreboard.poisoned_set[470] = 1'b1;
    reg_write(REG_ECC_INJECT, INJECT_ARMED | INJECT_DOUBLE | (32'd17 << 8) | 32'd3);
    rd_sync(at(16'hA41, 470, 4));
    wait_fill_done();
    rd_sync(at(16'hA41, 470, 5), ST_DATA_ERR);

    reg_expect(REG_POISON0 + 12'h08, POISON_VALID | (32'd1 << 12) | 32'd470, 32'h8000_37FF,
               "POISON2 after an uncorrectable error with POISON0, 1 and 3 taken");
    reg_expect(REG_POISON0,          POISON_VALID | (32'd0 << 12) | 32'd2040, 32'h8000_37FF, "POISON0 kept");
    reg_expect(REG_POISON0 + 12'h04, POISON_VALID | (32'd1 << 12) | 32'd2041, 32'h8000_37FF, "POISON1 kept");
    reg_expect(REG_POISON0 + 12'h0C, POISON_VALID | (32'd2 << 12) | 32'd2042, 32'h8000_37FF, "POISON3 kept");

    // free all four, then the frame reads again
    for (int index = 0; index < 4; index++) begin
      reg_write(12'(REG_POISON0 + 4 * index), 32'h0);
    end
    for (int index = 0; index < 4; index++) begin
      reg_read(12'(REG_POISON0 + 4 * index), value);
      if (value[31]) begin
        fail($sformatf("POISON%0d still valid after it was cleared", index));
      end
    end
    rd_sync(at(16'hA41, 470, 5));
    scoreboard.poisoned_set.delete(470);
  endtask

  // ==========================================================================
  // Fill lines held back by the DRAM port
  // ==========================================================================
  // The DRAM port holds ready at 0 from the miss until all 32 fill-buffer
  // slots hold lines, and then takes every request. With no media data and
  // no other DRAM traffic, each waiting line must follow the one ahead by at
  // most FILL_QUEUED_CYCLES. Media reads sent after the release return after
  // 1 us, well after the 32 waiting lines have left.
  localparam int FILL_QUEUED_CYCLES = 4;

  // beat 0 of each DRAM write to the watched set
  bit          queued_watch = 1'b0;
  logic [10:0] queued_set = '0;
  bit          queued_beat1_next = 1'b0;
  longint      queued_beat0_ps [$];
  int          queued_line [$];
  int          queued_media_beats = 0;

  always @(posedge clk_core) begin
    if (queued_watch && dram_req_valid === 1'b1 && dram_req_ready === 1'b1 && dram_req_write === 1'b1
        && dram_req_addr[18:8] == queued_set) begin
      if (!queued_beat1_next) begin
        queued_beat0_ps.push_back(now_ps());
        queued_line.push_back(int'(dram_req_addr[5:0]));
      end
      queued_beat1_next = !queued_beat1_next;
    end
  end

  always @(posedge clk_media) begin
    if (queued_watch && media_rsp_valid === 1'b1 && media_rsp_ack === 1'b0 && media_rsp_tag[7:6] == 2'b11) begin
      queued_media_beats++;
    end
  end

  task automatic fill_lines_released_together();
    int set;
    int page;
    int critical;
    int reads;
    int slow;
    int first_slow;
    longint start;
    longint release_ps;
    real gap;
    real widest;
    real first_gap;

    set      = 880;
    page     = 16'hC00;
    critical = 40;
    media.read_latency_ns = 100.0;
    queued_beat0_ps.delete();
    queued_line.delete();
    queued_beat1_next = 1'b0;
    queued_set        = 11'(set);
    queued_watch      = 1'b1;

    // 32 lines in the fill buffer, DRAM port held
    wait_quiet();
    wait_fill_done();
    dram.ready_percent = 0;
    rd_sync(at(page, set, critical));
    start = now_ps();
    while (!media.read_done_ps.exists(at(page, set, (critical + 31) % 64)) && now_ps() - start < 64'd5_000_000) begin
      @(posedge clk_core);
    end
    wait_ns(100.0);
    reads = media.page_reads.exists(page_of(at(page, set, 0))) ? media.page_reads[page_of(at(page, set, 0))] : 0;
    if (reads != 32 || queued_beat0_ps.size() != 0) begin
      fail($sformatf("queued fill: %0d media reads and %0d DRAM writes with the DRAM port held, expected 32 and 0, so the case does not reach its state",
                     reads, queued_beat0_ps.size()));
    end

    // release with no media data due
    media.read_latency_ns = 1000.0;
    queued_media_beats    = 0;
    release_ps            = now_ps();
    dram.ready_percent    = 100;
    start = now_ps();
    while (queued_beat0_ps.size() < 32 && now_ps() - start < 64'd5_000_000) begin
      @(posedge clk_core);
    end
    if (queued_media_beats != 0 || queued_beat0_ps.size() < 32) begin
      fail($sformatf("queued fill: %0d media beats arrived and %0d lines reached DRAM in the first %0.0f ns after the release, expected 0 and 32, so the case does not reach its state",
                     queued_media_beats, queued_beat0_ps.size(), real'(now_ps() - release_ps) / 1000.0));
    end
    wait_fill_done();
    queued_watch          = 1'b0;
    media.read_latency_ns = 100.0;

    // order and pace of the 32 waiting lines
    if (queued_beat0_ps.size() != 64) begin
      fail($sformatf("queued fill: %0d DRAM writes to set %0d, expected 64", queued_beat0_ps.size(), set));
      return;
    end
    for (int k = 0; k < 64; k++) begin
      if (queued_line[k] != (critical + k) % 64) begin
        fail($sformatf("queued fill: DRAM write %0d went to line %0d, expected line %0d", k, queued_line[k], (critical + k) % 64));
        return;
      end
    end
    slow       = 0;
    first_slow = 0;
    first_gap  = 0.0;
    widest     = 0.0;
    for (int k = 1; k < 32; k++) begin
      gap = cycles_of(queued_beat0_ps[k] - queued_beat0_ps[k - 1]);
      if (gap > widest) begin
        widest = gap;
      end
      if ($rtoi(gap + 0.5) > FILL_QUEUED_CYCLES) begin
        if (slow == 0) begin
          first_slow = queued_line[k];
          first_gap  = gap;
        end
        slow++;
      end
    end
    note($sformatf("queued fill: 31 waiting lines left for DRAM at most %0.1f core cycles apart (limit %0d)",
                   widest, FILL_QUEUED_CYCLES));
    if (slow != 0) begin
      fail($sformatf("queued fill: %0d of 31 waiting lines reached DRAM more than %0d core cycles after the line ahead, first line %0d after %0.1f",
                     slow, FILL_QUEUED_CYCLES, first_slow, first_gap));
    end
  endtask

  // ==========================================================================
  // Single tag errors that set a data bit
  // ==========================================================================
  // ECC_INJECT flips one data bit of the entry that the next fill or write
  // hit writes. Tag bits 2 and 4 of page 0xA80 are 0, so the stored word
  // holds a 1 there, and only a correction that inverts the flagged bit
  // gives the page's own tag back. The corrected entry must still hit: the
  // clean page with no fill, the dirty page with the line that the host
  // wrote, which media does not hold yet. Each read is counted once in
  // ECC_CORRECTED and HITS, not in MISSES, and sends no media read.
  task automatic corrected_entry_hits(line_t line, string what);
    logic [31:0] corrected [2];
    logic [31:0] hits [2];
    logic [31:0] misses [2];
    int unsigned reads;

    reg_read(REG_ECC_CORRECTED, corrected[0]);
    reg_read(REG_HITS, hits[0]);
    reg_read(REG_MISSES, misses[0]);
    reads = media.reads;
    rd_sync(line);
    wait_quiet();
    wait_ns(200.0);
    reg_read(REG_ECC_CORRECTED, corrected[1]);
    reg_read(REG_HITS, hits[1]);
    reg_read(REG_MISSES, misses[1]);
    if (corrected[1] != corrected[0] + 32'd1) begin
      fail($sformatf("%s: ECC_CORRECTED went from %0d to %0d on one read, expected one more",
                     what, corrected[0], corrected[1]));
    end
    if (hits[1] != hits[0] + 32'd1 || misses[1] != misses[0] || media.reads != reads) begin
      fail($sformatf("%s: the read after the correction counted %0d hits and %0d misses and sent %0d media reads, expected a hit and no media read",
                     what, hits[1] - hits[0], misses[1] - misses[0], media.reads - reads));
    end
  endtask

  task automatic single_error_sets_tag_bit();
    int set;
    int page;

    set  = 480;
    page = 16'hA80;
    wait_quiet();
    wait_fill_done();

    // clean entry, written by the fill
    reg_write(REG_ECC_INJECT, INJECT_ARMED | 32'd2);
    rd_sync(at(page, set, 3));
    wait_fill_done();
    reg_expect(REG_ECC_INJECT, 32'h0, INJECT_ARMED, "ECC_INJECT armed after the fill wrote the entry");
    corrected_entry_hits(at(page, set, 3), "clean entry with tag bit 2 stored as 1");

    // dirty entry, written by a write hit that turns the page dirty
    reg_write(REG_ECC_INJECT, INJECT_ARMED | 32'd4);
    wr_sync(at(page, set, 20));
    reg_expect(REG_ECC_INJECT, 32'h0, INJECT_ARMED, "ECC_INJECT armed after the write hit wrote the entry");
    corrected_entry_hits(at(page, set, 20), "dirty entry with tag bit 4 stored as 1");

    // the drained page still reads the written line
    fence_sync();
    rd_sync(at(page, set, 20));
  endtask

  // ==========================================================================
  // Run: mutant_cases
  // ==========================================================================
  // The slot cases come first, because the first one counts writeback
  // entries from the allocation point that a core reset leaves.
  task automatic test_mutant_cases();
    start_run(120.0);
    victim_slot_held_by_late_ack();
    victim_slot_kept_at_last_line();
    poison_log_in_last_free_register();
    fill_lines_released_together();
    single_error_sets_tag_bit();
    end_run();
  endtask
