// ============================================================================
// scoreboard.sv : host-port checker and line history
// ============================================================================

`timescale 1ns/1ps

module scoreboard
  import tb_pkg::*;
(
  input logic         clk_link,
  input logic         rst_core_n,
  input logic         rst_link_n,
  input logic         host_req_valid,
  input logic         host_req_ready,
  input logic [255:0] host_req_data,
  input logic [63:0]  host_req_hdr,
  input logic         host_rsp_valid,
  input logic         host_rsp_ready,
  input logic [255:0] host_rsp_data,
  input logic [31:0]  host_rsp_hdr
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // A port may still move for a few cycles after a reset pin falls, while the
  // reset passes its three-stage synchronizer.
  int      grace_cycles     = 6;
  real     core_period_ns   = 1.176;
  int      tag_walk_cycles  = 2048;
  logic [1:0] slice_id      = 2'd0;
  // A fence covers every write that arrived before it, acknowledged or not.
  bit      fence_host_order = 1'b1;
  bit      allow_fence_media_err = 1'b0;
  bit      poisoned_set [logic [10:0]];

  // --------------------------------------------------------------------------
  // Requests and tags
  // --------------------------------------------------------------------------
  typedef struct {
    logic [2:0]  op;
    line_t       line;
    int unsigned order;
    longint      accept_ps;
    bit          lost;
    longint      lost_ps;
    bit          decode_err;
  } request_t;

  typedef struct {
    line_t       line;
    int unsigned order;
  } need_t;

  request_t    outstanding [logic [15:0]];
  bit          busy [logic [15:0]];
  int          pool_size = 64;
  int          pool_next = 0;
  int unsigned order_count = 0;

  int unsigned done_count  [logic [15:0]];
  logic [1:0]  last_status [logic [15:0]];
  logic [1:0]  last_kind   [logic [15:0]];
  data_t       last_data   [logic [15:0]];
  longint      last_done_ps [logic [15:0]];

  int unsigned responses = 0;
  int unsigned requests = 0;
  int unsigned frame_errors_expected = 0;
  longint      last_response_ps = 0;
  bit          record_times = 1'b0;
  longint      response_times [$];

  // --------------------------------------------------------------------------
  // Line history
  // --------------------------------------------------------------------------
  localparam byte DEFINITE = 0;
  localparam byte MAYBE    = 1;
  localparam byte DROPPED  = 2;

  typedef struct {
    int unsigned order;
    data_t       data;
    byte         state;
  } version_t;

  version_t    history [line_t][$];
  int unsigned durable [line_t];
  int unsigned acked_max [line_t];
  line_t       undurable [int unsigned];
  int unsigned fence_orders [$];
  need_t       fence_need [logic [15:0]][$];

  // --------------------------------------------------------------------------
  // Reset bookkeeping
  // --------------------------------------------------------------------------
  int unsigned core_resets = 0;
  int unsigned link_resets = 0;
  longint      core_rise_ps = 0;
  bit          walk_reported = 1'b0;

  // ==========================================================================
  // Tag pool
  // ==========================================================================
  // Pool tags are spread over all 16 bits so that every tag bit toggles.
  function automatic logic [15:0] pool_tag(int index);
    return 16'(index * 40503);
  endfunction

  function automatic bit try_alloc(output logic [15:0] tag);
    for (int i = 0; i < pool_size; i++) begin
      logic [15:0] candidate;
      candidate = pool_tag((pool_next + i) % pool_size);
      if (!busy.exists(candidate) || !busy[candidate]) begin
        busy[candidate] = 1'b1;
        pool_next = (pool_next + i + 1) % pool_size;
        tag = candidate;
        return 1'b1;
      end
    end
    tag = '0;
    return 1'b0;
  endfunction

  task automatic alloc_tag(output logic [15:0] tag);
    while (!try_alloc(tag)) begin
      @(posedge clk_link);
    end
  endtask

  function automatic bit claim_tag(logic [15:0] tag);
    if (busy.exists(tag) && busy[tag]) begin
      return 1'b0;
    end
    busy[tag] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void release_tag(logic [15:0] tag);
    busy[tag] = 1'b0;
  endfunction

  function automatic bit tag_busy(logic [15:0] tag);
    return busy.exists(tag) && busy[tag];
  endfunction

  function automatic int busy_count();
    int count;
    count = 0;
    foreach (busy[tag]) begin
      if (busy[tag]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_tag(logic [15:0] tag);
    while (tag_busy(tag)) begin
      @(posedge clk_link);
    end
  endtask

  // ==========================================================================
  // Line history
  // ==========================================================================
  function automatic void touch(line_t line);
    version_t base;
    if (!history.exists(line)) begin
      base.order = 0;
      base.data  = media_default(line);
      base.state = DEFINITE;
      history[line].push_back(base);
      durable[line] = 0;
    end
  endfunction

  function automatic void add_version(line_t line, int unsigned order, data_t data);
    version_t entry;
    touch(line);
    entry.order = order;
    entry.data  = data;
    entry.state = DEFINITE;
    history[line].push_back(entry);
  endfunction

  function automatic void set_state(line_t line, int unsigned order, byte state);
    if (!history.exists(line)) begin
      return;
    end
    for (int i = 0; i < history[line].size(); i++) begin
      if (history[line][i].order == order) begin
        history[line][i].state = state;
      end
    end
  endfunction

  // Values a read with host order `order` may return: the last definite
  // version before it, and every uncertain version after that one.
  function automatic void allowed_values(line_t line, int unsigned order,
                                         ref data_t values[$]);
    int base;
    values.delete();
    if (!history.exists(line)) begin
      values.push_back(media_default(line));
      return;
    end
    base = 0;
    for (int i = 0; i < history[line].size(); i++) begin
      if (history[line][i].order < order && history[line][i].state == DEFINITE) begin
        base = i;
      end
    end
    values.push_back(history[line][base].data);
    for (int i = base + 1; i < history[line].size(); i++) begin
      if (history[line][i].order < order && history[line][i].state == MAYBE) begin
        values.push_back(history[line][i].data);
      end
    end
  endfunction

  function automatic data_t expected_value(line_t line);
    data_t values[$];
    allowed_values(line, 32'hFFFF_FFFF, values);
    return values[0];
  endfunction

  // The version of a line that media data belongs to, newest first.
  function automatic bit find_version(line_t line, data_t data, output int unsigned order);
    order = 0;
    if (history.exists(line)) begin
      for (int i = history[line].size() - 1; i >= 0; i--) begin
        if (history[line][i].data == data) begin
          order = history[line][i].order;
          return 1'b1;
        end
      end
    end
    return data == media_default(line);
  endfunction

  // Makes every version of a line after the one on media uncertain. Used
  // where the cache's copy may be lost: a core reset or a poisoned frame.
  function automatic void fall_back_to_media(line_t line);
    int unsigned base;
    base = durable.exists(line) ? durable[line] : 0;
    for (int i = 0; i < history[line].size(); i++) begin
      if (history[line][i].order == base && history[line][i].state != DROPPED) begin
        history[line][i].state = DEFINITE;
      end else if (history[line][i].order > base && history[line][i].state == DEFINITE) begin
        history[line][i].state = MAYBE;
      end
    end
  endfunction

  // A poisoned frame loses the page's cached data, and later fences do not
  // cover the writes it held.
  function automatic void forget_page(line_t any_line);
    int unsigned order;
    foreach (history[line]) begin
      if (page_of(line) == page_of(any_line)) begin
        fall_back_to_media(line);
        if (acked_max.exists(line)) begin
          acked_max.delete(line);
        end
        for (int i = 0; i < history[line].size(); i++) begin
          order = history[line][i].order;
          if (undurable.exists(order)) begin
            undurable.delete(order);
          end
        end
      end
    end
  endfunction

  function automatic void forget_all();
    foreach (history[line]) begin
      fall_back_to_media(line);
    end
    undurable.delete();
    acked_max.delete();
    fence_orders.delete();
  endfunction

  // ==========================================================================
  // Media events
  // ==========================================================================
  function automatic void media_write_accepted(line_t line, data_t data);
    int unsigned order;
    int unsigned fence;
    int unsigned earlier;
    bit have_fence;
    if (!find_version(line, data, order)) begin
      fail($sformatf("media write to line %h carries data that no host write to the line produced: %s",
                     line, hex_line(data)));
      return;
    end

    // epoch order
    have_fence = 1'b0;
    fence = 0;
    for (int i = fence_orders.size() - 1; i >= 0; i--) begin
      if (fence_orders[i] < order) begin
        fence = fence_orders[i];
        have_fence = 1'b1;
        break;
      end
    end
    if (have_fence && undurable.first(earlier)) begin
      do begin
        if (earlier >= fence) begin
          break;
        end
        if (undurable[earlier] != line) begin
          fail($sformatf("epoch order: media took line %h (host write #%0d, after the fence #%0d) while host write #%0d to line %h, before that fence, is not on media",
                         line, order, fence, earlier, undurable[earlier]));
          break;
        end
      end while (undurable.next(earlier));
    end
  endfunction

  function automatic void media_write_acked(line_t line, data_t data);
    int unsigned order;
    if (!find_version(line, data, order)) begin
      return;
    end
    touch(line);
    if (order < durable[line]) begin
      fail($sformatf("media line %h went back from host write #%0d to #%0d",
                     line, durable[line], order));
    end
    durable[line] = order;
    for (int i = 0; i < history[line].size(); i++) begin
      if (history[line][i].order <= order && undurable.exists(history[line][i].order)) begin
        undurable.delete(history[line][i].order);
      end
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  function automatic void request_accepted(logic [2:0] op, logic [15:0] tag,
                                           line_t line, data_t data);
    request_t entry;
    order_count++;
    requests++;
    txn($sformatf("REQ %s tag=%h addr=%h data=%s", op_name(op), tag, line,
                  op == OP_WRITE ? hex_line(data) : "0"));
    if (outstanding.exists(tag)) begin
      fail($sformatf("host tag %h reused while its request is outstanding", tag));
    end
    busy[tag] = 1'b1;
    entry.op         = op;
    entry.line       = line;
    entry.order      = order_count;
    entry.accept_ps  = now_ps();
    entry.lost       = 1'b0;
    entry.lost_ps    = 0;
    if (!rst_core_n || !rst_link_n) begin
      entry.lost    = 1'b1;
      entry.lost_ps = now_ps();
    end
    entry.decode_err = op > OP_FENCE || slice_of(line) != slice_id;
    outstanding[tag] = entry;

    if (op == OP_WRITE && !entry.decode_err) begin
      add_version(line, order_count, data);
      undurable[order_count] = line;
    end

    if (op == OP_FENCE && !entry.decode_err) begin
      fence_orders.push_back(order_count);
      fence_need[tag].delete();
      foreach (acked_max[acked_line]) begin
        need_t need;
        need.line  = acked_line;
        need.order = acked_max[acked_line];
        fence_need[tag].push_back(need);
      end
    end
  endfunction

  function automatic void check_fence(logic [15:0] tag, request_t entry);
    int unsigned earlier;
    for (int i = 0; i < fence_need[tag].size(); i++) begin
      need_t need;
      need = fence_need[tag][i];
      if (!durable.exists(need.line) || durable[need.line] < need.order) begin
        fail($sformatf("fence %h acknowledged, but line %h holds host write #%0d on media, not the acknowledged write #%0d",
                       tag, need.line, durable.exists(need.line) ? durable[need.line] : 0, need.order));
        return;
      end
    end
    if (fence_host_order && undurable.first(earlier) && earlier < entry.order) begin
      fail($sformatf("fence %h (host order #%0d) acknowledged, but host write #%0d to line %h before it is not on media",
                     tag, entry.order, earlier, undurable[earlier]));
    end
  endfunction

  function automatic void check_read(logic [15:0] tag, request_t entry, data_t data);
    data_t values[$];
    allowed_values(entry.line, entry.order, values);
    foreach (values[i]) begin
      if (values[i] === data) begin
        return;
      end
    end
    fail($sformatf("read %h of line %h (host order #%0d) returned\n  %s\n  expected %s%s",
                   tag, entry.line, entry.order, hex_line(data), hex_line(values[0]),
                   values.size() > 1 ? $sformatf(" or one of %0d uncertain versions", values.size() - 1) : ""));
  endfunction

  function automatic void response_done(logic [15:0] tag, logic [1:0] kind,
                                        logic [1:0] status, data_t data, bit cut);
    request_t entry;
    logic [1:0] want_kind;
    responses++;
    last_response_ps = now_ps();
    if (record_times) begin
      response_times.push_back(now_ps());
    end
    txn($sformatf("RSP kind=%0d status=%0d tag=%h data=%s", kind, status, tag,
                  kind == KIND_READ ? hex_line(data) : "0"));
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response kind %0d status %0d with tag %h, which has no request outstanding",
                     kind, status, tag));
      return;
    end
    entry = outstanding[tag];
    outstanding.delete(tag);
    busy[tag] = 1'b0;
    done_count[tag] = done_count.exists(tag) ? done_count[tag] + 1 : 1;
    last_status[tag]  = status;
    last_kind[tag]    = kind;
    last_data[tag]    = data;
    last_done_ps[tag] = now_ps();

    case (entry.op)
      OP_READ:  want_kind = KIND_READ;
      OP_WRITE: want_kind = KIND_WRITE;
      OP_FENCE: want_kind = KIND_FENCE;
      default:  want_kind = KIND_WRITE;
    endcase
    if (kind != want_kind) begin
      fail($sformatf("%s %h of line %h answered with kind %0d", op_name(entry.op), tag, entry.line, kind));
    end

    // status
    if (entry.decode_err) begin
      if (status != ST_DECODE_ERR) begin
        fail($sformatf("%s %h to line %h (slice %0d, CONTROL.slice_id %0d) answered with status %0d, not DECODE_ERR",
                       op_name(entry.op), tag, entry.line, slice_of(entry.line), slice_id, status));
      end
    end else if (status == ST_DECODE_ERR) begin
      fail($sformatf("%s %h to line %h answered with DECODE_ERR", op_name(entry.op), tag, entry.line));
    end else if (status == ST_DATA_ERR && !(entry.op != OP_FENCE && poisoned_set.exists(set_of(entry.line)))) begin
      fail($sformatf("%s %h to line %h (set %h, no poisoned way known) answered with DATA_ERR",
                     op_name(entry.op), tag, entry.line, set_of(entry.line)));
    end else if (status == ST_MEDIA_ERR && !(entry.op == OP_FENCE && allow_fence_media_err)
                 && !(entry.op == OP_READ && cut)) begin
      fail($sformatf("%s %h to line %h answered with MEDIA_ERR", op_name(entry.op), tag, entry.line));
    end

    // effect
    case (entry.op)
      OP_READ: begin
        if (status == ST_OK) begin
          check_read(tag, entry, data);
        end else if (data !== '0 && !cut) begin
          fail($sformatf("read %h answered with status %0d and non-zero data", tag, status));
        end
      end
      OP_WRITE: begin
        if (status == ST_OK) begin
          if (!acked_max.exists(entry.line) || acked_max[entry.line] < entry.order) begin
            acked_max[entry.line] = entry.order;
          end
        end else if (!entry.decode_err) begin
          set_state(entry.line, entry.order, DROPPED);
          if (undurable.exists(entry.order)) begin
            undurable.delete(entry.order);
          end
        end
      end
      OP_FENCE: begin
        if (!entry.decode_err) begin
          foreach (outstanding[other]) begin
            if (outstanding[other].op == OP_FENCE && !outstanding[other].decode_err
                && !outstanding[other].lost && outstanding[other].order < entry.order) begin
              fail($sformatf("fence %h acknowledged before the earlier fence %h", tag, other));
              break;
            end
          end
        end
        if (status == ST_OK && !entry.decode_err) begin
          check_fence(tag, entry);
        end
        fence_need.delete(tag);
      end
      default: ;
    endcase
  endfunction

  // Requests outstanding when a reset falls are lost. Their responses may
  // still appear during the grace time, and a lost write may or may not
  // have taken effect.
  function automatic void lose_outstanding();
    foreach (outstanding[tag]) begin
      if (!outstanding[tag].lost) begin
        outstanding[tag].lost    = 1'b1;
        outstanding[tag].lost_ps = now_ps();
      end
    end
  endfunction

  function automatic void drop_lost(logic [15:0] tag);
    request_t entry;
    entry = outstanding[tag];
    if (entry.op == OP_WRITE && !entry.decode_err) begin
      set_state(entry.line, entry.order, MAYBE);
      if (undurable.exists(entry.order)) begin
        undurable.delete(entry.order);
      end
    end
    // A lost fence closed no epoch, so it bounds no later write either.
    if (entry.op == OP_FENCE) begin
      fence_need.delete(tag);
      for (int i = 0; i < fence_orders.size(); i++) begin
        if (fence_orders[i] == entry.order) begin
          fence_orders.delete(i);
          break;
        end
      end
    end
    outstanding.delete(tag);
    busy[tag] = 1'b0;
  endfunction

  function automatic int outstanding_count();
    return outstanding.num();
  endfunction

  // ==========================================================================
  // Host port monitor
  // ==========================================================================
  bit          have_beat0 = 1'b0;
  logic [15:0] beat0_tag = '0;
  line_t       beat0_line = '0;
  logic [255:0] beat0_data = '0;
  int unsigned beat0_resets = 0;

  bit          rsp_open = 1'b0;
  logic [15:0] rsp_tag = '0;
  logic [1:0]  rsp_status = '0;
  logic [255:0] rsp_data0 = '0;
  int unsigned rsp_core_resets = 0;

  // Reset pins are counted in link cycles, so that a pin edge in the same
  // step as a clock edge is seen the same way by every check.
  int link_low_cycles = 0;
  int core_low_cycles = 0;
  logic [15:0] leaving [$];

  function automatic bit link_side_in_reset();
    return link_low_cycles > grace_cycles || core_low_cycles > grace_cycles;
  endfunction

  function automatic bit in_tag_walk();
    return rst_core_n && core_resets > 0
        && now_ps() - core_rise_ps < longint'(real'(tag_walk_cycles) * core_period_ns * 1000.0);
  endfunction

  always @(negedge rst_core_n) begin
    core_resets++;
    walk_reported = 1'b0;
    lose_outstanding();
    forget_all();
  end

  always @(posedge rst_core_n) begin
    core_rise_ps = now_ps();
  end

  always @(negedge rst_link_n) begin
    link_resets++;
    lose_outstanding();
    rsp_open = 1'b0;
  end

  always @(posedge clk_link) begin
    longint now;
    now = now_ps();
    link_low_cycles = rst_link_n ? 0 : link_low_cycles + 1;
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;

    // lost requests leave after the grace time
    leaving.delete();
    foreach (outstanding[tag]) begin
      if (outstanding[tag].lost && now - outstanding[tag].lost_ps > longint'(grace_cycles) * 1000
          && !(rsp_open && rsp_tag == tag)) begin
        leaving.push_back(tag);
      end
    end
    foreach (leaving[i]) begin
      drop_lost(leaving[i]);
    end

    // levels during reset and the tag walk
    if (link_side_in_reset() && host_req_ready === 1'b1) begin
      fail("host_req_ready is 1 while the link or core domain is in reset");
    end
    if (link_low_cycles > grace_cycles && host_rsp_valid === 1'b1) begin
      fail("host_rsp_valid is 1 while the link domain is in reset");
    end
    if (in_tag_walk() && host_req_ready === 1'b1 && !walk_reported) begin
      walk_reported = 1'b1;
      fail($sformatf("host_req_ready rose %0d ps after the core reset, within the %0d-cycle tag walk",
                     now - core_rise_ps, tag_walk_cycles));
    end

    if (host_req_valid === 1'b1 && host_req_ready === 1'b1) begin
      request_beat();
    end
    if (host_rsp_valid === 1'b1 && host_rsp_ready === 1'b1) begin
      response_beat();
    end
  end

  task automatic request_beat();
    logic [2:0]  op;
    logic        beat;
    logic [15:0] tag;
    line_t       line;
    op   = host_req_hdr[2:0];
    beat = host_req_hdr[3];
    tag  = host_req_hdr[21:6];
    line = host_req_hdr[63:22];
    if ($isunknown(host_req_hdr)) begin
      fail("host request header is unknown");
    end

    if (op == OP_WRITE && beat == 1'b1) begin
      if (!have_beat0) begin
        frame_errors_expected++;
        return;
      end
      have_beat0 = 1'b0;
      if (beat0_resets != core_resets + link_resets) begin
        busy[beat0_tag] = 1'b0;
        return;
      end
      request_accepted(OP_WRITE, beat0_tag, beat0_line, {host_req_data, beat0_data});
      return;
    end

    if (have_beat0) begin
      have_beat0 = 1'b0;
      busy[beat0_tag] = 1'b0;
      if (beat0_resets == core_resets + link_resets) begin
        frame_errors_expected++;
      end
    end

    if (op == OP_WRITE) begin
      have_beat0   = 1'b1;
      beat0_tag    = tag;
      beat0_line   = line;
      beat0_data   = host_req_data;
      beat0_resets = core_resets + link_resets;
      busy[tag]    = 1'b1;
      return;
    end
    request_accepted(op, tag, line, '0);
  endtask

  task automatic response_beat();
    logic [15:0] tag;
    logic [1:0]  kind;
    logic [1:0]  status;
    logic        beat;
    tag    = host_rsp_hdr[15:0];
    kind   = host_rsp_hdr[17:16];
    status = host_rsp_hdr[19:18];
    beat   = host_rsp_hdr[20];
    if ($isunknown(host_rsp_hdr) || $isunknown(host_rsp_data)) begin
      fail($sformatf("host response is unknown: header %h", host_rsp_hdr));
      return;
    end
    if (host_rsp_hdr[31:21] != '0) begin
      fail($sformatf("host response header %h has reserved bits set", host_rsp_hdr));
    end

    if (rsp_open) begin
      rsp_open = 1'b0;
      if (kind != KIND_READ || beat != 1'b1 || tag != rsp_tag) begin
        fail($sformatf("response beat 0 of read %h was followed by kind %0d beat %0d tag %h",
                       rsp_tag, kind, beat, tag));
        return;
      end
      if (status != rsp_status && !(status == ST_MEDIA_ERR && rsp_core_resets != core_resets)) begin
        fail($sformatf("read %h has status %0d on beat 0 and %0d on beat 1", tag, rsp_status, status));
      end
      response_done(tag, kind, status, {host_rsp_data, rsp_data0}, rsp_core_resets != core_resets);
      return;
    end

    if (link_side_in_reset()) begin
      fail($sformatf("host response tag %h taken while the link or core domain is in reset", tag));
    end
    if (beat != 1'b0) begin
      fail($sformatf("host response tag %h kind %0d starts with beat 1", tag, kind));
      return;
    end
    case (kind)
      KIND_READ: begin
        rsp_open        = 1'b1;
        rsp_tag         = tag;
        rsp_status      = status;
        rsp_data0       = host_rsp_data;
        rsp_core_resets = core_resets;
      end
      KIND_WRITE, KIND_FENCE: begin
        if (host_rsp_data != '0) begin
          fail($sformatf("acknowledgement kind %0d tag %h carries non-zero data", kind, tag));
        end
        response_done(tag, kind, status, '0, 1'b0);
      end
      default: begin
        fail($sformatf("host response tag %h has reserved kind 3", tag));
      end
    endcase
  endtask

  // ==========================================================================
  // Response stability
  // ==========================================================================
  logic         rsp_waiting = 1'b0;
  logic [31:0]  rsp_hdr_held = '0;
  logic [255:0] rsp_data_held = '0;

  always @(posedge clk_link) begin
    if (rsp_waiting && rst_link_n && rst_core_n) begin
      if (host_rsp_valid !== 1'b1) begin
        fail($sformatf("host_rsp_valid fell before its transfer (tag %h)", rsp_hdr_held[15:0]));
      end else if (host_rsp_hdr !== rsp_hdr_held || host_rsp_data !== rsp_data_held) begin
        fail($sformatf("host response changed before its transfer (tag %h)", rsp_hdr_held[15:0]));
      end
    end
    rsp_waiting   = host_rsp_valid === 1'b1 && host_rsp_ready !== 1'b1 && rst_link_n && rst_core_n;
    rsp_hdr_held  = host_rsp_hdr;
    rsp_data_held = host_rsp_data;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  function automatic void final_check();
    if (outstanding.num() != 0) begin
      foreach (outstanding[tag]) begin
        fail($sformatf("%s %h to line %h (accepted at %0d ps) has no response",
                       op_name(outstanding[tag].op), tag, outstanding[tag].line, outstanding[tag].accept_ps));
        break;
      end
      fail($sformatf("%0d requests have no response", outstanding.num()));
    end
    if (rsp_open) begin
      fail($sformatf("read %h has beat 0 of its response but no beat 1", rsp_tag));
    end
  endfunction

endmodule
