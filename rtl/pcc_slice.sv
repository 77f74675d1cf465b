// ============================================================================
// pcc_slice.sv : persistent DRAM-cache controller slice, top level
// ============================================================================

module pcc_slice
  import pcc_pkg::*;
#(
  parameter int WB_ENTRIES = 32
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_media,
  input  logic         clk_link,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         rst_media_n,
  input  logic         rst_link_n,
  input  logic         rst_apb_n,

  // host request, clk_link
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [255:0] host_req_data,
  input  logic [63:0]  host_req_hdr,

  // host response, clk_link
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [255:0] host_rsp_data,
  output logic [31:0]  host_rsp_hdr,

  // DRAM-cache request, clk_core
  output logic         dram_req_valid,
  input  logic         dram_req_ready,
  output logic         dram_req_write,
  output logic [18:0]  dram_req_addr,
  output logic [255:0] dram_req_data,

  // DRAM-cache response, clk_core
  input  logic         dram_rsp_valid,
  output logic         dram_rsp_ready,
  input  logic [255:0] dram_rsp_data,

  // media request, clk_media
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic         media_req_write,
  output logic [41:0]  media_req_addr,
  output logic [7:0]   media_req_tag,
  output logic [255:0] media_req_data,

  // media response, clk_media
  input  logic         media_rsp_valid,
  output logic         media_rsp_ready,
  input  logic         media_rsp_ack,
  input  logic [7:0]   media_rsp_tag,
  input  logic [255:0] media_rsp_data,

  // APB, pclk
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets, each in its own domain
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic media_rst_n;
  logic link_rst_n;
  logic apb_rst_n;

  reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_media_rst (
    .clk       (clk_media),
    .rst_in_n  (rst_media_n),
    .rst_out_n (media_rst_n)
  );

  reset_sync u_link_rst (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .rst_out_n (link_rst_n)
  );

  reset_sync u_apb_rst (
    .clk       (pclk),
    .rst_in_n  (rst_apb_n),
    .rst_out_n (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Nets between the units
  // --------------------------------------------------------------------------
  // host link
  logic                     req_valid;
  logic                     req_ready;
  logic [HOST_HDR_W-1:0]    req_hdr;
  logic [BEAT_W-1:0]        req_data;
  logic                     rsp_valid;
  logic                     rsp_ready;
  logic [RSP_HDR_W-1:0]     rsp_hdr;
  logic [BEAT_W-1:0]        rsp_data;
  logic                     link_in_reset;
  logic                     core_accept;
  logic                     frame_error;

  // media port
  logic                     mreq_valid;
  logic                     mreq_ready;
  logic                     mreq_write;
  logic [LINE_ADDR_W-1:0]   mreq_addr;
  logic [MEDIA_TAG_W-1:0]   mreq_tag;
  logic [BEAT_W-1:0]        mreq_data;
  logic                     mrsp_valid;
  logic                     mrsp_ack;
  logic [MEDIA_TAG_W-1:0]   mrsp_tag;
  logic                     mrsp_beat;
  logic [BEAT_W-1:0]        mrsp_data;
  logic                     media_up;

  // configuration and events
  logic [1:0]               cfg_slice_id;
  logic                     inject_armed;
  logic                     inject_double;
  logic [5:0]               inject_bit_a;
  logic [5:0]               inject_bit_b;
  logic                     inject_taken;
  logic [3:0]               poison_valid;
  logic [3:0][SET_W-1:0]    poison_set;
  logic [3:0][WAY_W-1:0]    poison_way;
  logic                     poison_log;
  logic [SET_W-1:0]         poison_log_set;
  logic [WAY_W-1:0]         poison_log_way;
  logic                     ev_hit;
  logic                     ev_miss;
  logic                     ev_fence;
  logic                     ev_drain_line;
  logic                     ev_evict_line;
  logic                     ev_corrected;
  logic                     ev_uncorrected;
  logic                     drain_active;

  // ingress and tag pipeline
  logic                                   host_valid;
  slot_kind_e                             host_kind;
  logic                                   host_decode_err;
  logic [TAG_W-1:0]                       host_tag;
  logic [LINE_ADDR_W-1:0]                 host_addr;
  logic [BEAT_W-1:0]                      host_data;
  logic                                   host_replay;
  logic [WQ_IDX_W-1:0]                    host_qidx;
  logic                                   host_grant;
  logic                                   host_issue;
  logic [WQ_ENTRIES-1:0]                  wq_valid;
  logic [WQ_ENTRIES-1:0][PAGE_W-1:0]      wq_page;
  logic [WQ_ENTRIES-1:0]                  wq_write;
  logic [WQ_ENTRIES-1:0]                  wq_fence;
  logic [WQ_ENTRIES-1:0][WQ_ENTRIES-1:0]  wq_older;
  logic [WQ_IDX_W:0]                      wq_free;
  logic                                   out_valid;
  logic                                   out_wait;
  logic                                   out_ready;
  logic [3:0]                             out_reason;
  slot_kind_e                             out_kind;
  logic                                   out_replay;
  logic [WQ_IDX_W-1:0]                    out_qidx;
  logic [TAG_W-1:0]                       out_tag;
  logic [LINE_ADDR_W-1:0]                 out_addr;
  logic [BEAT_W-1:0]                      out_data;
  logic [3:0]                             wake;
  logic                                   tags_ready;

  // hit queue and DRAM reads
  logic                     hq_push;
  logic                     hq_write;
  logic                     hq_last;
  logic [DRAM_ADDR_W-1:0]   hq_addr;
  logic [BEAT_W-1:0]        hq_data;
  logic [TAG_W-1:0]         hq_tag;
  logic [2:0]               hq_free;
  logic [MARK_W-1:0]        hq_pushed;
  logic [MARK_W-1:0]        hq_issued;
  logic                     er_valid;
  logic [DRAM_ADDR_W-1:0]   er_addr;
  logic [WB_IDX_W-1:0]      er_idx;
  logic                     er_take;
  logic                     fw_valid;
  logic [DRAM_ADDR_W-1:0]   fw_addr;
  logic [BEAT_W-1:0]        fw_data0;
  logic [BEAT_W-1:0]        fw_data1;
  logic                     fw_take;
  logic                     fw_beat1_pending;
  logic                     dw_valid;
  logic                     dw_beat;
  logic [WB_IDX_W-1:0]      dw_idx;
  logic [BEAT_W-1:0]        dw_data;
  logic                     hr_valid;
  logic                     hr_beat;
  logic [TAG_W-1:0]         hr_tag;
  logic [BEAT_W-1:0]        hr_data;
  logic [2:0]               dq_room;

  // responses
  logic                     aq_push;
  logic [TAG_W-1:0]         aq_tag;
  rsp_kind_e                aq_kind;
  rsp_status_e              aq_status;
  logic                     aq_two_beats;
  logic [2:0]               aq_free;
  logic                     fwd_req;
  logic [WB_IDX_W-1:0]      fwd_idx;
  logic [TAG_W-1:0]         fwd_tag;
  logic                     fwd_busy;
  logic                     fwd_valid;
  logic [TAG_W-1:0]         fwd_rsp_tag;
  logic [BEAT_W-1:0]        fwd_data0;
  logic [BEAT_W-1:0]        fwd_data1;
  logic                     fwd_done;
  logic                     crit_valid;
  logic [TAG_W-1:0]         crit_tag;
  logic [BEAT_W-1:0]        crit_data0;
  logic [BEAT_W-1:0]        crit_data1;
  logic                     crit_done;
  logic                     fack_valid;
  logic [TAG_W-1:0]         fack_tag;
  rsp_status_e              fack_status;
  logic                     fack_ready;

  // writeback buffer and draining-page table
  logic [PAGE_W-1:0]                      lookup_page;
  logic [LINE_IN_PAGE_W-1:0]              lookup_line;
  logic                                   wb_page_hit;
  logic                                   wb_line_hit;
  logic [WB_IDX_W-1:0]                    wb_line_idx;
  logic                                   wb_event;
  logic                                   table_event;
  logic [TABLE_ENTRIES-1:0]               tbl_valid;
  logic [TABLE_ENTRIES-1:0][SET_W-1:0]    tbl_set;
  logic [TABLE_ENTRIES-1:0][WAY_W-1:0]    tbl_way;
  logic                                   table_free;
  logic                                   table_empty;
  logic                                   dp_valid;
  logic [SET_W-1:0]                       dp_set;
  logic [PAGE_TAG_W-1:0]                  dp_tag;
  logic                                   clean_req;
  logic [TABLE_IDX_W-1:0]                 clean_idx;
  logic [SET_W-1:0]                       clean_set;
  logic [WAY_W-1:0]                       clean_way;
  logic [PAGE_TAG_W-1:0]                  clean_tag;
  logic [EPOCH_W-1:0]                     clean_epoch;
  logic                                   clean_grant;
  logic                                   clean_done;
  logic [TABLE_IDX_W-1:0]                 clean_done_idx;
  logic                                   evict_req;
  logic [PAGE_W-1:0]                      evict_page;
  logic [LINE_IN_PAGE_W-1:0]              evict_line;
  logic [DRAM_ADDR_W-1:0]                 evict_dram_addr;
  logic                                   evict_accept;
  logic                                   evict_read_pending;
  logic                                   evict_held;
  logic                                   evict_busy;
  logic                                   fill_mreq_valid;
  logic [LINE_ADDR_W-1:0]                 fill_mreq_addr;
  logic [MEDIA_TAG_W-1:0]                 fill_mreq_tag;
  logic                                   fill_mreq_ready;

  // drain walk and epochs
  logic                     lookup_req;
  logic [SET_W-1:0]         lookup_set;
  logic [WAY_W-1:0]         lookup_way;
  logic [EPOCH_W-1:0]       lookup_epoch;
  logic                     lookup_grant;
  logic                     lookup_done;
  logic                     lookup_match;
  logic                     lookup_poison;
  logic [SET_W-1:0]         lookup_done_set;
  logic [WAY_W-1:0]         lookup_done_way;
  logic [PAGE_TAG_W-1:0]    lookup_done_tag;
  logic [3:0]               lookup_done_dirty;
  logic [EPOCH_W-1:0]       lookup_done_epoch;
  logic [EPOCH_W-1:0]       cur_epoch;
  logic [EPOCH_W-1:0]       oldest_epoch;
  logic [2:0]               closed_epochs;
  logic                     log_full;
  logic                     epoch_closing;
  logic                     epoch_event;
  logic                     fence_close;
  logic [TAG_W-1:0]         fence_tag;
  logic                     log_append;
  logic [SET_W-1:0]         log_set;
  logic [WAY_W-1:0]         log_way;
  logic [EPOCH_W-1:0]       log_epoch;

  // fill
  logic                     fill_busy;
  logic [SET_W-1:0]         fill_set;
  logic [PAGE_TAG_W-1:0]    fill_tag;
  logic [WAY_W-1:0]         fill_way;
  logic                     victim_valid;
  logic [PAGE_TAG_W-1:0]    victim_tag;
  logic                     fill_start;
  logic [LINE_ADDR_W-1:0]   fill_start_addr;
  logic [WAY_W-1:0]         fill_start_way;
  logic                     fill_start_victim_valid;
  logic [PAGE_TAG_W-1:0]    fill_start_victim_tag;
  logic [3:0]               fill_start_victim_dirty;
  logic                     fill_start_read;
  logic [TAG_W-1:0]         fill_start_host_tag;
  logic                     fill_done_req;
  logic [SET_W-1:0]         fill_done_set;
  logic [WAY_W-1:0]         fill_done_way;
  logic [PAGE_TAG_W-1:0]    fill_done_tag;
  logic                     fill_done_grant;
  logic                     fill_done_ack;

  // --------------------------------------------------------------------------
  // Periphery
  // --------------------------------------------------------------------------
  host_link_if u_host_link (
    .clk_link       (clk_link),
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .rst_link_n     (rst_link_n),
    .rst_core_n     (rst_core_n),
    .link_rst_n     (link_rst_n),
    .core_rst_n     (core_rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_req_hdr   (host_req_hdr),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_data  (host_rsp_data),
    .host_rsp_hdr   (host_rsp_hdr),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_hdr        (req_hdr),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_hdr        (rsp_hdr),
    .rsp_data       (rsp_data),
    .link_in_reset  (link_in_reset),
    .core_accept    (core_accept),
    .frame_error    (frame_error)
  );

  media_port u_media_port (
    .clk_media       (clk_media),
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .rst_media_n     (rst_media_n),
    .rst_core_n      (rst_core_n),
    .media_rst_n     (media_rst_n),
    .core_rst_n      (core_rst_n),
    .media_req_valid (media_req_valid),
    .media_req_ready (media_req_ready),
    .media_req_write (media_req_write),
    .media_req_addr  (media_req_addr),
    .media_req_tag   (media_req_tag),
    .media_req_data  (media_req_data),
    .media_rsp_valid (media_rsp_valid),
    .media_rsp_ready (media_rsp_ready),
    .media_rsp_ack   (media_rsp_ack),
    .media_rsp_tag   (media_rsp_tag),
    .media_rsp_data  (media_rsp_data),
    .mreq_valid      (mreq_valid),
    .mreq_ready      (mreq_ready),
    .mreq_write      (mreq_write),
    .mreq_addr       (mreq_addr),
    .mreq_tag        (mreq_tag),
    .mreq_data       (mreq_data),
    .mrsp_valid      (mrsp_valid),
    .mrsp_ack        (mrsp_ack),
    .mrsp_tag        (mrsp_tag),
    .mrsp_beat       (mrsp_beat),
    .mrsp_data       (mrsp_data),
    .media_up        (media_up)
  );

  apb_regs u_apb (
    .pclk             (pclk),
    .clk_core         (clk_core),
    .scan_en          (scan_en),
    .rst_apb_n        (rst_apb_n),
    .rst_core_n       (rst_core_n),
    .apb_rst_n        (apb_rst_n),
    .core_rst_n       (core_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_slice_id     (cfg_slice_id),
    .inject_armed     (inject_armed),
    .inject_double    (inject_double),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_taken     (inject_taken),
    .poison_valid     (poison_valid),
    .poison_set       (poison_set),
    .poison_way       (poison_way),
    .poison_log       (poison_log),
    .poison_log_set   (poison_log_set),
    .poison_log_way   (poison_log_way),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_fence         (ev_fence),
    .ev_drain_line    (ev_drain_line),
    .ev_evict_line    (ev_evict_line),
    .ev_corrected     (ev_corrected),
    .ev_uncorrected   (ev_uncorrected),
    .ev_frame_error   (frame_error),
    .st_tags_ready    (tags_ready),
    .st_epoch         (cur_epoch),
    .st_closed_epochs (closed_epochs),
    .st_drain_active  (drain_active),
    .st_fill_active   (fill_busy),
    .st_media_up      (media_up)
  );

  // --------------------------------------------------------------------------
  // Core units
  // --------------------------------------------------------------------------
  req_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_hdr         (req_hdr),
    .req_data        (req_data),
    .cfg_slice_id    (cfg_slice_id),
    .tags_ready      (tags_ready),
    .link_in_reset   (link_in_reset),
    .host_valid      (host_valid),
    .host_kind       (host_kind),
    .host_decode_err (host_decode_err),
    .host_tag        (host_tag),
    .host_addr       (host_addr),
    .host_data       (host_data),
    .host_replay     (host_replay),
    .host_qidx       (host_qidx),
    .host_grant      (host_grant),
    .host_issue      (host_issue),
    .wq_valid        (wq_valid),
    .wq_page         (wq_page),
    .wq_write        (wq_write),
    .wq_fence        (wq_fence),
    .wq_older        (wq_older),
    .wq_free         (wq_free),
    .out_valid       (out_valid),
    .out_wait        (out_wait),
    .out_ready       (out_ready),
    .out_reason      (out_reason),
    .out_kind        (out_kind),
    .out_replay      (out_replay),
    .out_qidx        (out_qidx),
    .out_tag         (out_tag),
    .out_addr        (out_addr),
    .out_data        (out_data),
    .wake            (wake)
  );

  tag_pipe u_tag_pipe (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .host_valid              (host_valid),
    .host_kind               (host_kind),
    .host_decode_err         (host_decode_err),
    .host_tag                (host_tag),
    .host_addr               (host_addr),
    .host_data               (host_data),
    .host_replay             (host_replay),
    .host_qidx               (host_qidx),
    .host_grant              (host_grant),
    .wq_valid                (wq_valid),
    .wq_page                 (wq_page),
    .wq_write                (wq_write),
    .wq_fence                (wq_fence),
    .wq_older                (wq_older),
    .wq_free                 (wq_free),
    .out_valid               (out_valid),
    .out_wait                (out_wait),
    .out_ready               (out_ready),
    .out_reason              (out_reason),
    .out_kind                (out_kind),
    .out_replay              (out_replay),
    .out_qidx                (out_qidx),
    .out_tag                 (out_tag),
    .out_addr                (out_addr),
    .out_data                (out_data),
    .wake                    (wake),
    .tags_ready              (tags_ready),
    .hq_push                 (hq_push),
    .hq_write                (hq_write),
    .hq_last                 (hq_last),
    .hq_addr                 (hq_addr),
    .hq_data                 (hq_data),
    .hq_tag                  (hq_tag),
    .hq_free                 (hq_free),
    .aq_push                 (aq_push),
    .aq_tag                  (aq_tag),
    .aq_kind                 (aq_kind),
    .aq_status               (aq_status),
    .aq_two_beats            (aq_two_beats),
    .aq_free                 (aq_free),
    .lookup_page             (lookup_page),
    .lookup_line             (lookup_line),
    .wb_page_hit             (wb_page_hit),
    .wb_line_hit             (wb_line_hit),
    .wb_line_idx             (wb_line_idx),
    .fwd_req                 (fwd_req),
    .fwd_idx                 (fwd_idx),
    .fwd_tag                 (fwd_tag),
    .fwd_busy                (fwd_busy),
    .wb_event                (wb_event),
    .table_event             (table_event),
    .tbl_valid               (tbl_valid),
    .tbl_set                 (tbl_set),
    .tbl_way                 (tbl_way),
    .dp_valid                (dp_valid),
    .dp_set                  (dp_set),
    .dp_tag                  (dp_tag),
    .clean_req               (clean_req),
    .clean_idx               (clean_idx),
    .clean_set               (clean_set),
    .clean_way               (clean_way),
    .clean_tag               (clean_tag),
    .clean_epoch             (clean_epoch),
    .clean_grant             (clean_grant),
    .clean_done              (clean_done),
    .clean_done_idx          (clean_done_idx),
    .lookup_req              (lookup_req),
    .lookup_set              (lookup_set),
    .lookup_way              (lookup_way),
    .lookup_epoch            (lookup_epoch),
    .lookup_grant            (lookup_grant),
    .lookup_done             (lookup_done),
    .lookup_match            (lookup_match),
    .lookup_poison           (lookup_poison),
    .lookup_done_set         (lookup_done_set),
    .lookup_done_way         (lookup_done_way),
    .lookup_done_tag         (lookup_done_tag),
    .lookup_done_dirty       (lookup_done_dirty),
    .lookup_done_epoch       (lookup_done_epoch),
    .cur_epoch               (cur_epoch),
    .oldest_epoch            (oldest_epoch),
    .closed_epochs           (closed_epochs),
    .log_full                (log_full),
    .epoch_closing           (epoch_closing),
    .epoch_event             (epoch_event),
    .fence_close             (fence_close),
    .fence_tag               (fence_tag),
    .log_append              (log_append),
    .log_set                 (log_set),
    .log_way                 (log_way),
    .log_epoch               (log_epoch),
    .fill_busy               (fill_busy),
    .fill_set                (fill_set),
    .fill_tag                (fill_tag),
    .fill_way                (fill_way),
    .victim_valid            (victim_valid),
    .victim_tag              (victim_tag),
    .fill_start              (fill_start),
    .fill_start_addr         (fill_start_addr),
    .fill_start_way          (fill_start_way),
    .fill_start_victim_valid (fill_start_victim_valid),
    .fill_start_victim_tag   (fill_start_victim_tag),
    .fill_start_victim_dirty (fill_start_victim_dirty),
    .fill_start_read         (fill_start_read),
    .fill_start_host_tag     (fill_start_host_tag),
    .fill_done_req           (fill_done_req),
    .fill_done_set           (fill_done_set),
    .fill_done_way           (fill_done_way),
    .fill_done_tag           (fill_done_tag),
    .fill_done_grant         (fill_done_grant),
    .fill_done_ack           (fill_done_ack),
    .inject_armed            (inject_armed),
    .inject_double           (inject_double),
    .inject_bit_a            (inject_bit_a),
    .inject_bit_b            (inject_bit_b),
    .inject_taken            (inject_taken),
    .poison_valid            (poison_valid),
    .poison_set              (poison_set),
    .poison_way              (poison_way),
    .poison_log              (poison_log),
    .poison_log_set          (poison_log_set),
    .poison_log_way          (poison_log_way),
    .ev_hit                  (ev_hit),
    .ev_miss                 (ev_miss),
    .ev_corrected            (ev_corrected),
    .ev_uncorrected          (ev_uncorrected)
  );

  wb_buffer #(
    .WB_ENTRIES (WB_ENTRIES)
  ) u_wb (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .cfg_slice_id      (cfg_slice_id),
    .media_up          (media_up),
    .lookup_page       (lookup_page),
    .lookup_line       (lookup_line),
    .wb_page_hit       (wb_page_hit),
    .wb_line_hit       (wb_line_hit),
    .wb_line_idx       (wb_line_idx),
    .fwd_req           (fwd_req),
    .fwd_idx           (fwd_idx),
    .fwd_tag           (fwd_tag),
    .fwd_busy          (fwd_busy),
    .fwd_valid         (fwd_valid),
    .fwd_rsp_tag       (fwd_rsp_tag),
    .fwd_data0         (fwd_data0),
    .fwd_data1         (fwd_data1),
    .fwd_done          (fwd_done),
    .wb_event          (wb_event),
    .table_event       (table_event),
    .evict_req         (evict_req),
    .evict_page        (evict_page),
    .evict_line        (evict_line),
    .evict_dram_addr   (evict_dram_addr),
    .evict_accept      (evict_accept),
    .evict_read_pending (evict_read_pending),
    .evict_held        (evict_held),
    .lookup_done       (lookup_done),
    .lookup_match      (lookup_match),
    .lookup_done_set   (lookup_done_set),
    .lookup_done_way   (lookup_done_way),
    .lookup_done_tag   (lookup_done_tag),
    .lookup_done_dirty (lookup_done_dirty),
    .lookup_done_epoch (lookup_done_epoch),
    .hq_pushed         (hq_pushed),
    .hq_issued         (hq_issued),
    .tbl_valid         (tbl_valid),
    .tbl_set           (tbl_set),
    .tbl_way           (tbl_way),
    .table_free        (table_free),
    .table_empty       (table_empty),
    .dp_valid          (dp_valid),
    .dp_set            (dp_set),
    .dp_tag            (dp_tag),
    .clean_req         (clean_req),
    .clean_idx         (clean_idx),
    .clean_set         (clean_set),
    .clean_way         (clean_way),
    .clean_tag         (clean_tag),
    .clean_epoch       (clean_epoch),
    .clean_grant       (clean_grant),
    .clean_done        (clean_done),
    .clean_done_idx    (clean_done_idx),
    .er_valid          (er_valid),
    .er_addr           (er_addr),
    .er_idx            (er_idx),
    .er_take           (er_take),
    .dw_valid          (dw_valid),
    .dw_beat           (dw_beat),
    .dw_idx            (dw_idx),
    .dw_data           (dw_data),
    .fill_mreq_valid   (fill_mreq_valid),
    .fill_mreq_addr    (fill_mreq_addr),
    .fill_mreq_tag     (fill_mreq_tag),
    .fill_mreq_ready   (fill_mreq_ready),
    .mreq_valid        (mreq_valid),
    .mreq_ready        (mreq_ready),
    .mreq_write        (mreq_write),
    .mreq_addr         (mreq_addr),
    .mreq_tag          (mreq_tag),
    .mreq_data         (mreq_data),
    .mrsp_valid        (mrsp_valid),
    .mrsp_ack          (mrsp_ack),
    .mrsp_tag          (mrsp_tag),
    .ev_drain_line     (ev_drain_line),
    .ev_evict_line     (ev_evict_line)
  );

  fill_engine u_fill_engine (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .media_up                (media_up),
    .fill_start              (fill_start),
    .fill_start_addr         (fill_start_addr),
    .fill_start_way          (fill_start_way),
    .fill_start_victim_valid (fill_start_victim_valid),
    .fill_start_victim_tag   (fill_start_victim_tag),
    .fill_start_victim_dirty (fill_start_victim_dirty),
    .fill_start_read         (fill_start_read),
    .fill_start_host_tag     (fill_start_host_tag),
    .hq_pushed               (hq_pushed),
    .hq_issued               (hq_issued),
    .fill_busy               (fill_busy),
    .fill_set                (fill_set),
    .fill_tag                (fill_tag),
    .fill_way                (fill_way),
    .victim_valid            (victim_valid),
    .victim_tag              (victim_tag),
    .evict_busy              (evict_busy),
    .fill_done_req           (fill_done_req),
    .fill_done_set           (fill_done_set),
    .fill_done_way           (fill_done_way),
    .fill_done_tag           (fill_done_tag),
    .fill_done_grant         (fill_done_grant),
    .fill_done_ack           (fill_done_ack),
    .evict_req               (evict_req),
    .evict_page              (evict_page),
    .evict_line_out          (evict_line),
    .evict_dram_addr         (evict_dram_addr),
    .evict_accept            (evict_accept),
    .evict_read_pending      (evict_read_pending),
    .fill_mreq_valid         (fill_mreq_valid),
    .fill_mreq_addr          (fill_mreq_addr),
    .fill_mreq_tag           (fill_mreq_tag),
    .fill_mreq_ready         (fill_mreq_ready),
    .mrsp_valid              (mrsp_valid),
    .mrsp_ack                (mrsp_ack),
    .mrsp_tag                (mrsp_tag),
    .mrsp_beat               (mrsp_beat),
    .mrsp_data               (mrsp_data),
    .fw_valid                (fw_valid),
    .fw_addr                 (fw_addr),
    .fw_data0                (fw_data0),
    .fw_data1                (fw_data1),
    .fw_take                 (fw_take),
    .fw_beat1_pending        (fw_beat1_pending),
    .crit_valid              (crit_valid),
    .crit_tag                (crit_tag),
    .crit_data0              (crit_data0),
    .crit_data1              (crit_data1),
    .crit_done               (crit_done)
  );

  epoch_drain u_drain (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fence_close   (fence_close),
    .fence_tag     (fence_tag),
    .log_append    (log_append),
    .log_set       (log_set),
    .log_way       (log_way),
    .log_epoch     (log_epoch),
    .cur_epoch     (cur_epoch),
    .oldest_epoch  (oldest_epoch),
    .closed_epochs (closed_epochs),
    .log_full      (log_full),
    .epoch_closing (epoch_closing),
    .epoch_event   (epoch_event),
    .lookup_req    (lookup_req),
    .lookup_set    (lookup_set),
    .lookup_way    (lookup_way),
    .lookup_epoch  (lookup_epoch),
    .lookup_grant  (lookup_grant),
    .lookup_done   (lookup_done),
    .lookup_poison (lookup_poison),
    .table_free    (table_free),
    .table_empty   (table_empty),
    .evict_busy    (evict_busy),
    .evict_held    (evict_held),
    .fill_start              (fill_start),
    .fill_start_victim_dirty (fill_start_victim_dirty),
    .fack_valid    (fack_valid),
    .fack_tag      (fack_tag),
    .fack_status   (fack_status),
    .fack_ready    (fack_ready),
    .drain_active  (drain_active),
    .ev_fence      (ev_fence)
  );

  dram_port u_dram_port (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .dram_req_valid (dram_req_valid),
    .dram_req_ready (dram_req_ready),
    .dram_req_write (dram_req_write),
    .dram_req_addr  (dram_req_addr),
    .dram_req_data  (dram_req_data),
    .dram_rsp_valid (dram_rsp_valid),
    .dram_rsp_ready (dram_rsp_ready),
    .dram_rsp_data  (dram_rsp_data),
    .hq_push        (hq_push),
    .hq_write       (hq_write),
    .hq_last        (hq_last),
    .hq_addr        (hq_addr),
    .hq_data        (hq_data),
    .hq_tag         (hq_tag),
    .hq_free        (hq_free),
    .hq_pushed      (hq_pushed),
    .hq_issued      (hq_issued),
    .er_valid       (er_valid),
    .er_addr        (er_addr),
    .er_idx         (er_idx),
    .er_take        (er_take),
    .fw_valid       (fw_valid),
    .fw_addr        (fw_addr),
    .fw_data0       (fw_data0),
    .fw_data1       (fw_data1),
    .fw_take        (fw_take),
    .fw_beat1_pending (fw_beat1_pending),
    .dw_valid       (dw_valid),
    .dw_beat        (dw_beat),
    .dw_idx         (dw_idx),
    .dw_data        (dw_data),
    .hr_valid       (hr_valid),
    .hr_beat        (hr_beat),
    .hr_tag         (hr_tag),
    .hr_data        (hr_data),
    .dq_room        (dq_room)
  );

  rsp_merge u_rsp_merge (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_hdr       (rsp_hdr),
    .rsp_data      (rsp_data),
    .hr_valid      (hr_valid),
    .hr_beat       (hr_beat),
    .hr_tag        (hr_tag),
    .hr_data       (hr_data),
    .dq_room       (dq_room),
    .aq_push       (aq_push),
    .aq_tag        (aq_tag),
    .aq_kind       (aq_kind),
    .aq_status     (aq_status),
    .aq_two_beats  (aq_two_beats),
    .aq_free       (aq_free),
    .fwd_valid     (fwd_valid),
    .fwd_rsp_tag   (fwd_rsp_tag),
    .fwd_data0     (fwd_data0),
    .fwd_data1     (fwd_data1),
    .fwd_done      (fwd_done),
    .crit_valid    (crit_valid),
    .crit_tag      (crit_tag),
    .crit_data0    (crit_data0),
    .crit_data1    (crit_data1),
    .crit_done     (crit_done),
    .fack_valid    (fack_valid),
    .fack_tag      (fack_tag),
    .fack_status   (fack_status),
    .fack_ready    (fack_ready),
    .link_in_reset (link_in_reset),
    .tags_ready    (tags_ready),
    .host_issue    (host_issue),
    .core_accept   (core_accept)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
