// ============================================================================
// async_fifo.sv : asynchronous FIFO with Gray pointers
// ============================================================================

// Each side stops while either reset is asserted, and clears its pointers only
// once the other side is seen stopped too. A side that cleared first would
// otherwise show its peer a multi-bit pointer jump while the peer still runs.
// Writes with write_hold set stay invisible to the reader until a later write
// without it, and write_discard takes back such entries.
module async_fifo #(
  parameter  int WIDTH  = 32,
  parameter  int DEPTH  = 8,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W  = ADDR_W + 1
) (
  input  logic             scan_en,

  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_peer_rst_n,
  input  logic             write_valid,
  input  logic             write_hold,
  input  logic             write_discard,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic [PTR_W-1:0] write_used,
  output logic             write_stopped,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_peer_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [PTR_W-1:0] read_count,
  output logic [WIDTH-1:0] read_data,
  output logic             read_stopped
);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0] fill_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [PTR_W-1:0] publish_ptr;
  logic [PTR_W-1:0] write_ptr_gray;
  logic [PTR_W-1:0] read_ptr_gray;
  logic [PTR_W-1:0] read_ptr_gray_seen;
  logic [PTR_W-1:0] read_ptr_seen;
  logic             read_stopped_seen;
  logic             write_clear;
  logic             write_enable;
  logic [PTR_W-1:0] write_slot;

  // stop and clear
  always_ff @(posedge write_clk) begin
    write_stopped <= !(write_rst_n && write_peer_rst_n);
  end

  sync_cell u_read_stopped_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_stopped),
    .q     (read_stopped_seen)
  );

  assign write_clear = write_stopped && read_stopped_seen;

  // read pointer seen by the writer
  sync_cell #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk   (write_clk),
    .rst_n (!write_clear),
    .d     (read_ptr_gray),
    .q     (read_ptr_gray_seen)
  );

  assign read_ptr_seen = from_gray(read_ptr_gray_seen);

  // fill, commit and publish
  assign write_enable = write_valid && !write_stopped;
  assign write_slot   = write_discard ? commit_ptr : fill_ptr;
  assign write_used   = fill_ptr - read_ptr_seen;
  assign write_ready  = !write_stopped && !write_used[ADDR_W];

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      fill_ptr <= '0;
    end else if (write_stopped) begin
      fill_ptr <= commit_ptr;
    end else if (write_enable) begin
      fill_ptr <= write_slot + 1'b1;
    end else if (write_discard) begin
      fill_ptr <= commit_ptr;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      commit_ptr <= '0;
    end else if (write_enable && !write_hold) begin
      commit_ptr <= write_slot + 1'b1;
    end
  end

  // The published pointer steps once a cycle so that its Gray code changes
  // one bit at a time, even when a held pair is committed at once.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      publish_ptr    <= '0;
      write_ptr_gray <= '0;
    end else if (publish_ptr != commit_ptr) begin
      publish_ptr    <= publish_ptr + 1'b1;
      write_ptr_gray <= to_gray(publish_ptr + 1'b1);
    end
  end

  // storage
  logic [WIDTH-1:0] entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && (write_slot[ADDR_W-1:0] == ADDR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_word[i] = data_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr_gray_seen;
  logic [PTR_W-1:0] write_ptr_seen;
  logic             write_stopped_seen;
  logic             read_clear;
  logic [PTR_W-1:0] visible;
  logic             read_take;

  // stop and clear
  always_ff @(posedge read_clk) begin
    read_stopped <= !(read_rst_n && read_peer_rst_n);
  end

  sync_cell u_write_stopped_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_stopped),
    .q     (write_stopped_seen)
  );

  assign read_clear = read_stopped && write_stopped_seen;

  // write pointer seen by the reader
  sync_cell #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk   (read_clk),
    .rst_n (!read_clear),
    .d     (write_ptr_gray),
    .q     (write_ptr_gray_seen)
  );

  assign write_ptr_seen = from_gray(write_ptr_gray_seen);

  // pop
  assign visible    = write_ptr_seen - read_ptr;
  assign read_count = read_stopped ? '0 : visible;
  assign read_valid = !read_stopped && (visible != '0);
  assign read_take  = read_valid && read_pop;
  assign read_data  = entry_word[read_ptr[ADDR_W-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr      <= '0;
      read_ptr_gray <= '0;
    end else if (read_take) begin
      read_ptr      <= read_ptr + 1'b1;
      read_ptr_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  overflow_check : assert property (
    @(posedge write_clk) (write_valid && !write_stopped && !write_discard) |-> !write_used[ADDR_W]
  );

  underflow_check : assert property (
    @(posedge read_clk) !read_stopped |-> (visible <= PTR_W'(DEPTH))
  );

endmodule
