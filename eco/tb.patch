diff --git a/tb/README.rst b/tb/README.rst
index b61aa4a..ad204d5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,7 +56,8 @@ and 300 ns. With ``reorder`` set, any due response may go next. While
 response. The model fails the run on a second write to a line with one
 outstanding, on a reused tag, on split write framing, and on any response
 that ``media_rsp_ready`` does not take while the media domain is out of
-reset.
+reset. With ``hold_acks`` set, write acknowledgements wait and read data
+still returns.
 
 3. Checks
 =========
@@ -98,8 +99,29 @@ resets                          no transfer and no ready on a port after 6 cycle
                                 walk after rst_core_n
 port protocol                   valid and payload held until the transfer; control
                                 outputs known once the first reset has acted
+STATUS log full and             compared only where the bench knows the bit in
+writeback full                  every core cycle in which the read can sample
 =============================== ===============================================
 
+A read of STATUS samples in the core cycle that begins at the second or
+third clk_core edge after the pclk edge that takes psel and penable. The
+bench notes that pclk edge and the clk_core edges around it, and compares
+bits 14 and 15 only where the state that sets them is held, by withheld
+media acknowledgements, from a port event before the earliest of those
+cycles until the read completes. The port events are listed below.
+
+================================ ==============================================
+State                            Known from
+================================ ==============================================
+255 or 256 log entries unwalked  the acknowledgement of the write that turned
+                                 the last page dirty
+a log entry walked               the first DRAM read of the drain in the sets
+                                 of the full epoch
+16 or 32 eviction entries held   the 16th DRAM read of each victim's set
+eviction entries freed           the first media read of the fill that waits
+                                 for the victim's last acknowledgement
+================================ ==============================================
+
 A write whose response is lost in a reset may or may not have been
 applied, so both outcomes are accepted until the line is written again.
 
@@ -136,7 +158,9 @@ test=fill_evict                     critical line first; DRAM writes of a clean
 test=fence                          empty fence; fence behind a queued write (F1, P5);  DR-5, DR-6,
                                     six fences against slow media (F4, F5); fence under DR-14
                                     a hit stream with a latency bound (F8); full log
-                                    (B6)
+                                    (B6); STATUS log full at 255 and 256 unwalked
+                                    entries and after the drain walks one, under
+                                    read traffic
 test=ecc +media_phase=1             single and double tag errors on clean and dirty     DR-10, DR-9
                                     entries, with and without a fence waiting (S5, F7);
                                     POISONn written by software
