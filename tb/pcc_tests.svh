// ============================================================================
// pcc_tests.svh : runs of the slice testbench
// ============================================================================

  // ==========================================================================
  // Run control
  // ==========================================================================
  logic [1:0]  slice_id = 2'd0;
  int unsigned write_number = 0;
  real         run_limit_ns = 150000.0;
  real         stall_limit_ns = 30000.0;
  longint      run_start_ps = 0;
  int unsigned parts_left = 0;
  bit          traffic_on = 1'b0;
  bit          traffic_running = 1'b0;
  line_t       traffic_lines [$];

  bit          dram_watch = 1'b0;
  longint      dram_seen_ps = 0;

  always @(posedge clk_core) begin
    if (dram_watch && dram_req_valid === 1'b1) begin
      dram_seen_ps = now_ps();
      dram_watch = 1'b0;
    end
  end

  // first DRAM write of each line in page, while a fill is timed
  bit          fill_watch = 1'b0;
  longint      fill_write_ps [int];

  always @(posedge clk_core) begin
    if (fill_watch && dram_req_valid === 1'b1 && dram_req_ready === 1'b1 && dram_req_write === 1'b1
        && !fill_write_ps.exists(int'(dram_req_addr[5:0]))) begin
      fill_write_ps[int'(dram_req_addr[5:0])] = now_ps();
    end
  end

  function automatic line_t at(int page, int set, int line);
    return make_line(23'(page), 11'(set), slice_id, 6'(line));
  endfunction

  function automatic real cycles_of(longint ps);
    return real'(ps) / (core_period_ns * 1000.0);
  endfunction

  // completion of a tag at or after a start time, first seen
  longint first_fence_done_ps = 0;

  function automatic bit fence_done_since(logic [15:0] tag, longint start);
    bit done;
    done = 1'b0;
    if (scoreboard.last_done_ps.exists(tag) && (scoreboard.last_done_ps[tag] >= start)) begin
      if (first_fence_done_ps < start) begin
        first_fence_done_ps = scoreboard.last_done_ps[tag];
      end
      done = 1'b1;
    end
    return done;
  endfunction

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // end of one part of a run that holds several
  task automatic end_part();
    if (parts_left == 0) begin
      end_run();
    end else begin
      parts_left--;
    end
  endtask

  // every reset for its minimum length, then a fresh start of the watchdog
  task automatic restart_run();
    wait_quiet();
    pulse_reset(1, 1, 1, 1, 120.0);
    #20.0;
    wait_ready();
    run_start_ps = now_ps();
  endtask

  task automatic end_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    scoreboard.final_check();
    if (errors == 0) begin
      $display("NOTE %0d requests, %0d responses, %0d media reads, %0d media writes, %0d DRAM reads, %0d DRAM writes",
               scoreboard.requests, scoreboard.responses, media.reads, media.writes,
               dram.read_count, dram.write_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    longint quiet_since;
    quiet_since = 0;
    forever begin
      #1000.0;
      if (now_ps() - run_start_ps > longint'(run_limit_ns * 1000.0)) begin
        fail($sformatf("watchdog: the run is still going after %0.0f ns", run_limit_ns));
        end_run();
      end
      if (scoreboard.busy_count() == 0) begin
        quiet_since = now_ps();
      end else if (now_ps() - quiet_since > longint'(stall_limit_ns * 1000.0)
                   && now_ps() - scoreboard.last_response_ps > longint'(stall_limit_ns * 1000.0)
                   && now_ps() - host.accept_ps > longint'(stall_limit_ns * 1000.0)) begin
        fail($sformatf("watchdog: %0d requests waiting and no host transfer for %0.0f ns (host_req_valid %b, host_req_ready %b, outstanding %0d, host queue %0d)",
                       scoreboard.busy_count(), stall_limit_ns, host_req_valid, host_req_ready,
                       scoreboard.outstanding_count(), host.queue.size()));
        end_run();
      end
    end
  end

  // ==========================================================================
  // Host requests
  // ==========================================================================
  task automatic issue(logic [2:0] op, line_t line, int gap, output logic [15:0] tag);
    data_t data;
    data = '0;
    scoreboard.alloc_tag(tag);
    if (op == OP_WRITE) begin
      write_number++;
      data = write_pattern(write_number);
    end
    host.push(op, tag, line, data, gap, 0, -1);
  endtask

  task automatic rd(line_t line, output logic [15:0] tag, input int gap = 0);
    issue(OP_READ, line, gap, tag);
  endtask

  task automatic wr(line_t line, output logic [15:0] tag, input int gap = 0);
    issue(OP_WRITE, line, gap, tag);
  endtask

  task automatic fence(output logic [15:0] tag, input int gap = 0);
    issue(OP_FENCE, at(0, 0, 0), gap, tag);
  endtask

  task automatic finish_tag(logic [15:0] tag, output logic [1:0] status);
    scoreboard.wait_tag(tag);
    status = scoreboard.last_status.exists(tag) ? scoreboard.last_status[tag] : 2'bxx;
  endtask

  task automatic expect_status(logic [15:0] tag, logic [1:0] want, string what);
    logic [1:0] status;
    finish_tag(tag, status);
    if (status !== want) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, want));
    end
  endtask

  task automatic rd_sync(line_t line, input logic [1:0] want = ST_OK);
    logic [15:0] tag;
    rd(line, tag);
    expect_status(tag, want, $sformatf("read of line %h", line));
  endtask

  task automatic wr_sync(line_t line, input logic [1:0] want = ST_OK);
    logic [15:0] tag;
    wr(line, tag);
    expect_status(tag, want, $sformatf("write of line %h", line));
  endtask

  task automatic fence_sync(input logic [1:0] want = ST_OK);
    logic [15:0] tag;
    fence(tag);
    expect_status(tag, want, "fence");
  endtask

  // Every request issued so far has its response.
  task automatic wait_quiet(real timeout_ns = 40000.0);
    longint start;
    start = now_ps();
    while (!host.idle() || scoreboard.busy_count() != 0) begin
      @(posedge clk_link);
      if (now_ps() - start > longint'(timeout_ns * 1000.0)) begin
        fail($sformatf("%0d requests still open after %0.0f ns (outstanding %0d, host_req_ready %b)",
                       scoreboard.busy_count(), timeout_ns, scoreboard.outstanding_count(), host_req_ready));
        end_run();
      end
    end
  endtask

  task automatic wait_ready(real timeout_ns = 6000.0);
    longint start;
    start = now_ps();
    while (host_req_ready !== 1'b1) begin
      @(posedge clk_link);
      if (now_ps() - start > longint'(timeout_ns * 1000.0)) begin
        fail($sformatf("host_req_ready did not rise within %0.0f ns", timeout_ns));
        end_run();
      end
    end
  endtask

  // One write in each chunk named by the mask, so that those dirty bits are set.
  task automatic dirty_page(int page, int set, int chunks, int line = 3);
    logic [15:0] tag;
    for (int chunk = 0; chunk < 4; chunk++) begin
      if (chunks[chunk]) begin
        wr(at(page, set, chunk * 16 + line), tag);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pulse_reset(bit core, bit link, bit media_domain, bit apb_domain, real ns);
    if (core) rst_core_n = 1'b0;
    if (link) rst_link_n = 1'b0;
    if (media_domain) rst_media_n = 1'b0;
    if (apb_domain) rst_apb_n = 1'b0;
    #(ns);
    if (core) rst_core_n = 1'b1;
    if (link) rst_link_n = 1'b1;
    if (media_domain) rst_media_n = 1'b1;
    if (apb_domain) rst_apb_n = 1'b1;
  endtask

  // The pins are low from time 0, so the first reset acts on whatever state
  // the design starts in.
  task automatic start_run(real reset_ns);
    #(reset_ns);
    rst_core_n  = 1'b1;
    rst_link_n  = 1'b1;
    rst_media_n = 1'b1;
    rst_apb_n   = 1'b1;
    #20.0;
    first_reset_done = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit err;
    bit ok;
    apb.access(1'b1, addr, data, unused, err, ok);
    if (!ok || err) begin
      fail($sformatf("APB write of %h to %h: done %0d pslverr %0d", data, addr, ok, err));
    end
    if (addr == REG_CONTROL) begin
      slice_id = data[1:0];
      scoreboard.slice_id = data[1:0];
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    bit ok;
    apb.access(1'b0, addr, '0, data, err, ok);
    if (!ok || err) begin
      fail($sformatf("APB read of %h: done %0d pslverr %0d", addr, ok, err));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, want, mask));
    end
  endtask

  // ==========================================================================
  // Measurements
  // ==========================================================================
  task automatic print_rate(string figure, int skip);
    int count;
    real value;
    count = scoreboard.response_times.size();
    if (count < skip + 2) begin
      fail($sformatf("%s: only %0d responses measured", figure, count));
      return;
    end
    value = cycles_of(scoreboard.response_times[count - 1] - scoreboard.response_times[skip])
            / real'(count - 1 - skip);
    $display("FIGURE %s %0.3f", figure, value);
  endtask

  // Requests over the resident pages, as fast as the host port takes them.
  task automatic hit_stream(int count, int first_page, int first_set, int pages,
                            int write_percent, string figure);
    logic [15:0] tag;
    scoreboard.response_times.delete();
    scoreboard.record_times = 1'b1;
    dram.read_cycles.delete();
    for (int i = 0; i < count; i++) begin
      int page;
      page = $urandom_range(pages - 1);
      if ($urandom_range(99) < write_percent) begin
        wr(at(first_page + page, first_set + page, $urandom_range(63)), tag);
      end else begin
        rd(at(first_page + page, first_set + page, $urandom_range(63)), tag);
      end
    end
    wait_quiet();
    scoreboard.record_times = 1'b0;

    // A read-only stream is timed by its DRAM reads, counted in core cycles.
    // The host port runs on clk_link, so response times there are quantized
    // to link cycles and carry about 0.001 cycle per line of error here.
    if (write_percent == 0) begin
      print_read_rate(figure, count / 8);
      print_rate({"host_", figure}, count / 8);
    end else begin
      print_rate(figure, count / 8);
    end
  endtask

  task automatic print_read_rate(string figure, int skip);
    int count;
    real value;
    count = dram.read_cycles.size();
    if (count < skip + 2) begin
      fail($sformatf("%s: only %0d DRAM reads measured", figure, count));
      return;
    end
    value = real'(dram.read_cycles[count - 1] - dram.read_cycles[skip]) / real'(count - 1 - skip);
    $display("FIGURE %s %0.3f", figure, value);
  endtask

  task automatic print_drain_rate(string figure);
    int count;
    real value;
    count = media.write_times.size();
    if (count < 2) begin
      fail($sformatf("%s: %0d media writes seen", figure, count));
      return;
    end
    value = cycles_of(media.write_times[count - 1] - media.write_times[0]) / real'(count - 1);
    $display("FIGURE %s %0.3f", figure, value);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  // Reads, writes and an occasional fence over traffic_lines, without waiting
  // for responses, until traffic_on falls.
  task automatic traffic();
    logic [15:0] tag;
    traffic_running = 1'b1;
    while (traffic_on) begin
      int pick;
      line_t line;
      pick = $urandom_range(99);
      line = traffic_lines[$urandom_range(traffic_lines.size() - 1)];
      if (pick < 55) begin
        rd(line, tag, $urandom_range(2));
      end else if (pick < 97) begin
        wr(line, tag, $urandom_range(2));
      end else begin
        fence(tag, $urandom_range(2));
      end
      while (!host.idle() && host.queue.size() > 2) begin
        @(posedge clk_link);
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    #1.0;
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (traffic_running) begin
      @(posedge clk_link);
    end
  endtask

  task automatic read_back(line_t lines[$]);
    logic [15:0] tag;
    foreach (lines[i]) begin
      rd(lines[i], tag);
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Sustained read hits over eight resident pages, then reads with writes,
  // then reads with one miss in a hundred.
  task automatic test_workload();
    logic [15:0] tag;
    longint start;
    int misses;

    start_run(120.0);
    for (int page = 0; page < 8; page++) begin
      rd(at(16'h100 + page, 16 + page, 0), tag);
    end
    wait_quiet();

    // lone hits, once the fills have written their last lines; the time
    // includes the crossing of the request FIFO
    #2000.0;
    dram_watch = 1'b1;
    rd(at(16'h100, 16, 5), tag);
    wait_quiet();
    $display("FIGURE host_to_dram_read_cycles %0.2f", cycles_of(dram_seen_ps - host.accept_ps));
    #500.0;
    dram_watch = 1'b1;
    wr(at(16'h101, 17, 6), tag);
    wait_quiet();
    $display("FIGURE host_to_dram_write_cycles %0.2f", cycles_of(dram_seen_ps - host.accept_ps));

    hit_stream(768, 16'h100, 16, 8, 0, "hit_cycles_per_line");
    hit_stream(256, 16'h100, 16, 8, 30, "mixed_cycles_per_line");

    scoreboard.response_times.delete();
    scoreboard.record_times = 1'b1;
    start = now_ps();
    misses = 0;
    for (int i = 0; i < 400; i++) begin
      int page;
      if (i % 100 == 50) begin
        rd(at(16'h180 + misses, 40 + misses, $urandom_range(63)), tag);
        misses++;
      end else begin
        page = $urandom_range(7);
        rd(at(16'h100 + page, 16 + page, $urandom_range(63)), tag);
      end
    end
    wait_quiet();
    scoreboard.record_times = 1'b0;
    $display("FIGURE miss_mix_cycles_per_line %0.3f", cycles_of(now_ps() - start) / 400.0);
    end_run();
  endtask

  // ==========================================================================
  // Run: drain
  // ==========================================================================
  task automatic drain_epoch(string figure, int lines_expected);
    logic [31:0] count_start;
    logic [31:0] count_end;
    reg_read(REG_DRAIN_LINES, count_start);
    media.write_times.delete();
    media.record_writes = 1'b1;
    fence_sync();
    media.record_writes = 1'b0;
    print_drain_rate(figure);
    reg_read(REG_DRAIN_LINES, count_end);
    if (count_end - count_start != 32'(media.write_times.size())) begin
      fail($sformatf("DRAIN_LINES rose by %0d over a drain of %0d media writes", count_end - count_start,
                     media.write_times.size()));
    end
    if (media.write_times.size() != lines_expected) begin
      fail($sformatf("the drain wrote %0d lines, expected %0d (16 for each dirty 1 KB chunk)",
                     media.write_times.size(), lines_expected));
    end
  endtask

  task automatic test_drain();
    logic [15:0] tags [4];
    longint gap;
    longint widest;

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // one epoch of 16 fully dirty pages
    for (int page = 0; page < 16; page++) begin
      dirty_page(16'h200 + page, 64 + page, 4'b1111, page);
    end
    wait_quiet();
    drain_epoch("drain_cycles_per_line", 1024);

    // the same pages at 600 ns
    media.write_latency_ns = 600.0;
    for (int page = 0; page < 16; page++) begin
      dirty_page(16'h200 + page, 64 + page, 4'b1111, page + 20);
    end
    wait_quiet();
    drain_epoch("drain_cycles_per_line_600ns", 1024);

    // four small epochs back to back
    media.write_latency_ns = 300.0;
    media.write_times.delete();
    media.record_writes = 1'b1;
    for (int epoch = 0; epoch < 4; epoch++) begin
      logic [15:0] tag;
      wr(at(16'h200 + 2 * epoch, 64 + 2 * epoch, 40), tag);
      wr(at(16'h201 + 2 * epoch, 65 + 2 * epoch, 41), tag);
      fence(tags[epoch]);
    end
    wait_quiet();
    media.record_writes = 1'b0;
    for (int epoch = 1; epoch < 4; epoch++) begin
      if (scoreboard.last_done_ps[tags[epoch]] < scoreboard.last_done_ps[tags[epoch - 1]]) begin
        fail($sformatf("fence %0d was acknowledged before fence %0d", epoch, epoch - 1));
      end
    end
    widest = 0;
    for (int i = 1; i < media.write_times.size(); i++) begin
      gap = media.write_times[i] - media.write_times[i - 1];
      if (gap > widest) begin
        widest = gap;
      end
    end
    $display("FIGURE epoch_gap_cycles %0.1f", cycles_of(widest));
    end_run();
  endtask

  // ==========================================================================
  // Run: fill_evict
  // ==========================================================================
  task automatic check_critical_first(int page, int set, int line);
    logic [15:0] tag;
    longint last_beat;
    line_t first;
    int first_found;
    media.read_log.delete();
    rd(at(page, set, line), tag);
    wait_quiet();
    #1000.0;
    first_found = 0;
    foreach (media.read_log[i]) begin
      if (page_of(media.read_log[i]) == page_of(at(page, set, 0))) begin
        first = media.read_log[i];
        first_found = 1;
        break;
      end
    end
    if (!first_found) begin
      fail($sformatf("the miss to page %h read nothing from media", page));
      return;
    end
    if (first != at(page, set, line)) begin
      fail($sformatf("fill of page %h started at line %h, not at the requested line %h", page, first, at(page, set, line)));
    end
    last_beat = 0;
    for (int i = 0; i < 64; i++) begin
      if (media.read_done_ps.exists(at(page, set, i)) && media.read_done_ps[at(page, set, i)] > last_beat) begin
        last_beat = media.read_done_ps[at(page, set, i)];
      end
    end
    if (scoreboard.last_done_ps[tag] >= last_beat) begin
      fail($sformatf("critical line of page %h reached the host at %0d ps, after the fill's last media beat at %0d ps",
                     page, scoreboard.last_done_ps[tag], last_beat));
    end
    if (media.page_reads[page_of(at(page, set, 0))] != 64) begin
      fail($sformatf("fill of page %h read %0d lines from media, not 64", page,
                     media.page_reads[page_of(at(page, set, 0))]));
    end
  endtask

  // clean-fill bounds in core cycles
  localparam real FILL_WRITE_CYCLES    = 6.0;
  localparam real FILL_ARRIVAL_CYCLES  = 4.0;
  localparam real FILL_CRITICAL_CYCLES = 11.0;
  localparam real FILL_RETURN_CYCLES   = 9.0;

  task automatic test_fill_evict();
    logic [15:0] tag;
    logic [31:0] evict_before;
    logic [31:0] evict_after;
    int writes_before;
    line_t lines [$];

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // critical line first
    check_critical_first(16'h300, 100, 37);
    check_critical_first(16'h301, 101, 0);
    check_critical_first(16'h302, 102, 63);

    // a clean fill writes each line to DRAM once its data is in
    begin
      real read_cycles;
      real wait_limit;
      real span_limit;
      real worst;
      real span;
      longint last_write;

      read_cycles = media.read_latency_ns / core_period_ns;
      wait_limit  = FILL_CRITICAL_CYCLES + 31.0 * (FILL_WRITE_CYCLES - FILL_ARRIVAL_CYCLES);
      if (32.0 * FILL_WRITE_CYCLES - FILL_RETURN_CYCLES - read_cycles > wait_limit) begin
        wait_limit = 32.0 * FILL_WRITE_CYCLES - FILL_RETURN_CYCLES - read_cycles;
      end
      span_limit = FILL_CRITICAL_CYCLES + 63.0 * FILL_WRITE_CYCLES;

      // Media answers on a media edge, up to two core cycles after the latency.
      if (read_cycles + 2.0 + FILL_RETURN_CYCLES > 32.0 * FILL_WRITE_CYCLES) begin
        fail($sformatf("clean fill: the bounds need a media read latency of at most %0.0f ns, not %0.0f ns",
                       (32.0 * FILL_WRITE_CYCLES - FILL_RETURN_CYCLES - 2.0) * core_period_ns, media.read_latency_ns));
      end

      worst = 0.0;
      last_write = 0;
      fill_write_ps.delete();
      fill_watch = 1'b1;
      rd_sync(at(16'h370, 170, 20));
      wait_fill_done();
      fill_watch = 1'b0;
      for (int line = 0; line < 64; line++) begin
        if (!fill_write_ps.exists(line) || !media.read_done_ps.exists(at(16'h370, 170, line))) begin
          fail($sformatf("clean fill: line %0d was not read from media and written to DRAM", line));
        end else begin
          if (cycles_of(fill_write_ps[line] - media.read_done_ps[at(16'h370, 170, line)]) > worst) begin
            worst = cycles_of(fill_write_ps[line] - media.read_done_ps[at(16'h370, 170, line)]);
          end
          if (fill_write_ps[line] > last_write) begin
            last_write = fill_write_ps[line];
          end
        end
      end
      span = 0.0;
      if (media.read_done_ps.exists(at(16'h370, 170, 20))) begin
        span = cycles_of(last_write - media.read_done_ps[at(16'h370, 170, 20)]);
      end
      note($sformatf("clean fill: media data to DRAM write within %0.1f core cycles (limit %0.1f), whole fill %0.1f (limit %0.1f)",
                     worst, wait_limit, span, span_limit));
      if (worst > wait_limit) begin
        fail($sformatf("clean fill: a line reached DRAM %0.1f core cycles after its media data (limit %0.1f)",
                       worst, wait_limit));
      end
      if (span > span_limit) begin
        fail($sformatf("clean fill: the last line reached DRAM %0.1f core cycles after the critical line's media data (limit %0.1f)",
                       span, span_limit));
      end
    end

    // dirty evictions and forwarding from the writeback buffer
    reg_read(REG_EVICT_LINES, evict_before);
    writes_before = media.writes;
    for (int page = 0; page < 4; page++) begin
      rd(at(16'h310 + page, 120, 0), tag);
    end
    wait_quiet();
    for (int page = 0; page < 4; page++) begin
      dirty_page(16'h310 + page, 120, 4'b1111, 5 + page);
      for (int chunk = 0; chunk < 4; chunk++) begin
        lines.push_back(at(16'h310 + page, 120, chunk * 16 + 5 + page));
      end
    end
    wait_quiet();
    rd(at(16'h314, 120, 9), tag);
    read_back(lines);
    #1000.0;
    read_back(lines);
    reg_read(REG_EVICT_LINES, evict_after);
    if (evict_after - evict_before != 32'(media.writes - writes_before)) begin
      fail($sformatf("EVICT_LINES rose by %0d while media took %0d eviction lines",
                     evict_after - evict_before, media.writes - writes_before));
    end
    if (media.writes - writes_before < 64) begin
      fail($sformatf("a miss in a set of four fully dirty pages wrote %0d lines to media, expected at least 64",
                     media.writes - writes_before));
    end

    // eviction burst at 296 ns: two sets of four fully dirty pages, two misses in each
    media.write_latency_ns = 296.0;
    for (int set = 0; set < 2; set++) begin
      for (int page = 0; page < 4; page++) begin
        dirty_page(16'h320 + 4 * set + page, 130 + set, 4'b1111, page);
      end
    end
    wait_quiet();
    media.write_times.delete();
    media.record_writes = 1'b1;

    // The second miss of a set evicts the clean page that the first one
    // filled, so both sets take their first miss before either takes its
    // second. The two dirty victims then leave back to back, and no fill
    // without evictions falls inside the timed span.
    for (int set = 0; set < 2; set++) begin
      rd(at(16'h328 + set, 130 + set, 1), tag);
    end
    for (int set = 0; set < 2; set++) begin
      rd(at(16'h32A + set, 130 + set, 2), tag);
    end
    wait_quiet();
    #1000.0;
    media.record_writes = 1'b0;
    if (media.write_times.size() != 128) begin
      fail($sformatf("eviction burst: media took %0d lines, expected the 128 of two dirty victims",
                     media.write_times.size()));
    end
    print_drain_rate("evict_cycles_per_line");

    // forwarding from every writeback entry
    // Each victim line takes its own entry, and a victim with two dirty
    // chunks takes all 32 of them. The media holds their acks back until
    // every line has been read, so none of the reads may go to media.
    begin
      int reads_before;
      media.write_latency_ns = 8000.0;
      for (int page = 0; page < 4; page++) begin
        rd(at(16'h360 + page, 160, 0), tag);
      end
      wait_quiet();
      for (int page = 0; page < 4; page++) begin
        dirty_page(16'h360 + page, 160, 4'b0011, page);
      end
      wait_quiet();
      reads_before = media.reads;
      rd(at(16'h364, 160, 40), tag);
      wait_quiet();
      wait_fill_done();
      for (int page = 0; page < 4; page++) begin
        for (int line = 0; line < 32; line++) begin
          rd(at(16'h360 + page, 160, line), tag);
        end
      end
      wait_quiet();
      if (media.reads != reads_before + 64) begin
        fail($sformatf("reads of victim lines held in the writeback buffer made %0d media reads beside the fill",
                       media.reads - reads_before - 64));
      end
      media.write_latency_ns = 300.0;
      #9000.0;
    end

    // eviction and fill during a full-rate drain, with read data ahead of acks
    media.write_latency_ns = 300.0;
    media.read_latency_ns  = 100.0;
    for (int page = 0; page < 8; page++) begin
      dirty_page(16'h340 + page, 140 + page, 4'b1111, page);
    end
    for (int page = 0; page < 4; page++) begin
      dirty_page(16'h350 + page, 150, 4'b1111, page);
    end
    wait_quiet();
    begin
      logic [15:0] fence_tag;
      int seen;
      fence(fence_tag);
      seen = media.writes;
      while (media.writes < seen + 8) begin
        @(posedge clk_media);
      end
      rd(at(16'h354, 150, 30), tag);
      rd(at(16'h355, 150, 31), tag);
      for (int page = 0; page < 4; page++) begin
        rd(at(16'h350 + page, 150, page), tag);
      end
      expect_status(fence_tag, ST_OK, "fence during an eviction");
    end
    wait_quiet();
    fence_sync();
    end_run();
  endtask

  // ==========================================================================
  // Run: fence
  // ==========================================================================
  task automatic test_fence();
    logic [15:0] tag;
    logic [15:0] write_tag;
    logic [15:0] fence_tag;
    logic [15:0] tags [6];
    logic [31:0] status_word;
    logic [31:0] epoch_before;
    int most_closed;
    longint fence_start;
    longint fence_end;
    int hits;

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // empty fence, then a write and a fence
    fence_sync();
    wr_sync(at(16'h400, 200, 1));
    fence_sync();

    // a fence behind a write that waits for the drain of its page
    wr_sync(at(16'h401, 201, 2));
    media.write_latency_ns = 2000.0;
    fence(tag);
    #200.0;
    wr(at(16'h401, 201, 2), write_tag);
    fence(fence_tag);
    wait_quiet();
    if (scoreboard.last_done_ps[fence_tag] < scoreboard.last_done_ps[write_tag]) begin
      fail("a fence was acknowledged before the write queued ahead of it");
    end
    if (media.content(at(16'h401, 201, 2)) !== scoreboard.expected_value(at(16'h401, 201, 2))) begin
      fail("after the fence behind a queued write, media does not hold that write");
    end

    // six fences with slow media: at most four closed epochs
    for (int page = 0; page < 6; page++) begin
      rd(at(16'h410 + page, 210 + page, 0), tag);
    end
    wait_quiet();
    reg_read(REG_STATUS, epoch_before);
    media.write_latency_ns = 1500.0;
    for (int epoch = 0; epoch < 6; epoch++) begin
      wr(at(16'h410 + epoch, 210 + epoch, 1), tag);
      fence(tags[epoch]);
    end
    most_closed = 0;
    while (scoreboard.busy_count() != 0) begin
      reg_read(REG_STATUS, status_word);
      if (int'(status_word[10:8]) > most_closed) begin
        most_closed = status_word[10:8];
      end
    end
    if (most_closed > 4) begin
      fail($sformatf("STATUS showed %0d closed epochs outstanding", most_closed));
    end
    if (most_closed < 4) begin
      fail($sformatf("six fences against 1.5 us media writes never showed four closed epochs (most %0d)", most_closed));
    end
    for (int epoch = 1; epoch < 6; epoch++) begin
      if (scoreboard.last_done_ps[tags[epoch]] < scoreboard.last_done_ps[tags[epoch - 1]]) begin
        fail($sformatf("fence %0d was acknowledged before fence %0d", epoch, epoch - 1));
      end
    end
    reg_read(REG_STATUS, status_word);
    if (status_word[7:4] != 4'(epoch_before[7:4] + 4'd6)) begin
      fail($sformatf("STATUS epoch went from %0d to %0d over six fences", epoch_before[7:4], status_word[7:4]));
    end

    // a fence under a continuous read-hit stream
    media.write_latency_ns = 300.0;
    for (int page = 0; page < 8; page++) begin
      rd(at(16'h420 + page, 220 + page, 0), tag);
    end
    for (int page = 0; page < 4; page++) begin
      dirty_page(16'h430 + page, 230 + page, 4'b1111, page);
    end
    wait_quiet();
    for (int i = 0; i < 200; i++) begin
      rd(at(16'h420 + i % 8, 220 + i % 8, $urandom_range(63)), tag);
    end
    fence(fence_tag);
    fence_start = now_ps();
    hits = 0;
    // The fence's tag is free again once it completes, and a later read can
    // take it, so the loop ends on the fence's own completion time.
    while (!fence_done_since(fence_tag, fence_start)) begin
      int page;
      page = $urandom_range(7);
      rd(at(16'h420 + page, 220 + page, $urandom_range(63)), tag);
      hits++;
      if (now_ps() - fence_start > 64'd20_000_000) begin
        break;
      end
    end
    fence_end = fence_done_since(fence_tag, fence_start) ? first_fence_done_ps : now_ps();
    $display("FIGURE fence_latency_under_hits_ns %0.1f", real'(fence_end - fence_start) / 1000.0);
    $display("FIGURE hit_cycles_per_line_during_drain %0.3f", cycles_of(fence_end - fence_start) / real'(hits > 0 ? hits : 1));
    // 256 lines at one DRAM read in four cycles, at most twice over, plus two write latencies
    if (fence_end - fence_start > longint'((256.0 * 8.0 * core_period_ns + 600.0 + 1000.0) * 1000.0)) begin
      fail($sformatf("fence under a hit stream took %0.0f ns", real'(fence_end - fence_start) / 1000.0));
    end
    wait_quiet();

    // a full log closes the epoch without a fence
    reg_read(REG_STATUS, epoch_before);
    begin
      int writes_before;
      writes_before = media.writes;
      for (int page = 0; page < 260; page++) begin
        wr(at(16'h500 + page, 300 + page, page % 64), tag);
      end
      wait_quiet(200000.0);
      #2000.0;
      reg_read(REG_STATUS, status_word);
      if (status_word[7:4] == epoch_before[7:4]) begin
        fail("260 newly dirty pages did not close the epoch");
      end
      if (media.writes == writes_before) begin
        fail("260 newly dirty pages started no drain");
      end
    end
    fence_sync();
    end_run();
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================
  task automatic find_poison(int set, output int index);
    logic [31:0] value;
    index = -1;
    for (int i = 0; i < 4; i++) begin
      reg_read(12'(REG_POISON0 + 4 * i), value);
      if (value[31] && value[10:0] == 11'(set)) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("no POISON register holds set %0d", set));
    end
  endtask

  task automatic clear_poison(int set);
    int index;
    find_poison(set, index);
    if (index >= 0) begin
      reg_write(12'(REG_POISON0 + 4 * index), 32'h0);
      reg_expect(12'(REG_POISON0 + 4 * index), 32'h0, 32'h8000_0000, "POISON after clearing");
    end
  endtask

  // A fill writes its tag entry after its last line, well after the
  // critical line has answered the miss.
  task automatic wait_fill_done();
    logic [31:0] status_word;
    longint start;
    start = now_ps();
    do begin
      reg_read(REG_STATUS, status_word);
      if (now_ps() - start > 64'd20_000_000) begin
        fail("STATUS fill active stayed 1 for 20 us");
        return;
      end
    end while (status_word[12]);
  endtask

  localparam logic [31:0] INJECT_ARMED  = 32'h8000_0000;
  localparam logic [31:0] INJECT_DOUBLE = 32'h0001_0000;

  task automatic test_ecc();
    logic [15:0] tag;
    logic [15:0] write_tag;
    logic [15:0] fence_tag;
    logic [31:0] corrected [3];
    logic [31:0] uncorrected [2];

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // single error in a data bit of a clean entry, written by a fill
    reg_read(REG_ECC_CORRECTED, corrected[0]);
    reg_write(REG_ECC_INJECT, INJECT_ARMED | 32'd5);
    rd_sync(at(16'h601, 401, 7));
    wait_fill_done();
    reg_expect(REG_ECC_INJECT, 32'h0, INJECT_ARMED, "ECC_INJECT armed after the error was written");
    rd_sync(at(16'h601, 401, 8));
    rd_sync(at(16'h601, 401, 7));
    reg_read(REG_ECC_CORRECTED, corrected[1]);
    if (corrected[1] == corrected[0]) begin
      fail("a single tag error in a data bit was not counted in ECC_CORRECTED");
    end

    // single error in a check bit of a dirty entry, written by a host write
    reg_write(REG_ECC_INJECT, INJECT_ARMED | 32'd35);
    wr_sync(at(16'h601, 401, 20));
    rd_sync(at(16'h601, 401, 20));
    fence_sync();
    reg_read(REG_ECC_CORRECTED, corrected[2]);
    if (corrected[2] == corrected[1]) begin
      fail("a single tag error in a check bit was not counted in ECC_CORRECTED");
    end

    // double error in a clean entry
    rd_sync(at(16'h610, 410, 0));
    wait_fill_done();
    scoreboard.poisoned_set[410] = 1'b1;
    reg_read(REG_ECC_UNCORRECTED, uncorrected[0]);
    reg_write(REG_ECC_INJECT, INJECT_ARMED | INJECT_DOUBLE | (32'd17 << 8) | 32'd3);
    rd_sync(at(16'h611, 410, 4));
    wait_fill_done();
    reg_expect(REG_ECC_INJECT, 32'h0, INJECT_ARMED, "ECC_INJECT armed after the double error was written");
    rd_sync(at(16'h611, 410, 5), ST_DATA_ERR);
    reg_read(REG_ECC_UNCORRECTED, uncorrected[1]);
    if (uncorrected[1] == uncorrected[0]) begin
      fail("a double tag error was not counted in ECC_UNCORRECTED");
    end
    rd_sync(at(16'h610, 410, 1));
    rd_sync(at(16'h612, 410, 1), ST_DATA_ERR);
    clear_poison(410);
    rd_sync(at(16'h611, 410, 5));
    scoreboard.poisoned_set.delete(410);

    // double error in a dirty entry, found by a read, fence count_end
    rd_sync(at(16'h620, 420, 0));
    wr_sync(at(16'h620, 420, 1));
    scoreboard.poisoned_set[420] = 1'b1;
    scoreboard.allow_fence_media_err = 1'b1;
    reg_write(REG_ECC_INJECT, INJECT_ARMED | INJECT_DOUBLE | (32'd9 << 8) | 32'd30);
    wr_sync(at(16'h620, 420, 17));
    scoreboard.forget_page(at(16'h620, 420, 0));
    rd_sync(at(16'h620, 420, 17), ST_DATA_ERR);
    fence_sync(ST_MEDIA_ERR);
    clear_poison(420);
    rd_sync(at(16'h620, 420, 17));
    rd_sync(at(16'h620, 420, 1));
    scoreboard.poisoned_set.delete(420);

    // double error in a dirty entry with its fence already waiting
    rd_sync(at(16'h630, 430, 0));
    wait_fill_done();
    wr_sync(at(16'h630, 430, 1));
    media.write_latency_ns = 1000.0;
    scoreboard.poisoned_set[430] = 1'b1;
    reg_write(REG_ECC_INJECT, INJECT_ARMED | INJECT_DOUBLE | (32'd2 << 8) | 32'd33);
    wr(at(16'h630, 430, 18), write_tag);
    fence(fence_tag);
    expect_status(write_tag, ST_OK, "write that carried the double error");
    scoreboard.forget_page(at(16'h630, 430, 0));
    expect_status(fence_tag, ST_MEDIA_ERR, "fence of an epoch whose frame was poisoned while it waited");
    clear_poison(430);
    rd_sync(at(16'h630, 430, 18));
    scoreboard.poisoned_set.delete(430);
    scoreboard.allow_fence_media_err = 1'b0;
    media.write_latency_ns = 300.0;

    // software poisoning: the first page of an empty set takes way 0
    rd_sync(at(16'h650, 450, 0));
    wait_fill_done();
    rd_sync(at(16'h651, 450, 0));
    wait_fill_done();
    scoreboard.poisoned_set[450] = 1'b1;
    reg_write(REG_POISON0 + 12'h00C, 32'h8000_0000 | 32'd450);
    rd_sync(at(16'h650, 450, 1), ST_DATA_ERR);
    rd_sync(at(16'h651, 450, 1));
    reg_write(REG_POISON0 + 12'h00C, 32'h0);
    rd_sync(at(16'h650, 450, 2));
    scoreboard.poisoned_set.delete(450);

    // clean again
    wr_sync(at(16'h640, 440, 2));
    fence_sync();
    end_run();
  endtask

  // ==========================================================================
  // Run: reset_alone
  // ==========================================================================
  task automatic setup_traffic(int first_page, int set, int pages, int sets);
    traffic_lines.delete();
    for (int page = 0; page < pages; page++) begin
      for (int line = 0; line < 64; line += 9) begin
        traffic_lines.push_back(at(first_page + page, set + page % sets, line));
      end
    end
  endtask

  task automatic wait_media_busy(real timeout_ns);
    longint start;
    bit reads;
    bit writes;
    start = now_ps();
    forever begin
      @(posedge clk_media);
      reads = 1'b0;
      writes = 1'b0;
      foreach (media.pending[i]) begin
        if (media.pending[i].write) begin
          writes = 1'b1;
        end else begin
          reads = 1'b1;
        end
      end
      if (reads && writes) begin
        return;
      end
      if (now_ps() - start > longint'(timeout_ns * 1000.0)) begin
        fail("media never had reads and writes outstanding together");
        return;
      end
    end
  endtask

  task automatic apb_reset_during_access(real delay_ns, real length_ns);
    logic [31:0] data;
    bit err;
    bit ok;
    fork
      apb.access(1'b0, REG_HITS, '0, data, err, ok);
      begin
        #(delay_ns);
        pulse_reset(0, 0, 0, 1, length_ns);
      end
    join
  endtask

  task automatic test_reset_alone();
    logic [15:0] tag;
    int rounds;

    start_run(120.0);
    media.write_latency_ns = 300.0;
    setup_traffic(16'h700, 500, 5, 1);
    traffic_start();
    #1500.0;

    // Each round resets every domain alone once, at random points of the
    // traffic, so that the rounds meet different transfers.
    rounds = plusarg_int("rounds", 8);
    for (int round = 0; round < rounds; round++) begin
      note($sformatf("round %0d: link reset alone", round));
      pulse_reset(0, 1, 0, 0, 150.0);
      wait_ns(500.0 + real'($urandom_range(1500)));

      note($sformatf("round %0d: core reset alone", round));
      pulse_reset(1, 0, 0, 0, 150.0);
      wait_ready();
      wait_ns(2000.0 + real'($urandom_range(1500)));

      note($sformatf("round %0d: media reset alone, with reads and writes outstanding", round));
      fence(tag);
      wait_media_busy(20000.0);
      wait_ns(real'($urandom_range(200)));
      pulse_reset(0, 0, 1, 0, 150.0);
      wait_ns(2000.0 + real'($urandom_range(1500)));

      note($sformatf("round %0d: APB reset alone, during an access", round));
      reg_write(REG_ECC_INJECT, 32'h0000_0B05 + 32'(round));
      apb_reset_during_access(5.0 + real'($urandom_range(40)), 150.0);
      reg_expect(REG_ECC_INJECT, 32'h0000_0B05 + 32'(round), 32'hFFFF_FFFF, "ECC_INJECT after an APB reset");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an APB reset");
      wait_ns(500.0 + real'($urandom_range(1500)));
    end

    traffic_stop();
    wait_quiet();
    read_back(traffic_lines);
    fence_sync();
    end_run();
  endtask

  // ==========================================================================
  // Run: reset_min
  // ==========================================================================
  localparam real RESET_MIN_NS = 100.0;

  task automatic test_reset_min();
    logic [15:0] tag;
    logic [15:0] write_tag;
    int seen;

    // all four together at the minimum length, from the start state
    start_run(RESET_MIN_NS);
    media.write_latency_ns = 300.0;
    setup_traffic(16'h780, 520, 4, 2);
    traffic_start();
    #1000.0;

    // each alone at the minimum length
    pulse_reset(0, 1, 0, 0, RESET_MIN_NS);
    #800.0;
    pulse_reset(0, 0, 1, 0, RESET_MIN_NS);
    #800.0;
    pulse_reset(0, 0, 0, 1, RESET_MIN_NS);
    #800.0;
    pulse_reset(1, 0, 0, 0, RESET_MIN_NS);
    wait_ready();
    #1500.0;

    // all four together, mid-traffic
    pulse_reset(1, 1, 1, 1, RESET_MIN_NS);
    wait_ready();
    #1500.0;
    traffic_stop();
    wait_quiet();

    // link reset swept over a host write and read crossing into the core
    for (int step = 0; step < 12; step++) begin
      rd_sync(at(16'h790, 530, 1));
      seen = host.beats_sent;
      @(posedge clk_link);
      wr(at(16'h790, 530, 1), write_tag);
      rd(at(16'h790, 530, 1), tag);
      while (host.beats_sent == seen) begin
        @(posedge clk_link);
      end
      #(0.45 * real'(step));
      pulse_reset(0, 1, 0, 0, RESET_MIN_NS);
      rd(at(16'h790, 530, 1), tag);
      wait_quiet();
    end

    // core reset swept over a media write line
    for (int step = 0; step < 6; step++) begin
      dirty_page(16'h791, 531, 4'b0011, step);
      wait_quiet();
      fence(tag);
      seen = media.writes;
      while (!media.have_beat0) begin
        @(posedge clk_core);
      end
      #(0.8 * real'(step));
      pulse_reset(1, 0, 0, 0, RESET_MIN_NS);
      wait_ready();
      wait_quiet();
      rd_sync(at(16'h791, 531, step));
    end

    // core reset with drain writes open past the tag walk
    // New media requests must wait until every old tag has been answered.
    media.write_latency_ns = 5000.0;
    dirty_page(16'h793, 533, 4'b1111, 0);
    wait_quiet();
    fence(tag);
    seen = media.writes;
    while (media.writes < seen + 4) begin
      @(posedge clk_core);
    end
    pulse_reset(1, 0, 0, 0, RESET_MIN_NS);
    wait_ready();
    dirty_page(16'h794, 534, 4'b1111, 0);
    wait_quiet();
    fence_sync();
    media.write_latency_ns = 300.0;
    rd_sync(at(16'h793, 533, 0));
    rd_sync(at(16'h794, 534, 0));

    // media reset swept over a media write line and a media read
    for (int step = 0; step < 8; step++) begin
      dirty_page(16'h792, 532, 4'b0011, step);
      wait_quiet();
      fence(tag);
      while (!media.have_beat0) begin
        @(posedge clk_media);
      end
      #(0.6 * real'(step));
      pulse_reset(0, 0, 1, 0, RESET_MIN_NS);
      wait_quiet();
      rd(at(16'h7A0 + step, 540 + step, step), tag);
      seen = media.reads;
      while (!media.read_beat1_due) begin
        @(posedge clk_media);
      end
      #(0.6 * real'(step));
      pulse_reset(0, 0, 1, 0, RESET_MIN_NS);
      wait_quiet();
    end

    // APB reset swept over a register read and a register write; a cut
    // write is done whole or not at all
    for (int step = 0; step < 8; step++) begin
      logic [31:0] value;
      logic [31:0] unused;
      bit err;
      bit ok;
      apb_reset_during_access(2.5 * real'(step) + 1.0, RESET_MIN_NS);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after an APB reset during an access");
      reg_write(REG_ECC_INJECT, 32'h0000_0102);
      fork
        apb.access(1'b1, REG_ECC_INJECT, 32'h0000_3F2A, unused, err, ok);
        begin
          #(5.0 * real'(step) + 1.0);
          pulse_reset(0, 0, 0, 1, RESET_MIN_NS);
        end
      join
      reg_read(REG_ECC_INJECT, value);
      if (value !== 32'h0000_0102 && value !== 32'h0000_3F2A) begin
        fail($sformatf("a write cut by an APB reset left ECC_INJECT at %h", value));
      end
    end
    reg_write(REG_ECC_INJECT, 32'h0);

    // all four together once more, then traffic
    pulse_reset(1, 1, 1, 1, RESET_MIN_NS);
    wait_ready();
    read_back(traffic_lines);
    fence_sync();
    end_run();
  endtask

  // ==========================================================================
  // Run: hazard
  // ==========================================================================
  task automatic test_hazard();
    logic [15:0] tag;
    line_t lines [$];

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // same line, page and set back to back
    rd_sync(at(16'h800, 590, 0));
    for (int gap = 0; gap < 3; gap++) begin
      wr(at(16'h800, 590, 1), tag, gap);
      rd(at(16'h800, 590, 1), tag, gap);
      wr(at(16'h800, 590, 1), tag, gap);
      wr(at(16'h800, 590, 2), tag, gap);
      rd(at(16'h800, 590, 1), tag, gap);
      rd(at(16'h800, 590, 2), tag, gap);
    end
    wait_quiet();

    // requests to the victim page and to the missing page behind a miss
    // link-cycle gaps 0, 1, 2, 3 and 5 give core-cycle spacings of 0 to 4
    for (int index = 0; index < 5; index++) begin
      int gap;
      int set;
      int base;
      gap  = index == 4 ? 5 : index;
      set  = 600 + index;
      base = 16'h810 + 16 * index;

      // three dirty ways and one clean, so the clean way is the victim
      for (int page = 0; page < 4; page++) begin
        rd(at(base + page, set, 0), tag);
      end
      wait_quiet();
      for (int page = 0; page < 3; page++) begin
        wr(at(base + page, set, 1), tag);
      end
      wait_quiet();
      rd(at(base + 4, set, 5), tag);
      wr(at(base + 3, set, 9), tag, gap);
      rd(at(base + 3, set, 9), tag);
      wait_quiet();
      rd_sync(at(base + 3, set, 9));

      // the missing page streamed behind its own miss
      rd(at(base + 5, set, 5), tag);
      rd(at(base + 5, set, 6), tag, gap);
      wr(at(base + 5, set, 7), tag);
      rd(at(base + 5, set, 7), tag);
      wait_quiet();
      #1000.0;
      if (media.page_reads[page_of(at(base + 5, set, 0))] != 64) begin
        fail($sformatf("gap %0d: page %h was read %0d lines from media, not fetched once",
                       gap, base + 5, media.page_reads[page_of(at(base + 5, set, 0))]));
      end

      // four dirty ways: the victim is dirty and is written right behind the miss
      for (int page = 0; page < 4; page++) begin
        dirty_page(base + 8 + page, set + 20, 4'b0001, 2);
      end
      wait_quiet();
      rd(at(base + 12, set + 20, 5), tag);
      for (int page = 0; page < 4; page++) begin
        wr(at(base + 8 + page, set + 20, 2), tag, page == 0 ? gap : 0);
      end
      for (int page = 0; page < 4; page++) begin
        rd(at(base + 8 + page, set + 20, 2), tag);
      end
      wait_quiet();
    end

    // two requests woken by the same fill
    // The older one completes as a hit, so no later fill wakes the younger.
    for (int trial = 0; trial < 2; trial++) begin
      int page;
      page = 16'h8C0 + 2 * trial;
      rd(at(page, 640 + trial, 0), tag);
      if (trial == 0) begin
        rd(at(page, 640 + trial, 5), tag);
      end else begin
        wr(at(page, 640 + trial, 6), tag);
      end
      rd(at(page + 1, 642 + trial, 0), tag);
      wait_quiet();
      rd_sync(at(page + 1, 642 + trial, 1));
    end

    // a hit during a fill of the same page tag in a set that differs in bit 4
    begin
      logic [15:0] miss_tag;
      logic [15:0] hit_tag;
      rd_sync(at(16'h8D0, 656, 0));
      wait_fill_done();
      media.read_latency_ns = 400.0;
      rd(at(16'h8D0, 640, 3), miss_tag);
      rd(at(16'h8D0, 656, 5), hit_tag);
      wait_quiet();
      media.read_latency_ns = 100.0;
      if (scoreboard.last_done_ps[hit_tag] > scoreboard.last_done_ps[miss_tag]) begin
        fail("a hit in set 656 waited for the fill of the same page tag in set 640");
      end
    end

    // a miss to the set of the page being drained
    for (int page = 0; page < 4; page++) begin
      dirty_page(16'h880 + page, 620, 4'b1111, page);
      for (int chunk = 0; chunk < 4; chunk++) begin
        lines.push_back(at(16'h880 + page, 620, 16 * chunk + page));
      end
    end
    wait_quiet();
    for (int trial = 0; trial < 4; trial++) begin
      logic [15:0] fence_tag;
      fence(fence_tag);
      #(real'(trial) * 150.0 + 50.0);
      rd(at(16'h890 + trial, 620, 7), tag);
      wr(at(16'h880 + trial, 620, 33), tag);
      lines.push_back(at(16'h880 + trial, 620, 33));
      wait_quiet();
      read_back(lines);
      for (int page = 0; page < 4; page++) begin
        dirty_page(16'h880 + page, 620, 4'b1111, page);
      end
      wait_quiet();
    end
    fence_sync();
    read_back(lines);
    end_run();
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================
  task automatic test_apb();
    logic [15:0] tag;
    logic [31:0] data;
    logic [31:0] count_start [6];
    logic [31:0] count_end [6];
    bit err;
    bit ok;
    logic [11:0] unmapped [4] = '{12'h00C, 12'h01C, 12'h048, 12'hFFC};
    logic [11:0] unaligned [3] = '{12'h001, 12'h006, 12'h033};

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // reset values and map
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 32'h0, 32'h0000_0003, "CONTROL after reset");
    reg_expect(REG_STATUS, 32'h0000_2001, 32'h0000_3F01, "STATUS after reset");
    foreach (unmapped[i]) begin
      apb.access(1'b0, unmapped[i], '0, data, err, ok);
      if (!ok || !err || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h: pslverr %0d data %h", unmapped[i], err, data));
      end
      apb.access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, err, ok);
      if (!ok || !err) begin
        fail($sformatf("write of unmapped %h: pslverr %0d", unmapped[i], err));
      end
    end
    foreach (unaligned[i]) begin
      apb.access(1'b0, unaligned[i], '0, data, err, ok);
      if (!ok || !err || data !== 32'h0) begin
        fail($sformatf("read of unaligned %h: pslverr %0d data %h", unaligned[i], err, data));
      end
    end
    apb.access(1'b1, REG_ID, 32'h1234_5678, data, err, ok);
    if (!ok || err) begin
      fail($sformatf("write to the read-only ID: done %0d pslverr %0d", ok, err));
    end
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write to it");
    reg_write(REG_ECC_INJECT, 32'h0000_2A15);
    reg_expect(REG_ECC_INJECT, 32'h0000_2A15, 32'hFFFF_FFFF, "ECC_INJECT read back");
    reg_write(REG_ECC_INJECT, 32'h0);

    // counters
    for (int i = 0; i < 6; i++) begin
      reg_read(12'(REG_HITS + 4 * i), count_start[i]);
    end
    rd_sync(at(16'hA00, 700, 3));
    wait_quiet();
    #1000.0;
    rd_sync(at(16'hA00, 700, 4));
    rd_sync(at(16'hA00, 700, 5));
    wr_sync(at(16'hA00, 700, 6));
    fence_sync();
    for (int i = 0; i < 6; i++) begin
      reg_read(12'(REG_HITS + 4 * i), count_end[i]);
    end
    if (count_end[0] - count_start[0] != 3) fail($sformatf("HITS rose by %0d, expected 3", count_end[0] - count_start[0]));
    if (count_end[1] - count_start[1] != 1) fail($sformatf("MISSES rose by %0d, expected 1", count_end[1] - count_start[1]));
    if (count_end[2] - count_start[2] != 1) fail($sformatf("FENCES rose by %0d, expected 1", count_end[2] - count_start[2]));
    if (count_end[3] - count_start[3] != 16) fail($sformatf("DRAIN_LINES rose by %0d, expected 16", count_end[3] - count_start[3]));
    if (count_end[4] - count_start[4] != 0) fail($sformatf("EVICT_LINES rose by %0d, expected 0", count_end[4] - count_start[4]));

    // framing errors
    reg_read(REG_FRAME_ERRORS, count_start[0]);
    host.push(OP_WRITE, 16'hFFF0, at(16'hA00, 700, 8), write_pattern(32'hFF_FFF0), 0, 0, 1);
    host.push(OP_WRITE, 16'hFFF1, at(16'hA00, 700, 9), write_pattern(32'hFF_FFF1), 0, 0, 0);
    rd(at(16'hA00, 700, 9), tag);
    wait_quiet();
    rd_sync(at(16'hA00, 700, 8));
    reg_read(REG_FRAME_ERRORS, count_end[0]);
    if (count_end[0] - count_start[0] != scoreboard.frame_errors_expected) begin
      fail($sformatf("FRAME_ERRORS rose by %0d, expected %0d", count_end[0] - count_start[0], scoreboard.frame_errors_expected));
    end

    // reserved ops and another slice
    for (int op = 3; op < 8; op++) begin
      issue(3'(op), at(16'hA00, 700, op), 0, tag);
    end
    rd(make_line(23'hA00, 11'd700, 2'd1, 6'd0), tag);
    wr(make_line(23'hA00, 11'd700, 2'd3, 6'd0), tag);
    wait_quiet();
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_CONTROL, 32'h2, 32'h3, "CONTROL read back");
    rd_sync(at(16'hA01, 701, 0));
    wr_sync(at(16'hA01, 701, 1));
    rd_sync(make_line(23'hA01, 11'd701, 2'd0, 6'd1), ST_DECODE_ERR);
    fence_sync();
    reg_write(REG_CONTROL, 32'h0);

    // status while a fill waits on media
    media.hold_responses = 1'b1;
    rd(at(16'hA02, 702, 0), tag);
    #300.0;
    reg_expect(REG_STATUS, 32'h0000_1000, 32'h0000_1000, "STATUS fill active during a fill");
    media.hold_responses = 1'b0;
    wait_quiet();

    // status during a drain
    media.write_latency_ns = 2000.0;
    dirty_page(16'hA02, 702, 4'b1111, 1);
    wait_quiet();
    reg_read(REG_STATUS, count_start[0]);
    fence(tag);
    #300.0;
    reg_expect(REG_STATUS, 32'h0000_0800 | 32'(count_start[0][7:4] + 4'd1) << 4, 32'h0000_08F0,
               "STATUS drain active and epoch during a drain");
    wait_quiet();
    media.write_latency_ns = 300.0;

    // POISON registers written by software, and aliases with bit 9 set
    // Sets 2040 to 2043 see no traffic in this run.
    for (int i = 0; i < 4; i++) begin
      reg_write(12'(REG_POISON0 + 4 * i), 32'h8000_0000 | (32'(i) << 12) | (32'd2040 + 32'(i)));
    end
    for (int i = 0; i < 4; i++) begin
      reg_expect(12'(REG_POISON0 + 4 * i), 32'h8000_0000 | (32'(i) << 12) | (32'd2040 + 32'(i)),
                 32'hFFFF_FFFF, "POISON written by software");
    end
    for (logic [12:0] addr = 13'h000; addr <= 13'h044; addr += 13'h004) begin
      apb.access(1'b0, 12'(addr) | 12'h200, '0, data, err, ok);
      if (!ok || !err || data !== 32'h0) begin
        fail($sformatf("read of unmapped alias %h: pslverr %0d data %h", 12'(addr) | 12'h200, err, data));
      end
    end
    for (int i = 0; i < 4; i++) begin
      reg_write(12'(REG_POISON0 + 4 * i), 32'h0);
      reg_expect(12'(REG_POISON0 + 4 * i), 32'h0, 32'hFFFF_FFFF, "POISON cleared by software");
    end

    // accesses while the core domain is in reset, which returns every
    // register to its reset value
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_ECC_INJECT, 32'h0000_0304);
    fork
      pulse_reset(1, 0, 0, 0, 300.0);
      begin
        #20.0;
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID read across a core reset");
      end
    join
    slice_id = 2'd0;
    scoreboard.slice_id = 2'd0;
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset");
    reg_expect(REG_ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "ECC_INJECT after a core reset");
    reg_expect(REG_HITS, 32'h0, 32'hFFFF_FFFF, "HITS after a core reset");
    reg_expect(REG_FENCES, 32'h0, 32'hFFFF_FFFF, "FENCES after a core reset");
    wait_ready();
    reg_expect(REG_STATUS, 32'h0000_2001, 32'h0000_3FF1, "STATUS after the tag walk that follows a core reset");
    rd_sync(at(16'hA00, 700, 3));
    end_run();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic test_random();
    logic [15:0] tag;
    line_t lines [$];
    int reset_at;

    start_run(120.0);
    media.read_latency_ns  = 50.0 + real'($urandom_range(150));
    media.write_latency_ns = 100.0 + real'($urandom_range(300));
    media.jitter_ns        = 200.0;
    media.reorder          = 1'b1;
    media.ready_percent    = 80;
    dram.latency_cycles    = 8 + $urandom_range(32);
    dram.ready_percent     = 85;
    host.rsp_ready_percent = 75;
    host.random_gap_max    = 2;
    scoreboard.pool_size   = 256;
    note($sformatf("media read %0.0f ns write %0.0f ns, DRAM latency %0d cycles",
                   media.read_latency_ns, media.write_latency_ns, dram.latency_cycles));

    for (int page = 0; page < 18; page++) begin
      for (int line = 0; line < 64; line += 5) begin
        lines.push_back(at(16'hC00 + page, 800 + page % 3, line));
      end
    end
    reset_at = 500 + $urandom_range(400);
    for (int i = 0; i < 1200; i++) begin
      int pick;
      line_t line;
      pick = $urandom_range(999);
      line = lines[$urandom_range(lines.size() - 1)];
      if (pick < 500) begin
        rd(line, tag);
      end else if (pick < 930) begin
        wr(line, tag);
      end else if (pick < 970) begin
        fence(tag);
      end else if (pick < 985) begin
        rd({line[41:8], ~slice_id, line[5:0]}, tag);
      end else begin
        issue(3'(3 + $urandom_range(4)), line, 0, tag);
      end
      if (i == reset_at) begin
        wait_ns(real'($urandom_range(200)));
        if (seed % 2 == 0) begin
          pulse_reset(0, 0, 1, 0, RESET_MIN_NS);
        end else begin
          pulse_reset(0, 1, 0, 0, RESET_MIN_NS);
        end
      end
    end
    wait_quiet(100000.0);
    fence_sync();
    host.rsp_ready_percent = 100;
    read_back(lines);
    end_run();
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================
  task automatic test_review();
    logic [15:0] tag;
    logic [15:0] write_tag;
    logic [15:0] fence_tag;
    line_t lines [$];

    start_run(120.0);
    media.write_latency_ns = 300.0;

    // Writes sent count_end a waiting fence belong to the next epoch. P is dirty
    // in a closed epoch that drains slowly, W1 to P waits, the fence waits
    // behind it, and the writes to resident clean pages behind the fence
    // must not reach media count_start W1.
    for (int page = 0; page < 5; page++) begin
      rd(at(16'hB00 + page, 900 + page, 0), tag);
    end
    wait_quiet();
    wr_sync(at(16'hB00, 900, 1));
    media.write_latency_ns = 1500.0;
    fence(tag);
    #100.0;
    wr(at(16'hB00, 900, 2), write_tag);
    fence(fence_tag);
    for (int page = 1; page < 5; page++) begin
      wr(at(16'hB00 + page, 900 + page, 3), tag);
    end
    fence(tag);
    wait_quiet();
    media.write_latency_ns = 300.0;

    // A fully dirty victim needs 64 writeback entries while an earlier
    // eviction still holds its entries until slow acks.
    media.write_latency_ns = 1500.0;
    for (int set = 0; set < 2; set++) begin
      for (int page = 0; page < 4; page++) begin
        dirty_page(16'hB10 + 4 * set + page, 910 + set, 4'b1111, page);
      end
    end
    wait_quiet();
    rd(at(16'hB18, 910, 0), tag);
    rd(at(16'hB19, 911, 0), tag);
    wait_quiet();
    media.write_latency_ns = 300.0;
    fence_sync();

    // A media reset count_end the drain sent a page and count_start its acks. The
    // fence must still leave the page on media, and the page must read back
    // from media once it has been dropped as a clean victim.
    media.write_latency_ns = 1000.0;
    dirty_page(16'hB20, 920, 4'b1111, 4);
    wait_quiet();
    fence(fence_tag);
    while (media.writes < 40) begin
      @(posedge clk_media);
    end
    pulse_reset(0, 0, 1, 0, RESET_MIN_NS);
    expect_status(fence_tag, ST_OK, "fence across a media reset");
    media.write_latency_ns = 300.0;
    for (int page = 1; page < 5; page++) begin
      rd(at(16'hB20 + page, 920, 0), tag);
    end
    wait_quiet();
    for (int chunk = 0; chunk < 4; chunk++) begin
      rd(at(16'hB20, 920, chunk * 16 + 4), tag);
    end
    wait_quiet();

    // A link reset while a read misses: a new read with the same tag count_end
    // the reset gets its own data, and only once.
    media.hold_responses = 1'b1;
    if (!scoreboard.claim_tag(16'h0005)) begin
      fail("tag 5 is in use");
    end
    host.push(OP_READ, 16'h0005, at(16'hB30, 930, 1), '0, 0, 0, -1);
    #300.0;
    pulse_reset(0, 1, 0, 0, RESET_MIN_NS);
    #200.0;
    media.hold_responses = 1'b0;
    scoreboard.wait_tag(16'h0005);
    if (!scoreboard.claim_tag(16'h0005)) begin
      fail("tag 5 is in use after the link reset");
    end
    host.push(OP_READ, 16'h0005, at(16'hB31, 931, 2), '0, 0, 0, -1);
    scoreboard.wait_tag(16'h0005);
    wait_quiet();
    #2000.0;

    // the same for a fence: an old fence acknowledgement must not complete
    // a new fence with the same tag
    wr_sync(at(16'hB30, 930, 5));
    media.write_latency_ns = 1500.0;
    if (!scoreboard.claim_tag(16'h0007)) begin
      fail("tag 7 is in use");
    end
    host.push(OP_FENCE, 16'h0007, at(0, 0, 0), '0, 0, 0, -1);
    #300.0;
    pulse_reset(0, 1, 0, 0, RESET_MIN_NS);
    scoreboard.wait_tag(16'h0007);
    wr_sync(at(16'hB31, 931, 6));
    if (!scoreboard.claim_tag(16'h0007)) begin
      fail("tag 7 is in use after the link reset");
    end
    host.push(OP_FENCE, 16'h0007, at(0, 0, 0), '0, 0, 0, -1);
    expect_status(16'h0007, ST_OK, "fence with a reused tag after a link reset");
    media.write_latency_ns = 300.0;
    wait_quiet();

    // A core reset between the beats of a host write: the write is dropped
    // whole and the next write is framed correctly.
    rd_sync(at(16'hB40, 940, 0));
    begin
      int beats_earlier;
      beats_earlier = host.beats_sent;
      scoreboard.alloc_tag(tag);
      write_number++;
      host.push(OP_WRITE, tag, at(16'hB40, 940, 1), write_pattern(write_number), 0, 40, -1);
      while (host.beats_sent == beats_earlier) begin
        @(posedge clk_link);
      end
    end
    #5.0;
    pulse_reset(1, 0, 0, 0, RESET_MIN_NS);
    wr(at(16'hB41, 941, 2), tag);
    wait_ready();
    wait_quiet();
    rd_sync(at(16'hB40, 940, 1));
    rd_sync(at(16'hB41, 941, 2));

    // A core reset count_end beat 0 of a read response was taken: beat 1 still
    // comes, and the next response is framed correctly.
    rd_sync(at(16'hB42, 942, 0));
    host.hold_after_beat0 = 1'b1;
    rd(at(16'hB42, 942, 3), tag);
    while (!host.rsp_hold) begin
      @(posedge clk_link);
    end
    #2.0;
    pulse_reset(1, 0, 0, 0, RESET_MIN_NS);
    #50.0;
    host.rsp_hold = 1'b0;
    scoreboard.wait_tag(tag);
    wait_ready();
    rd_sync(at(16'hB42, 942, 3));
    wr_sync(at(16'hB42, 942, 4));
    rd_sync(at(16'hB42, 942, 4));
    fence_sync();
    end_part();
  endtask

  `include "model_cases.svh"
  `include "mutant_cases.svh"

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  initial begin : main
    txn_on    = $test$plusargs("txn");
    debug_on  = $test$plusargs("debug");
    max_errors = plusarg_int("max_errors", max_errors);
    test_name = plusarg_string("test", "");
    void'($urandom(seed));
    scoreboard.core_period_ns = core_period_ns;
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_media phase %0d",
                   test_name, seed, core_period_ns, media_phase));
    txn("RESET core 0");
    txn("RESET link 0");
    txn("RESET media 0");
    txn("RESET apb 0");
    pins_logged = 1'b1;
    case (test_name)
      "workload":     begin run_limit_ns = 40000.0;  test_workload();     end
      "drain":        begin run_limit_ns = 80000.0;  test_drain();        end
      "fill_evict":   begin run_limit_ns = 80000.0;  test_fill_evict();   end
      "fence":        begin run_limit_ns = 400000.0; test_fence();        end
      "ecc":          begin run_limit_ns = 60000.0;  test_ecc();          end
      "reset_alone":  begin run_limit_ns = 200000.0; test_reset_alone();  end
      "reset_min":    begin run_limit_ns = 150000.0; test_reset_min();    end
      "hazard":       begin run_limit_ns = 120000.0; test_hazard();       end
      "apb":          begin run_limit_ns = 60000.0;  test_apb();          end
      "random":       begin run_limit_ns = 600000.0; test_random();       end
      "review_cases": begin run_limit_ns = 100000.0; test_review();       end
      "directed":     begin
        // The review, model and mutant cases share one run, after a reset of
        // every domain between them, since the bench is held to twelve runs.
        parts_left = 2;
        run_limit_ns = 100000.0;
        test_review();
        restart_run();
        test_model_cases();
        page_read_watch = 1'b0;
        media_defaults();
        restart_run();
        run_limit_ns = 200000.0;
        test_mutant_cases();
      end
      "model_cases":  begin run_limit_ns = 400000.0; test_model_cases();  end
      "mutant_cases": begin run_limit_ns = 200000.0; test_mutant_cases(); end
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        end_run();
      end
    endcase
  end
