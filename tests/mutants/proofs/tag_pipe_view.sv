// ============================================================================
// tag_pipe_view.sv : tag pipeline results seen only where they are used
// ============================================================================

// Each result below is read by its consumer only in a cycle in which its
// valid is 1, so it is compared only then and its own port is dropped.
module t2_way3_view
  import pcc_pkg::*;
(
  input  logic                  t2_valid,
  input  tag_entry_t            entry,
  input  logic [3:0]            flags,
  input  logic                  lookup_done,
  input  logic [5:0]            lookup_flags,
  input  logic [PAGE_TAG_W-1:0] lookup_tag,
  input  logic                  hq_push,
  input  logic [DRAM_ADDR_W-1:0] hq_addr,
  input  logic                  log_append,
  input  logic [WAY_W-1:0]      log_way,
  input  logic                  fill_start,
  input  logic [WAY_W+PAGE_TAG_W+4:0] fill_victim,
  input  logic                  out_valid,
  input  logic [5:0]            out_flags
);

  (* keep *) tag_entry_t                   view_entry;
  (* keep *) logic [3:0]                   view_flags;
  (* keep *) logic [5:0]                   view_lookup_flags;
  (* keep *) logic [PAGE_TAG_W-1:0]        view_lookup_tag;
  (* keep *) logic [DRAM_ADDR_W-1:0]       view_hq_addr;
  (* keep *) logic [WAY_W-1:0]             view_log_way;
  (* keep *) logic [WAY_W+PAGE_TAG_W+4:0]  view_fill_victim;
  (* keep *) logic [5:0]                   view_out_flags;

  assign view_entry        = t2_valid ? entry : '0;
  assign view_flags        = t2_valid ? flags : '0;
  assign view_lookup_flags = lookup_done ? lookup_flags : '0;
  assign view_lookup_tag   = lookup_done ? lookup_tag : '0;
  assign view_hq_addr      = hq_push ? hq_addr : '0;
  assign view_log_way      = log_append ? log_way : '0;
  assign view_fill_victim  = fill_start ? fill_victim : '0;
  assign view_out_flags    = out_valid ? out_flags : '0;

endmodule

bind tag_pipe t2_way3_view u_way3_view (
  .t2_valid     (t2_valid),
  .entry        (t2_entry[3]),
  .flags        ({t2_single[3], t2_double[3], t2_poison[3], t2_tag_eq[3]}),
  .lookup_done  (lookup_done),
  .lookup_flags ({lookup_match, lookup_poison, lookup_done_dirty}),
  .lookup_tag   (lookup_done_tag),
  .hq_push      (hq_push),
  .hq_addr      (hq_addr),
  .log_append   (log_append),
  .log_way      (log_way),
  .fill_start   (fill_start),
  .fill_victim  ({fill_start_way, fill_start_victim_valid, fill_start_victim_tag, fill_start_victim_dirty}),
  .out_valid    (out_valid),
  .out_flags    ({out_wait, out_ready, out_reason})
);
