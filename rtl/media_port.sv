// ============================================================================
// media_port.sv : media port registers, line framing and phase
// ============================================================================

module media_port (
  input  logic         clk_media,
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         rst_media_n,
  input  logic         rst_core_n,
  input  logic         media_rst_n,
  input  logic         core_rst_n,

  // media ports, clk_media
  output logic         media_req_valid,
  input  logic         media_req_ready,
  output logic         media_req_write,
  output logic [41:0]  media_req_addr,
  output logic [7:0]   media_req_tag,
  output logic [255:0] media_req_data,
  input  logic         media_rsp_valid,
  output logic         media_rsp_ready,
  input  logic         media_rsp_ack,
  input  logic [7:0]   media_rsp_tag,
  input  logic [255:0] media_rsp_data,

  // requests from the core, clk_core
  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic         mreq_write,
  input  logic [41:0]  mreq_addr,
  input  logic [7:0]   mreq_tag,
  input  logic [255:0] mreq_data,

  // responses to the core, clk_core
  output logic         mrsp_valid,
  output logic         mrsp_ack,
  output logic [7:0]   mrsp_tag,
  output logic         mrsp_beat,
  output logic [255:0] mrsp_data,

  // status, clk_core
  output logic         media_up
);

  import pcc_pkg::*;

  localparam int QUEUE_DEPTH   = 3;
  localparam int ENTRY_W       = 2 + LINE_ADDR_W + MEDIA_TAG_W + BEAT_W;
  localparam int OUTSTANDING_W = MEDIA_TAG_W + 1;

  // --------------------------------------------------------------------------
  // Cross-domain resets
  // --------------------------------------------------------------------------
  logic core_rst_media_n;
  logic media_rst_core_n;

  reset_sync u_core_reset_media (
    .clk       (clk_media),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_media_n)
  );

  reset_sync u_media_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_media_n),
    .rst_out_n (media_rst_core_n)
  );

  // --------------------------------------------------------------------------
  // Media phase
  // --------------------------------------------------------------------------
  logic media_toggle;
  logic media_phase_sample;
  logic media_phase_prev;
  logic media_edge_next;

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      media_toggle <= 1'b0;
    end else begin
      media_toggle <= !media_toggle;
    end
  end

  // A core edge that coincides with a media edge still samples the old toggle
  // value, so the sample changes only at the core edge in mid media cycle.
  // These two flops carry no reset because they only follow the toggle.
  always_ff @(posedge clk_core) begin
    media_phase_sample <= media_toggle;
    media_phase_prev   <= media_phase_sample;
  end

  assign media_edge_next = media_phase_sample != media_phase_prev;

  // --------------------------------------------------------------------------
  // Media domain state
  // --------------------------------------------------------------------------
  logic                     media_alive;
  logic                     accepting;
  logic                     draining;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic                     expect_beat1;
  logic [1:0]               queue_head;
  logic [1:0]               queue_count;

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      media_alive     <= 1'b0;
      media_rsp_ready <= 1'b0;
    end else begin
      media_alive     <= 1'b1;
      media_rsp_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Core side of the request channel
  // --------------------------------------------------------------------------
  logic core_beat1_next;
  logic core_take;

  // A beat is taken only in the core cycle that ends on a media edge, and the
  // media side captures it at that edge.
  assign mreq_ready = media_edge_next
                      && core_rst_n
                      && media_up
                      && accepting
                      && (queue_count < 2'(QUEUE_DEPTH));
  assign core_take  = mreq_valid && mreq_ready;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_beat1_next <= 1'b0;
    end else if (core_take) begin
      core_beat1_next <= mreq_write && !core_beat1_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      media_up <= 1'b0;
    end else begin
      media_up <= media_rst_core_n && media_alive;
    end
  end

  // --------------------------------------------------------------------------
  // Line framing queue
  // --------------------------------------------------------------------------
  logic               enqueue;
  logic               lone_beat1;
  logic               dequeue;
  logic [1:0]         queue_tail;
  logic [ENTRY_W-1:0] queue_word [QUEUE_DEPTH];
  logic [ENTRY_W-1:0] head_word;
  logic               head_write;
  logic               head_beat1;
  logic               head_ready;
  logic               port_beat1;
  logic               port_take;
  logic               port_load;
  logic               port_holds_write0;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // A beat 1 whose beat 0 was lost in a media reset is dropped here.
  assign lone_beat1 = core_beat1_next && !expect_beat1;
  assign enqueue    = core_take && !lone_beat1;

  always_comb begin
    queue_tail = queue_head;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (2'(i) < queue_count) begin
        queue_tail = next_slot(queue_tail);
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic               entry_clk;
    logic [ENTRY_W-1:0] data_q;

    clock_gate u_gate (
      .clk       (clk_media),
      .enable    (enqueue && (queue_tail == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= {mreq_write, core_beat1_next, mreq_addr, mreq_tag, mreq_data};
    end

    assign queue_word[i] = data_q;
  end

  // head select, entry 0 for the unused code
  always_comb begin
    head_word = queue_word[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head == 2'(i)) begin
        head_word = queue_word[i];
      end
    end
  end

  assign head_write = head_word[ENTRY_W-1];
  assign head_beat1 = head_word[ENTRY_W-2];

  // A write beat 0 goes out only when its beat 1 is held behind it. During a
  // core reset only the beat 1 of a line already started may go out.
  assign head_ready = (queue_count != 2'd0)
                      && (!head_write || head_beat1 || (queue_count >= 2'd2))
                      && (core_rst_media_n || head_beat1);

  assign port_take         = media_req_valid && media_req_ready;
  assign port_load         = head_ready && (!media_req_valid || port_take);
  assign dequeue           = port_load;
  assign port_holds_write0 = media_req_valid && media_req_write && !port_beat1 && !port_take;

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      queue_head <= '0;
    end else if (dequeue) begin
      queue_head <= next_slot(queue_head);
    end
  end

  // A core reset empties the queue except for the beat 1 of a line whose
  // beat 0 is on the port, because the media must see whole lines.
  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      queue_count <= '0;
    end else if (!core_rst_media_n) begin
      queue_count <= port_holds_write0 ? 2'd1 : 2'd0;
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(dequeue);
    end
  end

  always_ff @(posedge clk_media) begin
    if (!media_rst_n || !core_rst_media_n) begin
      expect_beat1 <= 1'b0;
    end else if (enqueue) begin
      expect_beat1 <= mreq_write && !core_beat1_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      media_req_valid <= 1'b0;
      media_req_write <= 1'b0;
      port_beat1      <= 1'b0;
      media_req_addr  <= '0;
      media_req_tag   <= '0;
    end else if (port_load) begin
      media_req_valid <= 1'b1;
      media_req_write <= head_write;
      port_beat1      <= head_beat1;
      media_req_addr  <= head_word[BEAT_W + MEDIA_TAG_W +: LINE_ADDR_W];
      media_req_tag   <= head_word[BEAT_W +: MEDIA_TAG_W];
    end else if (port_take) begin
      media_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_media) begin
    if (port_load) begin
      media_req_data <= head_word[BEAT_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Response port registers
  // --------------------------------------------------------------------------
  logic         rsp_in_valid;
  logic         rsp_in_ack;
  logic [7:0]   rsp_in_tag;
  logic [255:0] rsp_in_data;
  logic         read_beat_odd;
  logic         request_issued;
  logic         request_retired;

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      rsp_in_valid <= 1'b0;
      rsp_in_ack   <= 1'b0;
      rsp_in_tag   <= '0;
    end else begin
      rsp_in_valid <= media_rsp_valid && media_rsp_ready;
      rsp_in_ack   <= media_rsp_ack;
      rsp_in_tag   <= media_rsp_tag;
    end
  end

  always_ff @(posedge clk_media) begin
    rsp_in_data <= media_rsp_data;
  end

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      read_beat_odd <= 1'b0;
    end else if (rsp_in_valid && !rsp_in_ack) begin
      read_beat_odd <= !read_beat_odd;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding count and core reset drain
  // --------------------------------------------------------------------------
  assign request_issued  = port_take && (!media_req_write || port_beat1);
  assign request_retired = rsp_in_valid && (rsp_in_ack || read_beat_odd);

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(request_issued) - OUTSTANDING_W'(request_retired);
    end
  end

  // Requests sent before a core reset keep their tags at the media. New
  // requests wait until all of them have answered, and those answers are
  // dropped, so that no late answer is matched to a reused tag.
  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      draining <= 1'b0;
    end else if (!core_rst_media_n) begin
      draining <= 1'b1;
    end else if (outstanding == '0 && queue_count == '0 && !media_req_valid) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk_media) begin
    if (!media_rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= core_rst_media_n && !draining;
    end
  end

  // --------------------------------------------------------------------------
  // Responses to the core
  // --------------------------------------------------------------------------
  // Each response is offered in the first core cycle of its media cycle only.
  assign mrsp_valid = rsp_in_valid && core_rst_media_n && !draining && media_up && !media_edge_next;
  assign mrsp_ack   = rsp_in_ack;
  assign mrsp_tag   = rsp_in_tag;
  assign mrsp_beat  = !rsp_in_ack && read_beat_odd;
  assign mrsp_data  = rsp_in_data;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  pair_held_check : assert property (
    @(posedge clk_media) disable iff (!media_rst_n)
    (port_load && head_write && !head_beat1) |-> queue_word[next_slot(queue_head)][ENTRY_W-2]
  );

  retire_check : assert property (
    @(posedge clk_media) disable iff (!media_rst_n)
    request_retired |-> (outstanding != '0)
  );

endmodule
