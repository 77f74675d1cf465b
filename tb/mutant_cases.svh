// ============================================================================
// mutant_cases.svh : directed cases for victim slots and poison log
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
  // Run: mutant_cases
  // ==========================================================================
  // The slot cases come first, because the first one counts writeback
  // entries from the allocation point that a core reset leaves.
  task automatic test_mutant_cases();
    start_run(120.0);
    victim_slot_held_by_late_ack();
    victim_slot_kept_at_last_line();
    poison_log_in_last_free_register();
    end_run();
  endtask
