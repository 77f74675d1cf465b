// ============================================================================
// model_cases.svh : directed cases of the protocol model counterexamples
// ============================================================================

  // ==========================================================================
  // Media port monitor
  // ==========================================================================
  // Times of the latest accepted write and acknowledgement of each line, the
  // first media write and acknowledgement that carry each host write's data,
  // and the line of every write still open, by media tag.
  bit          media_beat1_next = 1'b0;
  logic [255:0] media_beat0_data = '0;
  line_t       open_write_line [logic [7:0]];
  int unsigned open_write_number [logic [7:0]];
  longint      line_write_ps [line_t];
  longint      host_write_on_media_ps [int unsigned];
  longint      host_write_acked_ps [int unsigned];
  longint      line_ack_ps [line_t];
  int unsigned rsp_ready_low = 0;
  longint      media_edge_ps = 0;
  bit          page_read_watch = 1'b0;

  always @(posedge clk_media) begin
    media_edge_ps = now_ps();
    if (!rst_media_n) begin
      media_beat1_next = 1'b0;
      open_write_line.delete();
      open_write_number.delete();
    end else begin
      if (media.high_cycles > media.grace_cycles && media_rsp_ready !== 1'b1) begin
        rsp_ready_low++;
      end
      if (media_rsp_valid === 1'b1 && media_rsp_ready === 1'b1 && media_rsp_ack === 1'b1
          && open_write_line.exists(media_rsp_tag)) begin
        line_ack_ps[open_write_line[media_rsp_tag]] = now_ps();
        if (open_write_number.exists(media_rsp_tag)) begin
          if (!host_write_acked_ps.exists(open_write_number[media_rsp_tag])) begin
            host_write_acked_ps[open_write_number[media_rsp_tag]] = now_ps();
          end
          open_write_number.delete(media_rsp_tag);
        end
        open_write_line.delete(media_rsp_tag);
      end
      if (media_req_valid === 1'b1 && media_req_ready === 1'b1) begin
        if (media_req_write === 1'b1) begin
          if (media_beat1_next) begin
            int unsigned number;
            line_write_ps[media_req_addr] = now_ps();
            open_write_line[media_req_tag] = media_req_addr;
            if (is_write_pattern({media_req_data, media_beat0_data}, number)) begin
              open_write_number[media_req_tag] = number;
              if (!host_write_on_media_ps.exists(number)) begin
                host_write_on_media_ps[number] = now_ps();
              end
            end
          end else begin
            media_beat0_data = media_req_data;
          end
          media_beat1_next = !media_beat1_next;
        end else if (page_read_watch) begin
          // A page is fetched only once every write of its lines is on media.
          foreach (open_write_line[open_tag]) begin
            if (page_of(open_write_line[open_tag]) == page_of(media_req_addr)) begin
              fail($sformatf("media read of line %h while the write of line %h (media tag %h) is not acknowledged",
                             media_req_addr, open_write_line[open_tag], open_tag));
              break;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic int page_fetches(int page, int set);
    logic [33:0] key;
    key = page_of(at(page, set, 0));
    return media.page_reads.exists(key) ? int'(media.page_reads[key]) : 0;
  endfunction

  // latest acknowledgement over the lines of a page, 0 if none
  function automatic longint page_last_ack(int page, int set);
    longint latest;
    latest = 0;
    for (int line = 0; line < 64; line++) begin
      if (line_ack_ps.exists(at(page, set, line)) && line_ack_ps[at(page, set, line)] > latest) begin
        latest = line_ack_ps[at(page, set, line)];
      end
    end
    return latest;
  endfunction

  // earliest accepted write over the lines of a page since the maps were cleared
  function automatic longint page_first_write(int page, int set);
    longint earliest;
    earliest = 0;
    for (int line = 0; line < 64; line++) begin
      if (line_write_ps.exists(at(page, set, line))
          && (earliest == 0 || line_write_ps[at(page, set, line)] < earliest)) begin
        earliest = line_write_ps[at(page, set, line)];
      end
    end
    return earliest;
  endfunction

  // Pages are filled one after another, so page i of the list takes way i.
  task automatic fill_ways(int first_page, int set, int count);
    logic [15:0] tag;
    for (int page = 0; page < count; page++) begin
      rd(at(first_page + page, set, 0), tag);
    end
    wait_quiet();
    wait_fill_done();
  endtask

  task automatic media_defaults();
    media.read_latency_ns  = 100.0;
    media.write_latency_ns = 300.0;
    media.ready_percent    = 100;
    dram.latency_cycles    = 16;
  endtask

  int case_errors = 0;

  task automatic case_start();
    media_defaults();
    line_write_ps.delete();
    line_ack_ps.delete();
    host_write_on_media_ps.delete();
    host_write_acked_ps.delete();
    rsp_ready_low = 0;
    case_errors = errors;
  endtask

  task automatic case_report(string number, string name);
    note($sformatf("case %s ends", number));
    $display("MODEL_CASE %s %s %s", number, name, errors == case_errors ? "PASS" : "FAIL");
    media_defaults();
  endtask

  // ==========================================================================
  // 5.1 Victim page requested as the eviction ends
  // ==========================================================================
  // All four ways dirty, so way 0 (P) is the victim of R's miss. The reads
  // of P come 0 to 6 link cycles behind the miss, while P's lines move into
  // the writeback buffer, and then at points around the fill's tag write.
  task automatic case_victim_requested_at_eviction_end();
    logic [15:0] tag;
    int base;
    int set;
    int fetches;

    media.write_latency_ns = 800.0;
    for (int trial = 0; trial < 10; trial++) begin
      set  = 1100 + trial;
      base = 16'hE00 + 8 * trial;
      fill_ways(base, set, 4);
      for (int page = 0; page < 4; page++) begin
        wr(at(base + page, set, 0), tag);
      end
      wait_quiet();
      fetches = page_fetches(base, set);

      rd(at(base + 4, set, 0), tag);
      if (trial < 7) begin
        rd(at(base, set, 0), tag, trial);
      end else begin
        wait_ns(300.0 + 200.0 * real'(trial - 7));
        rd(at(base, set, 0), tag);
      end
      rd(at(base, set, 20), tag);
      wait_quiet();

      if (page_fetches(base, set) - fetches > 64) begin
        fail($sformatf("5.1 trial %0d: page %h was read %0d lines from media after its eviction, more than one fetch",
                       trial, base, page_fetches(base, set) - fetches));
      end
    end
    fence_sync();
  endtask

  // ==========================================================================
  // 5.2 Hit on the page being evicted
  // ==========================================================================
  // P (way 0) is the only clean way, so R's miss takes it. A read and a
  // write of P follow at 0 to 4 core cycles, and another pair once the fill
  // has overwritten part of the frame.
  task automatic case_hit_on_evicting_page();
    logic [15:0] tag;
    int base;
    int set;
    int gap;

    for (int index = 0; index < 5; index++) begin
      gap  = index == 4 ? 5 : index;
      set  = 1120 + index;
      base = 16'hE60 + 8 * index;
      fill_ways(base, set, 4);
      for (int page = 1; page < 4; page++) begin
        wr(at(base + page, set, 1), tag);
      end
      wait_quiet();

      rd(at(base + 4, set, 5), tag);
      rd(at(base, set, 5), tag, gap);
      wr(at(base, set, 9), tag);
      wait_ns(300.0);
      rd(at(base, set, 6), tag);
      wr(at(base, set, 10), tag);
      wait_quiet();

      rd(at(base, set, 9), tag);
      rd(at(base, set, 10), tag);
      rd(at(base + 4, set, 6), tag);
      wait_quiet();
    end
    fence_sync();
  endtask

  // ==========================================================================
  // 5.3 Write behind a waiting fence
  // ==========================================================================
  // W1 waits behind the miss of its page, the fence F waits behind W1, and
  // W2 arrives while F waits: first to P itself, then to a resident page Q.
  task automatic case_write_behind_waiting_fence();
    logic [15:0] tag;
    logic [15:0] first_fence;
    line_t first_line;
    line_t second_line;

    rd_sync(at(16'hEA1, 1141, 0));
    wait_fill_done();
    media.write_latency_ns = 1500.0;

    for (int run = 0; run < 2; run++) begin
      int unsigned first_number;
      int unsigned second_number;
      first_line  = at(16'hEA2 + run, 1140, 1);
      second_line = run == 0 ? at(16'hEA2 + run, 1140, 0) : at(16'hEA1, 1141, 3);
      rd(at(16'hEA2 + run, 1140, 0), tag);
      wr(first_line, tag);
      first_number = write_number;
      fence(first_fence);
      wait_ns(60.0);
      wr(second_line, tag);
      second_number = write_number;
      fence(tag);
      wait_quiet();

      if (!host_write_acked_ps.exists(first_number)) begin
        fail($sformatf("5.3 run %0d: W1's data on line %h was never acknowledged by media", run, first_line));
      end else if (!host_write_on_media_ps.exists(second_number)) begin
        fail($sformatf("5.3 run %0d: W2's data never reached media after its fence", run));
      end else if (host_write_on_media_ps[second_number] < host_write_acked_ps[first_number]) begin
        fail($sformatf("5.3 run %0d: W2's data reached media at %0d ps, before W1's data on line %h was acknowledged at %0d ps",
                       run, host_write_on_media_ps[second_number], first_line, host_write_acked_ps[first_number]));
      end
    end
  endtask

  // ==========================================================================
  // 5.4 Fence behind a queued write
  // ==========================================================================
  task automatic case_fence_behind_queued_write();
    logic [15:0] tag;
    logic [15:0] fence_tag;
    line_t line;

    line = at(16'hEB0, 1150, 1);
    rd(at(16'hEB0, 1150, 0), tag);
    wr(line, tag);
    fence(fence_tag);
    wait_quiet();
    if (!host_write_acked_ps.exists(write_number)
        || scoreboard.last_done_ps[fence_tag] < host_write_acked_ps[write_number]) begin
      fail($sformatf("5.4: fence acknowledged at %0d ps, before media acknowledged the queued write's line %h",
                     scoreboard.last_done_ps[fence_tag], line));
    end
  endtask

  // ==========================================================================
  // 5.5 Write to a page dirty in a closed epoch
  // ==========================================================================
  task automatic case_write_to_closed_epoch_page();
    logic [15:0] tag;
    logic [15:0] second_write;
    int unsigned first_number;
    line_t first_line;

    first_line = at(16'hEC0, 1160, 1);
    rd_sync(at(16'hEC0, 1160, 0));
    wait_fill_done();
    media.write_latency_ns = 1000.0;
    wr(first_line, tag);
    first_number = write_number;
    fence(tag);
    wr(at(16'hEC0, 1160, 2), second_write);
    wait_quiet();
    if (!host_write_acked_ps.exists(first_number)
        || scoreboard.last_done_ps[second_write] < host_write_acked_ps[first_number]) begin
      fail($sformatf("5.5: the second write was acknowledged at %0d ps, before the drain of the first epoch reached media",
                     scoreboard.last_done_ps[second_write]));
    end
    media.write_latency_ns = 300.0;
    fence_sync();
    rd_sync(at(16'hEC0, 1160, 1));
    rd_sync(at(16'hEC0, 1160, 2));
  endtask

  // ==========================================================================
  // 5.6 Media reset during a drain
  // ==========================================================================
  // The reset comes after 12 lines of P's drain, while the walk still runs,
  // and in a second run after all 64 lines, once the walk is done. No
  // acknowledgement arrives before it.
  task automatic case_media_reset_during_drain();
    logic [15:0] tag;
    logic [15:0] fence_tag;
    logic [15:0] probe;
    int set;
    int base;
    int sent;

    for (int run = 0; run < 2; run++) begin
      set  = 1170 + run;
      base = 16'hED0 + 8 * run;
      fill_ways(base, set, 4);
      media.write_latency_ns = 2000.0;
      dirty_page(base, set, 4'b1111, 4);
      wait_quiet();

      fence(fence_tag);
      sent = media.writes;
      while (media.writes < sent + (run == 0 ? 12 : 64)) begin
        @(posedge clk_media);
      end
      pulse_reset(0, 0, 1, 0, RESET_MIN_NS);
      line_ack_ps.delete();
      wr(at(base, set, 7), probe);
      expect_status(fence_tag, ST_OK, "5.6: fence across a media reset");
      wait_quiet();
      if (scoreboard.last_done_ps[probe] < page_last_ack(base, set)) begin
        fail($sformatf("5.6 run %0d: a write to P completed at %0d ps, before P's last drain acknowledgement at %0d ps",
                       run, scoreboard.last_done_ps[probe], page_last_ack(base, set)));
      end
      sent = 0;
      for (int line = 0; line < 64; line++) begin
        sent += line_ack_ps.exists(at(base, set, line)) ? 1 : 0;
      end
      if (sent != 64) begin
        fail($sformatf("5.6 run %0d: %0d of P's 64 dirty lines were written and acknowledged again after the media reset",
                       run, sent));
      end

      // P is clean way 0 once drained, so the next miss drops it
      media.write_latency_ns = 300.0;
      fence_sync();
      rd_sync(at(base + 4, set, 0));
      for (int chunk = 0; chunk < 4; chunk++) begin
        rd(at(base, set, chunk * 16 + 4), tag);
      end
      rd(at(base, set, 7), tag);
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // 5.7 Victim with more dirty lines than writeback entries
  // ==========================================================================
  task automatic case_victim_larger_than_buffer();
    logic [15:0] tag;
    int missing;

    fill_ways(16'hEE0, 1180, 4);
    dirty_page(16'hEE0, 1180, 4'b1111, 3);
    for (int page = 1; page < 4; page++) begin
      dirty_page(16'hEE0 + page, 1180, 4'b0001, 5);
    end
    wait_quiet();

    rd(at(16'hEE4, 1180, 0), tag);
    wait_quiet(20000.0);
    wait_fill_done();
    for (int chunk = 0; chunk < 4; chunk++) begin
      rd(at(16'hEE0, 1180, chunk * 16 + 3), tag);
    end
    rd(at(16'hEE4, 1180, 33), tag);
    wait_quiet(20000.0);

    missing = 0;
    for (int line = 0; line < 64; line++) begin
      if (!line_ack_ps.exists(at(16'hEE0, 1180, line))) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("5.7: %0d of the victim's 64 dirty lines were not acknowledged by media", missing));
    end
    fence_sync();
  endtask

  // ==========================================================================
  // 5.8 Fill data ahead of eviction acknowledgements
  // ==========================================================================
  // A first eviction of 32 lines takes every writeback entry and holds it
  // until acknowledgements 6 us later. The next fill has a dirty victim, so
  // its DRAM writes stop behind the eviction while its media reads run on
  // and their data arrives far ahead of any acknowledgement.
  task automatic case_fill_data_ahead_of_acks();
    logic [15:0] tag;

    fill_ways(16'hEF0, 1190, 4);
    fill_ways(16'hEF8, 1191, 4);
    for (int page = 0; page < 4; page++) begin
      dirty_page(16'hEF0 + page, 1190, 4'b0011, 2);
      dirty_page(16'hEF8 + page, 1191, 4'b0001, 6);
    end
    wait_quiet();

    media.write_latency_ns = 6000.0;
    rd(at(16'hEF4, 1190, 0), tag);
    wait_quiet();
    wait_fill_done();
    rd(at(16'hEFC, 1191, 0), tag);
    wait_quiet();
    wait_fill_done();
    for (int line = 1; line < 64; line += 3) begin
      rd(at(16'hEFC, 1191, line), tag);
    end
    wait_quiet();

    if (page_fetches(16'hEFC, 1191) != 64) begin
      fail($sformatf("5.8: the fill read %0d lines of its page from media, not 64", page_fetches(16'hEFC, 1191)));
    end
    if (rsp_ready_low != 0) begin
      fail($sformatf("5.8: media_rsp_ready was low for %0d media cycles", rsp_ready_low));
    end
    media.write_latency_ns = 300.0;
    fence_sync();
  endtask

  // ==========================================================================
  // 5.9 Dirty victim of a younger epoch
  // ==========================================================================
  // Ways 0 to 2 are dirty in the closed epoch and held in the draining-page
  // table. Q (way 3) turns dirty in the next epoch, so the miss has no
  // victim it may take before the drain cleans a page.
  task automatic case_dirty_victim_younger_epoch();
    logic [15:0] tag;
    logic [15:0] fence_tag;
    longint q_write;

    fill_ways(16'hF00, 1200, 4);
    for (int page = 0; page < 3; page++) begin
      dirty_page(16'hF00 + page, 1200, 4'b1111, page);
    end
    wait_quiet();

    media.write_latency_ns = 2000.0;
    fence(fence_tag);
    wait_ns(200.0);
    wr(at(16'hF03, 1200, 5), tag);
    rd(at(16'hF04, 1200, 0), tag);
    wait_quiet();

    q_write = page_first_write(16'hF03, 1200);
    if (q_write != 0 && q_write < scoreboard.last_done_ps[fence_tag]) begin
      fail($sformatf("5.9: a line of Q reached media at %0d ps, before the older epoch's fence was acknowledged at %0d ps",
                     q_write, scoreboard.last_done_ps[fence_tag]));
    end
    media.write_latency_ns = 300.0;
    fence_sync();
    rd_sync(at(16'hF03, 1200, 5));
  endtask

  // ==========================================================================
  // 5.10 Forward from a freed writeback entry
  // ==========================================================================
  // P (way 0) has 64 dirty lines, so the fill of R ends only once P's last
  // 32 lines hold every writeback entry. A fence then starts the drain of
  // the other ways, whose lines take each entry as P's acknowledgement
  // frees it. Reads of P's held lines are timed from the media model's due
  // time of their acknowledgement, and slow media ready keeps a forward
  // waiting for the port while the entry takes its new line. A read that
  // comes too late waits for P's last acknowledgement and holds the later
  // reads of P behind it.
  task automatic case_forward_from_freed_entry();
    logic [15:0] tag;
    int set;
    int base;
    line_t target;
    longint due;
    longint present;
    longint period;
    real lead_ns;
    int found;

    period = longint'(2.0 * core_period_ns * 1000.0);
    for (int trial = 0; trial < 6; trial++) begin
      set  = 1210 + trial;
      base = 16'hF10 + 8 * trial;
      fill_ways(base, set, 4);
      for (int page = 0; page < 4; page++) begin
        dirty_page(base + page, set, 4'b1111, 1);
      end
      wait_quiet();

      media.write_latency_ns = 1500.0;
      dram.latency_cycles    = 2;
      rd(at(base + 4, set, 0), tag);
      wait_quiet();
      wait_fill_done();
      fence(tag);
      media.ready_percent = 40;

      // The acknowledgement leaves the media at its first clk_media edge
      // after the due time. Each read comes closer to that edge than the
      // one before, and six lines apart, so that the forward ahead of it is
      // done.
      for (int probe = 0; probe < 5; probe++) begin
        target = at(base, set, 33 + trial + 6 * probe);
        found  = 0;
        while (!found && !line_ack_ps.exists(target)) begin
          foreach (media.pending[i]) begin
            if (media.pending[i].write && media.pending[i].line == target) begin
              due   = media.pending[i].due_ps;
              found = 1;
            end
          end
          if (!found) begin
            @(posedge clk_media);
          end
        end
        if (found) begin
          present = media_edge_ps + ((due - media_edge_ps + period - 1) / period) * period;
          lead_ns = 8.0 - 0.2 * real'(trial + 6 * probe);
          while (now_ps() < present - longint'(lead_ns * 1000.0)) begin
            @(posedge clk_link);
          end
          rd(target, tag);
        end
      end
      wait_quiet();
      media_defaults();
      for (int line = 32; line < 64; line += 5) begin
        rd(at(base, set, line), tag);
      end
      wait_quiet();
    end
    fence_sync();
  endtask

  // ==========================================================================
  // 5.11 Drain and eviction of one frame
  // ==========================================================================
  // Every way is dirty in one epoch. In the first runs the fence comes
  // first and the miss follows at spacings over the drain's log walk, line
  // sends and acknowledgements. In the later runs the miss evicts P (way 0)
  // first and the fence follows, so the drain meets P's frame mid-eviction.
  task automatic case_drain_and_eviction_of_frame();
    logic [15:0] tag;
    logic [15:0] fence_tag;
    real spacing [7] = '{0.0, 40.0, 150.0, 500.0, 0.0, 30.0, 120.0};
    int set;
    int base;

    for (int run = 0; run < 7; run++) begin
      set  = 1220 + run;
      base = 16'hF40 + 8 * run;
      media_defaults();
      fill_ways(base, set, 4);
      for (int page = 0; page < 4; page++) begin
        dirty_page(base + page, set, 4'b0001, 2);
      end
      wait_quiet();
      line_ack_ps.delete();

      media.write_latency_ns = 700.0;
      if (run < 4) begin
        fence(fence_tag);
        wait_ns(spacing[run]);
        rd(at(base + 4, set, 0), tag);
      end else begin
        rd(at(base + 4, set, 0), tag);
        wait_ns(spacing[run]);
        fence(fence_tag);
      end
      wait_quiet();

      if (scoreboard.last_done_ps[fence_tag] < page_last_ack(base, set)) begin
        fail($sformatf("5.11 run %0d: fence acknowledged at %0d ps, before P's last line was acknowledged at %0d ps",
                       run, scoreboard.last_done_ps[fence_tag], page_last_ack(base, set)));
      end
      media_defaults();
      rd(at(base, set, 2), tag);
      rd(at(base + 1, set, 2), tag);
      wait_quiet();
    end
    fence_sync();
  endtask

  // ==========================================================================
  // Run: model_cases
  // ==========================================================================
  task automatic test_model_cases();
    int only;

    only = plusarg_int("case", 0);
    run_limit_ns = 400000.0;
    page_read_watch = 1'b1;
    start_run(120.0);

    if (only == 0 || only == 1) begin
      case_start();
      case_victim_requested_at_eviction_end();
      case_report("5.1", "victim_requested_at_eviction_end");
    end
    if (only == 0 || only == 2) begin
      case_start();
      case_hit_on_evicting_page();
      case_report("5.2", "hit_on_evicting_page");
    end
    if (only == 0 || only == 3) begin
      case_start();
      case_write_behind_waiting_fence();
      case_report("5.3", "write_behind_waiting_fence");
    end
    if (only == 0 || only == 4) begin
      case_start();
      case_fence_behind_queued_write();
      case_report("5.4", "fence_behind_queued_write");
    end
    if (only == 0 || only == 5) begin
      case_start();
      case_write_to_closed_epoch_page();
      case_report("5.5", "write_to_closed_epoch_page");
    end
    if (only == 0 || only == 6) begin
      case_start();
      case_media_reset_during_drain();
      case_report("5.6", "media_reset_during_drain");
    end
    if (only == 0 || only == 7) begin
      case_start();
      case_victim_larger_than_buffer();
      case_report("5.7", "victim_larger_than_buffer");
    end
    if (only == 0 || only == 8) begin
      case_start();
      case_fill_data_ahead_of_acks();
      case_report("5.8", "fill_data_ahead_of_acks");
    end
    if (only == 0 || only == 9) begin
      case_start();
      case_dirty_victim_younger_epoch();
      case_report("5.9", "dirty_victim_younger_epoch");
    end
    if (only == 0 || only == 10) begin
      case_start();
      case_forward_from_freed_entry();
      case_report("5.10", "forward_from_freed_entry");
    end
    if (only == 0 || only == 11) begin
      case_start();
      case_drain_and_eviction_of_frame();
      case_report("5.11", "drain_and_eviction_of_frame");
    end
    end_part();
  endtask