@@ -159,7 +183,10 @@ test=hazard                         same line, page and set back to back (L1 to
 test=apb                            map, slave errors, read-only writes, counters,      
                                     framing errors, reserved ops and other slices,
                                     STATUS, POISONn written and read back, aliases
-                                    with address bit 9 set, access across a core reset
+                                    with address bit 9 set, access across a core reset;
+                                    STATUS writeback full with 16 and 32 eviction
+                                    entries held and after acknowledgements, under
+                                    read traffic
 test=random +seed=1                 random traffic on 18 pages in 3 sets with           DR-9
 test=random +seed=2 +media_phase=1  back-pressure, reordered media, one port reset
 test=directed +media_phase=1        three groups, every domain reset between them: one  DR-14 to DR-18,
diff --git a/tb/apb_agent.sv b/tb/apb_agent.sv
index d732024..9a4daeb 100644
--- a/tb/apb_agent.sv
+++ b/tb/apb_agent.sv
@@ -25,6 +25,9 @@ module apb_agent
   real    timeout_ns = 6000.0;
   int unsigned accesses = 0;
 
+  // pclk edge of the last access at which psel and penable were both 1
+  longint enable_edge_ps = 0;
+
   initial begin
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
@@ -72,8 +75,10 @@ module apb_agent
     next_cycle();
     apb_penable = 1'b1;
     start_ps = now_ps();
+    @(posedge pclk);
+    enable_edge_ps = now_ps();
+    #(skew_ns);
     forever begin
-      next_cycle();
       if (reset_at_edge) begin
         break;
       end
@@ -87,6 +92,7 @@ module apb_agent
         fail($sformatf("APB %s of %h got no pready in %0.0f ns", write ? "write" : "read", addr, timeout_ns));
         break;
       end
+      next_cycle();
     end
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
diff --git a/tb/media_model.sv b/tb/media_model.sv
index 7f6d115..d8bb992 100644
--- a/tb/media_model.sv
+++ b/tb/media_model.sv
@@ -31,6 +31,7 @@ module media_model
   int  ready_percent    = 100;
   bit  reorder          = 1'b0;
   bit  hold_responses   = 1'b0;
+  bit  hold_acks        = 1'b0;
   int  grace_cycles     = 5;
   int  low_cycles       = 0;
   int  high_cycles      = 0;
@@ -209,7 +210,7 @@ module media_model
     chosen = -1;
     due_count = 0;
     foreach (pending[i]) begin
-      if (pending[i].due_ps <= now) begin
+      if (pending[i].due_ps <= now && !(hold_acks && pending[i].write)) begin
         due_count++;
         if (chosen < 0 || (!reorder && pending[i].due_ps < pending[chosen].due_ps)) begin
           chosen = i;
diff --git a/tb/pcc_tests.svh b/tb/pcc_tests.svh
index 0593393..dc655f6 100644
--- a/tb/pcc_tests.svh
+++ b/tb/pcc_tests.svh
@@ -13,6 +13,7 @@
   int unsigned parts_left = 0;
   bit          traffic_on = 1'b0;
   bit          traffic_running = 1'b0;
+  bit          traffic_reads_only = 1'b0;
   line_t       traffic_lines [$];
 
   bit          dram_watch = 1'b0;
@@ -359,7 +360,7 @@
       line_t line;
       pick = $urandom_range(99);
       line = traffic_lines[$urandom_range(traffic_lines.size() - 1)];
-      if (pick < 55) begin
+      if (pick < 55 || traffic_reads_only) begin
         rd(line, tag, $urandom_range(2));
       end else if (pick < 97) begin
         wr(line, tag, $urandom_range(2));
@@ -388,6 +389,118 @@
     end
   endtask
 
+  // ==========================================================================
+  // STATUS log full and writeback full
+  // ==========================================================================
+  // recent clk_core edges, enough to cover one APB access
+  localparam int CORE_EDGES = 128;
+  longint      core_edge_ps [CORE_EDGES];
+  int unsigned core_edge_count = 0;
+
+  always @(posedge clk_core) begin
+    core_edge_ps[core_edge_count % CORE_EDGES] = now_ps();
+    core_edge_count++;
+  end
+
+  // DRAM line reads in a range of sets, which allocate writeback entries
+  // for drain and eviction lines of those sets
+  int          watch_set_low = -1;
+  int          watch_set_high = -1;
+  int unsigned watch_set_reads = 0;
+
+  always @(posedge clk_core) begin
+    if (dram_req_valid === 1'b1 && dram_req_ready === 1'b1 && dram_req_write === 1'b0
+        && int'(dram_req_addr[18:8]) >= watch_set_low && int'(dram_req_addr[18:8]) <= watch_set_high) begin
+      watch_set_reads++;
+    end
+  end
+
+  task automatic watch_sets(int low, int high);
+    watch_set_low   = low;
+    watch_set_high  = high;
+    watch_set_reads = 0;
+  endtask
+
+  task automatic wait_set_reads(int unsigned count, string what);
+    longint start;
+    start = now_ps();
+    while (watch_set_reads < count) begin
+      @(posedge clk_core);
+      if (now_ps() - start > 64'd20_000_000) begin
+        fail($sformatf("%s: %0d DRAM reads in sets %0d to %0d within 20 us, expected %0d",
+                       what, watch_set_reads, watch_set_low, watch_set_high, count));
+        return;
+      end
+    end
+  endtask
+
+  // A read of STATUS samples in the core cycle that begins at the second or
+  // third clk_core edge after the pclk edge that took psel and penable, so
+  // every cycle it can sample lies between the second and the fourth edge.
+  function automatic bit sample_window(longint enable_ps, output longint first_ps, output longint last_ps);
+    int unsigned oldest;
+    int seen;
+    first_ps = 0;
+    last_ps  = 0;
+    seen     = 0;
+    oldest   = core_edge_count > CORE_EDGES ? core_edge_count - CORE_EDGES : 0;
+    if (core_edge_count == 0 || core_edge_ps[oldest % CORE_EDGES] > enable_ps) begin
+      return 1'b0;
+    end
+    for (int unsigned i = oldest; i < core_edge_count; i++) begin
+      if (core_edge_ps[i % CORE_EDGES] > enable_ps) begin
+        seen++;
+        if (seen == 2) begin
+          first_ps = core_edge_ps[i % CORE_EDGES];
+        end
+        if (seen == 4) begin
+          last_ps = core_edge_ps[i % CORE_EDGES];
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // checks made for each bit and transition
+  int unsigned status_checks [string];
+
+  // The bit is compared only when the bench knows its value in every cycle
+  // from known_ps until the read completes. Callers hold the state that
+  // gives the value until then.
+  task automatic status_expect(int index, bit want, longint known_ps, string transition, string state);
+    logic [31:0] word;
+    longint first_ps;
+    longint last_ps;
+    string name;
+    string key;
+    name = index == STATUS_LOG_FULL ? "log full" : "writeback full";
+    key  = $sformatf("bit %0d %s", index, transition);
+    reg_read(REG_STATUS, word);
+    if (!sample_window(apb.enable_edge_ps, first_ps, last_ps)) begin
+      fail($sformatf("STATUS bit %0d (%s) %s: the sample cycle of the read cannot be placed", index, name, transition));
+      return;
+    end
+    if (first_ps < known_ps) begin
+      note($sformatf("STATUS bit %0d (%s) %s: not compared, the sample cycle may start at %0d ps, before %0d ps",
+                     index, name, transition, first_ps, known_ps));
+      return;
+    end
+    status_checks[key] = status_checks.exists(key) ? status_checks[key] + 1 : 1;
+    if (word[index] !== want) begin
+      fail($sformatf("STATUS bit %0d (%s) %s: reads %b, expected %b with %s (STATUS %h, sample cycle within %0d to %0d ps)",
+                     index, name, transition, word[index], want, state, word, first_ps, last_ps));
+    end
+  endtask
+
+  task automatic status_checked(int index, string transition);
+    string key;
+    key = $sformatf("bit %0d %s", index, transition);
+    if (!status_checks.exists(key)) begin
+      fail($sformatf("STATUS %s: no read sampled where its value is known", key));
+    end
+  endtask
+
   task automatic read_back(line_t lines[$]);
     logic [15:0] tag;
     foreach (lines[i]) begin
@@ -767,6 +880,75 @@
   // ==========================================================================
   // Run: fence
   // ==========================================================================
+  // The 260 pages from 500 on are resident and clean here. The oldest
+  // closed epoch keeps its drain writes unacknowledged, so the drain walks
+  // no entry of the next epoch while 256 pages turn dirty in it.
+  task automatic status_log_full();
+    logic [15:0] tag;
+    logic [15:0] fence_tag;
+    logic [15:0] tags [$];
+    line_t lines [$];
+    longint known_ps;
+    int writes_before;
+
+    for (int page = 0; page < 8; page++) begin
+      for (int line = 0; line < 64; line += 7) begin
+        lines.push_back(at(16'h420 + page, 220 + page, line));
+      end
+    end
+
+    // an epoch whose drain stays open
+    media.hold_acks = 1'b1;
+    wr_sync(at(16'h500 + 259, 300 + 259, 9));
+    writes_before = media.writes;
+    fence(fence_tag);
+    while (media.writes < writes_before + 16) begin
+      @(posedge clk_media);
+    end
+
+    traffic_lines = lines;
+    traffic_reads_only = 1'b1;
+    traffic_start();
+
+    // 255 and then 256 log entries
+    for (int page = 0; page < 255; page++) begin
+      wr(at(16'h500 + page, 300 + page, 9), tag);
+      tags.push_back(tag);
+    end
+    foreach (tags[i]) begin
+      scoreboard.wait_tag(tags[i]);
+    end
+    status_expect(STATUS_LOG_FULL, 1'b0, now_ps(), "clear", "255 log entries unwalked");
+    wr(at(16'h500 + 255, 300 + 255, 9), tag);
+    scoreboard.wait_tag(tag);
+    known_ps = now_ps();
+    repeat (3) begin
+      status_expect(STATUS_LOG_FULL, 1'b1, known_ps, "set", "256 log entries unwalked while the drain waits for media acknowledgements");
+    end
+    status_expect(STATUS_WB_FULL, 1'b0, known_ps, "clear", "the drain lines of the open epoch taken by media");
+
+    // The drain reads lines of the full epoch only after walking its first
+    // log entry.
+    watch_sets(300, 555);
+    media.hold_acks = 1'b0;
+    wait_set_reads(1, "drain of the epoch that filled the log");
+    known_ps = now_ps();
+    repeat (2) begin
+      status_expect(STATUS_LOG_FULL, 1'b0, known_ps, "cleared", "a log entry walked by the drain and no page turned dirty since");
+    end
+    watch_sets(-1, -1);
+
+    // read traffic until the full epoch has drained
+    fence(fence_tag);
+    scoreboard.wait_tag(fence_tag);
+    traffic_stop();
+    traffic_reads_only = 1'b0;
+    wait_quiet();
+
+    status_checked(STATUS_LOG_FULL, "set");
+    status_checked(STATUS_LOG_FULL, "cleared");
+  endtask
+
   task automatic test_fence();
     logic [15:0] tag;
     logic [15:0] write_tag;
@@ -890,6 +1072,10 @@
       end
     end
     fence_sync();
+
+    // log full, set and cleared under read traffic
+    status_log_full();
+    fence_sync();
     end_run();
   endtask
 
@@ -1413,6 +1599,68 @@
   // ==========================================================================
   // Run: apb
   // ==========================================================================
+  // Two victims, each dirty in one chunk, take 16 writeback entries apiece
+  // for their eviction lines. The media withholds write acknowledgements, so
+  // no entry is freed until the bench lets them go.
+  task automatic status_writeback_full();
+    logic [15:0] tag;
+    line_t lines [$];
+    longint known_ps;
+    int unsigned fill_reads;
+
+    // Page A01 was filled as slice 2, so the traffic leaves it alone.
+    for (int page = 0; page < 3; page += 2) begin
+      for (int line = 0; line < 64; line += 7) begin
+        lines.push_back(at(16'hA00 + page, 700 + page, line));
+      end
+    end
+    load_dirty_set(16'hA10, 710);
+    load_dirty_set(16'hA18, 711);
+
+    media.hold_acks = 1'b1;
+    traffic_lines = lines;
+    traffic_reads_only = 1'b1;
+    traffic_start();
+    status_expect(STATUS_WB_FULL, 1'b0, now_ps(), "clear", "no writeback entry allocated");
+
+    // first victim, half the entries
+    watch_sets(710, 710);
+    rd(at(16'hA14, 710, 0), tag);
+    wait_set_reads(16, "eviction of page A10");
+    known_ps = now_ps();
+    status_expect(STATUS_WB_FULL, 1'b0, known_ps, "clear", "16 of 32 entries held by eviction lines");
+
+    // second victim, every entry
+    watch_sets(711, 711);
+    rd(at(16'hA1C, 711, 0), tag);
+    wait_set_reads(16, "eviction of page A18");
+    known_ps = now_ps();
+    repeat (3) begin
+      status_expect(STATUS_WB_FULL, 1'b1, known_ps, "set", "all 32 entries held by eviction lines waiting for their acknowledgements");
+    end
+    status_expect(STATUS_LOG_FULL, 1'b0, known_ps, "clear", "few log entries unwalked");
+
+    // A read of a clean chunk of the first victim waits for the eviction's
+    // last acknowledgement, so its fill shows that 16 entries are free.
+    fill_reads = media.page_reads[page_of(at(16'hA10, 710, 0))];
+    media.hold_acks = 1'b0;
+    rd(at(16'hA10, 710, 40), tag);
+    while (media.page_reads[page_of(at(16'hA10, 710, 0))] == fill_reads) begin
+      @(posedge clk_media);
+    end
+    known_ps = now_ps();
+    repeat (2) begin
+      status_expect(STATUS_WB_FULL, 1'b0, known_ps, "cleared", "the eviction lines of page A10 acknowledged and their entries free");
+    end
+    traffic_stop();
+    traffic_reads_only = 1'b0;
+    wait_quiet();
+    watch_sets(-1, -1);
+
+    status_checked(STATUS_WB_FULL, "set");
+    status_checked(STATUS_WB_FULL, "cleared");
+  endtask
+
   task automatic test_apb();
     logic [15:0] tag;
     logic [31:0] data;
@@ -1429,7 +1677,7 @@
     // reset values and map
     reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     reg_expect(REG_CONTROL, 32'h0, 32'h0000_0003, "CONTROL after reset");
-    reg_expect(REG_STATUS, 32'h0000_2001, 32'h0000_3F01, "STATUS after reset");
+    reg_expect(REG_STATUS, 32'h0000_2001, 32'h0000_FF01, "STATUS after reset");
     foreach (unmapped[i]) begin
       apb.access(1'b0, unmapped[i], '0, data, err, ok);
       if (!ok || !err || data !== 32'h0) begin
@@ -1522,6 +1770,9 @@
     wait_quiet();
     media.write_latency_ns = 300.0;
 
+    // writeback full, set and cleared under read traffic
+    status_writeback_full();
+
     // POISON registers written by software, and aliases with bit 9 set
     // Sets 2040 to 2043 see no traffic in this run.
     for (int i = 0; i < 4; i++) begin
@@ -1560,7 +1811,7 @@
     reg_expect(REG_HITS, 32'h0, 32'hFFFF_FFFF, "HITS after a core reset");
     reg_expect(REG_FENCES, 32'h0, 32'hFFFF_FFFF, "FENCES after a core reset");
     wait_ready();
-    reg_expect(REG_STATUS, 32'h0000_2001, 32'h0000_3FF1, "STATUS after the tag walk that follows a core reset");
+    reg_expect(REG_STATUS, 32'h0000_2001, 32'h0000_FFF1, "STATUS after the tag walk that follows a core reset");
     rd_sync(at(16'hA00, 700, 3));
     end_run();
   endtask
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
index dcb91c0..427c2c1 100644
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -39,7 +39,10 @@ package tb_pkg;
   localparam logic [11:0] REG_EVICT_LINES     = 12'h040;
   localparam logic [11:0] REG_FRAME_ERRORS    = 12'h044;
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5043_0101;
+
+  localparam int STATUS_LOG_FULL = 14;
+  localparam int STATUS_WB_FULL  = 15;
 
   typedef logic [41:0]  line_t;
   typedef logic [511:0] data_t;
