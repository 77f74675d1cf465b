// ============================================================================
// media_model.sv : persistent media behind the media port
// ============================================================================

`timescale 1ns/1ps

module media_model
  import tb_pkg::*;
(
  input  logic         clk_media,
  input  logic         rst_media_n,
  input  logic         media_req_valid,
  output logic         media_req_ready,
  input  logic         media_req_write,
  input  logic [41:0]  media_req_addr,
  input  logic [7:0]   media_req_tag,
  input  logic [255:0] media_req_data,
  output logic         media_rsp_valid,
  input  logic         media_rsp_ready,
  output logic         media_rsp_ack,
  output logic [7:0]   media_rsp_tag,
  output logic [255:0] media_rsp_data
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  real read_latency_ns  = 100.0;
  real write_latency_ns = 300.0;
  real jitter_ns        = 0.0;
  int  ready_percent    = 100;
  bit  reorder          = 1'b0;
  bit  hold_responses   = 1'b0;
  int  grace_cycles     = 5;
  int  low_cycles       = 0;
  int  high_cycles      = 0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef struct {
    bit          write;
    line_t       line;
    logic [7:0]  tag;
    longint      due_ps;
    data_t       data;
  } media_request_t;

  data_t          committed [line_t];   // stored at the second beat
  bit             write_open [line_t];
  media_request_t pending [$];
  bit             tag_open [logic [7:0]];

  bit           have_beat0 = 1'b0;
  line_t        beat0_line = '0;
  logic [7:0]   beat0_tag = '0;
  logic [255:0] beat0_data = '0;

  bit           read_beat1_due = 1'b0;
  logic [7:0]   read_tag = '0;
  line_t        read_line = '0;
  logic [255:0] read_beat1 = '0;


  int unsigned  reads = 0;
  int unsigned  writes = 0;
  int unsigned  acks = 0;
  int unsigned  lost = 0;
  longint       first_write_ps = 0;
  longint       last_write_ps = 0;
  longint       write_times [$];
  bit           record_writes = 1'b0;
  line_t        read_log [$];
  longint       read_done_ps [line_t];
  int unsigned  page_reads [logic [33:0]];

  bit           was_waiting = 1'b0;
  logic         held_write = '0;
  logic [41:0]  held_addr = '0;
  logic [7:0]   held_tag = '0;
  logic [255:0] held_data = '0;

  initial begin
    media_req_ready = 1'b0;
    media_rsp_valid = 1'b0;
    media_rsp_ack   = 1'b0;
    media_rsp_tag   = '0;
    media_rsp_data  = '0;
  end

  // The result is built in a variable: a conditional return of a function
  // result read as zero in the simulator used for sign-off.
  function automatic data_t content(line_t line);
    data_t value;
    value = media_default(line);
    if (committed.exists(line)) begin
      value = committed[line];
    end
    return value;
  endfunction

  function automatic int open_requests();
    return pending.size() + (read_beat1_due ? 1 : 0);
  endfunction

  function automatic bit slice_in_reset();
    return low_cycles > grace_cycles;
  endfunction

  // Outstanding requests are lost with the reset. A write is stored once
  // both beats are in, but its acknowledgement is lost with it.
  task automatic drop_all();
    foreach (pending[i]) begin
      lost++;
      if (pending[i].write) begin
        write_open.delete(pending[i].line);
      end
    end
    pending.delete();
    tag_open.delete();
    have_beat0 = 1'b0;
    read_beat1_due = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  task automatic take_request();
    media_request_t entry;
    line_t line;
    line = media_req_addr;
    if ($isunknown({media_req_write, media_req_addr, media_req_tag})) begin
      fail("media request is unknown");
      return;
    end
    if (slice_in_reset()) begin
      fail("media request taken while the media domain is in reset");
    end

    debug($sformatf("media request write %0d addr %h tag %h data %h", media_req_write, line, media_req_tag, media_req_data));
    if (media_req_write) begin
      if (!have_beat0) begin
        have_beat0 = 1'b1;
        beat0_line = line;
        beat0_tag  = media_req_tag;
        beat0_data = media_req_data;
        return;
      end
      have_beat0 = 1'b0;
      if (line != beat0_line || media_req_tag != beat0_tag) begin
        fail($sformatf("media write beat 1 (line %h tag %h) does not match beat 0 (line %h tag %h)",
                       line, media_req_tag, beat0_line, beat0_tag));
      end
      if (write_open.exists(beat0_line)) begin
        fail($sformatf("second media write to line %h while one is outstanding", beat0_line));
      end
      if (tag_open.exists(beat0_tag)) begin
        fail($sformatf("media tag %h reused while outstanding", beat0_tag));
      end
      entry.write  = 1'b1;
      entry.line   = beat0_line;
      entry.tag    = beat0_tag;
      entry.data   = {media_req_data, beat0_data};
      entry.due_ps = now_ps() + longint'((write_latency_ns + jitter_ns * real'($urandom_range(1000)) / 1000.0) * 1000.0);
      pending.push_back(entry);
      committed[entry.line] = entry.data;
      write_open[entry.line] = 1'b1;
      tag_open[entry.tag] = 1'b1;
      writes++;
      if (record_writes) begin
        write_times.push_back(now_ps());
      end
      if (first_write_ps == 0) begin
        first_write_ps = now_ps();
      end
      last_write_ps = now_ps();
      txn($sformatf("MEDIA_WRITE addr=%h data=%s", entry.line, hex_line(entry.data)));
      pcc_tb.scoreboard.media_write_accepted(entry.line, entry.data);
      return;
    end

    if (have_beat0) begin
      fail($sformatf("media read of line %h between the beats of a write to line %h", line, beat0_line));
      have_beat0 = 1'b0;
    end
    if (tag_open.exists(media_req_tag)) begin
      fail($sformatf("media tag %h reused while outstanding", media_req_tag));
    end
    entry.write  = 1'b0;
    entry.line   = line;
    entry.tag    = media_req_tag;
    entry.data   = '0;
    entry.due_ps = now_ps() + longint'((read_latency_ns + jitter_ns * real'($urandom_range(1000)) / 1000.0) * 1000.0);
    pending.push_back(entry);
    tag_open[entry.tag] = 1'b1;
    reads++;
    read_log.push_back(line);
    page_reads[page_of(line)] = page_reads.exists(page_of(line)) ? page_reads[page_of(line)] + 1 : 1;
  endtask

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  function automatic int pick_response();
    longint now;
    int chosen;
    int due_count;
    now = now_ps();
    chosen = -1;
    due_count = 0;
    foreach (pending[i]) begin
      if (pending[i].due_ps <= now) begin
        due_count++;
        if (chosen < 0 || (!reorder && pending[i].due_ps < pending[chosen].due_ps)) begin
          chosen = i;
        end else if (reorder && $urandom_range(due_count - 1) == 0) begin
          chosen = i;
        end
      end
    end
    return chosen;
  endfunction

  task automatic present_next();
    int index;
    media_request_t entry;
    if (media_rsp_valid) begin
      debug($sformatf("media response ack %0d tag %h data %h", media_rsp_ack, media_rsp_tag, media_rsp_data));
    end
    media_rsp_valid <= 1'b0;
    media_rsp_ack   <= 1'b0;
    if (read_beat1_due) begin
      read_beat1_due = 1'b0;
      read_done_ps[read_line] = now_ps();
      media_rsp_valid <= 1'b1;
      media_rsp_ack   <= 1'b0;
      media_rsp_tag   <= read_tag;
      media_rsp_data  <= read_beat1;
      return;
    end
    if (hold_responses || !rst_media_n) begin
      return;
    end
    index = pick_response();
    if (index < 0) begin
      return;
    end
    entry = pending[index];
    pending.delete(index);
    tag_open.delete(entry.tag);
    media_rsp_valid <= 1'b1;
    media_rsp_tag   <= entry.tag;
    if (entry.write) begin
      media_rsp_ack  <= 1'b1;
      media_rsp_data <= {8{32'hA5A5_0000 | 32'(entry.tag)}};
      write_open.delete(entry.line);
      acks++;
      txn($sformatf("MEDIA_ACK addr=%h", entry.line));
      pcc_tb.scoreboard.media_write_acked(entry.line, entry.data);
    end else begin
      data_t line_data;
      line_data = content(entry.line);
      media_rsp_ack  <= 1'b0;
      media_rsp_data <= line_data[255:0];
      read_beat1_due = 1'b1;
      read_line      = entry.line;
      read_tag       = entry.tag;
      read_beat1     = line_data[511:256];
    end
  endtask

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  always @(posedge clk_media) begin
    low_cycles  = rst_media_n ? 0 : low_cycles + 1;
    high_cycles = rst_media_n ? high_cycles + 1 : 0;
    if (!rst_media_n) begin
      // The slice sees the pin three edges late, so a transfer at the first
      // edge with the pin low still took place. It is lost with the rest.
      if (low_cycles == 1 && media_req_valid === 1'b1 && media_req_ready) begin
        take_request();
      end
      drop_all();
      media_rsp_valid <= 1'b0;
      media_rsp_ack   <= 1'b0;
    end else begin
      // The slice must take every response, so one refused is reported
      // and then dropped.
      if (media_rsp_valid && media_rsp_ready !== 1'b1) begin
        fail($sformatf("media response tag %h was not taken (media_rsp_ready %b)", media_rsp_tag, media_rsp_ready));
      end
      if (media_req_valid === 1'b1 && media_req_ready) begin
        take_request();
      end
      present_next();
    end

    // request stability
    if (was_waiting && rst_media_n) begin
      if (media_req_valid !== 1'b1) begin
        fail("media_req_valid fell before its transfer");
      end else if (media_req_write !== held_write || media_req_addr !== held_addr
                   || media_req_tag !== held_tag || media_req_data !== held_data) begin
        fail("media request changed before its transfer");
      end
    end
    was_waiting = media_req_valid === 1'b1 && !media_req_ready && rst_media_n;
    held_write  = media_req_write;
    held_addr   = media_req_addr;
    held_tag    = media_req_tag;
    held_data   = media_req_data;

    // levels
    if (high_cycles > grace_cycles && media_rsp_ready !== 1'b1) begin
      fail($sformatf("media_rsp_ready is %b while the media domain is out of reset", media_rsp_ready));
    end
    if (slice_in_reset() && media_req_valid === 1'b1) begin
      fail("media_req_valid is 1 while the media domain is in reset");
    end
    if (slice_in_reset() && media_rsp_ready === 1'b1) begin
      fail("media_rsp_ready is 1 while the media domain is in reset");
    end

    media_req_ready <= rst_media_n && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

endmodule
