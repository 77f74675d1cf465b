// ============================================================================
// pcc_pkg.sv : shared sizes and encodings of the slice
// ============================================================================

package pcc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LINE_ADDR_W    = 42;   // host address bits 47:6
  localparam int BEAT_W         = 256;
  localparam int HOST_HDR_W     = 64;
  localparam int RSP_HDR_W      = 32;
  localparam int TAG_W          = 16;   // host request tag
  localparam int SET_W          = 11;
  localparam int WAY_W          = 2;
  localparam int WAYS           = 4;
  localparam int LINE_IN_PAGE_W = 6;
  localparam int PAGE_TAG_W     = 23;   // host address bits 47:25
  localparam int PAGE_W         = PAGE_TAG_W + SET_W;
  localparam int EPOCH_W        = 4;
  localparam int DRAM_ADDR_W    = SET_W + WAY_W + LINE_IN_PAGE_W;
  localparam int MEDIA_TAG_W    = 8;
  localparam int TAG_DATA_W     = 32;
  localparam int TAG_ECC_W      = 7;
  localparam int TAG_ENTRY_W    = TAG_DATA_W + TAG_ECC_W;
  localparam int LOG_ENTRY_W    = 32;
  localparam int LOG_PTR_W      = 8;
  localparam int CLOSED_EPOCHS_MAX = 4;
  localparam int SETS           = 2048;

  // --------------------------------------------------------------------------
  // Queues of the core
  // --------------------------------------------------------------------------
  localparam int WQ_ENTRIES     = 4;    // wait queue
  localparam int WQ_IDX_W       = 2;
  localparam int HQ_DEPTH       = 4;    // hit queue in front of the DRAM port
  localparam int AQ_DEPTH       = 4;    // responses built in the tag pipeline
  localparam int DQ_DEPTH       = 4;    // DRAM read beats toward the host
  localparam int DRAM_TRACK     = 32;   // DRAM reads outstanding
  localparam int TABLE_ENTRIES  = 8;    // draining-page table
  localparam int TABLE_IDX_W    = 3;
  localparam int WB_IDX_W       = 6;    // wide enough for 64 entries
  localparam int FILL_SLOTS     = 32;   // fill buffer lines
  localparam int MARK_W         = 8;    // hit-queue order marks

  // --------------------------------------------------------------------------
  // Host address fields, line address bits
  // --------------------------------------------------------------------------
  localparam int LA_LINE_LSB    = 0;
  localparam int LA_CHUNK_LSB   = 4;
  localparam int LA_SLICE_LSB   = 6;
  localparam int LA_SET_LSB     = 8;
  localparam int LA_TAG_LSB     = 19;

  // --------------------------------------------------------------------------
  // Host request header
  // --------------------------------------------------------------------------
  localparam int HDR_OP_LSB    = 0;
  localparam int HDR_BEAT_BIT  = 3;
  localparam int HDR_TAG_LSB   = 6;
  localparam int HDR_ADDR_LSB  = 22;

  typedef enum logic [2:0] {
    OP_READ  = 3'd0,
    OP_WRITE = 3'd1,
    OP_FENCE = 3'd2
  } host_op_e;

  // --------------------------------------------------------------------------
  // Host response header
  // --------------------------------------------------------------------------
  localparam int RSP_TAG_LSB    = 0;
  localparam int RSP_KIND_LSB   = 16;
  localparam int RSP_STATUS_LSB = 18;
  localparam int RSP_BEAT_BIT   = 20;

  typedef enum logic [1:0] {
    KIND_READ_DATA = 2'd0,
    KIND_WRITE_ACK = 2'd1,
    KIND_FENCE_ACK = 2'd2
  } rsp_kind_e;

  typedef enum logic [1:0] {
    STATUS_OK         = 2'd0,
    STATUS_DATA_ERR   = 2'd1,
    STATUS_MEDIA_ERR  = 2'd2,
    STATUS_DECODE_ERR = 2'd3
  } rsp_status_e;

  // --------------------------------------------------------------------------
  // Tag entry fields (data bits of the 39-bit word)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [EPOCH_W-1:0]    epoch;
    logic [3:0]            dirty;
    logic                  valid;
    logic [PAGE_TAG_W-1:0] tag;
  } tag_entry_t;

  // --------------------------------------------------------------------------
  // Log entry fields
  // --------------------------------------------------------------------------
  localparam int LOG_SET_LSB   = 0;
  localparam int LOG_WAY_LSB   = 11;
  localparam int LOG_EPOCH_LSB = 13;

  // --------------------------------------------------------------------------
  // Media tags
  // --------------------------------------------------------------------------
  // [7]   0  drain write, [6:0] drain tag from a pool of 128
  // [7:6] 10 eviction write, [5:0] writeback entry
  // [7:6] 11 fill read, [5:0] line in page
  localparam int         DRAIN_TAGS = 128;
  localparam logic [1:0] MTAG_EVICT = 2'b10;
  localparam logic [1:0] MTAG_FILL  = 2'b11;

  // --------------------------------------------------------------------------
  // Slots of the tag pipeline
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    SLOT_READ         = 4'd0,
    SLOT_WRITE        = 4'd1,   // write header with beat 0
    SLOT_WDATA        = 4'd2,   // beat 1 of the write ahead of it
    SLOT_FENCE        = 4'd3,
    SLOT_BAD          = 4'd4,   // reserved op
    SLOT_FILL_DONE    = 4'd8,
    SLOT_DRAIN_LOOKUP = 4'd9,
    SLOT_DRAIN_CLEAN  = 4'd10,
    SLOT_POISON_CLEAR = 4'd11
  } slot_kind_e;

  // wait reasons, one bit each
  localparam int WAIT_ON_QUEUE = 0;   // older request of the same page or order
  localparam int WAIT_ON_FILL  = 1;   // running fill or its victim
  localparam int WAIT_ON_DRAIN = 2;   // drain, epochs or log
  localparam int WAIT_ON_WB    = 3;   // writeback lines or the forward path

  // --------------------------------------------------------------------------
  // SEC-DED (39,32), Hsiao code
  // --------------------------------------------------------------------------
  // Each data bit is covered by three check rows, every column distinct, and
  // the rows hold 13 or 14 bits each.
  localparam logic [6:0][31:0] ECC_ROWS = {
    32'hfa691a40,
    32'hd5549524,
    32'hacb24c92,
    32'h638e2389,
    32'h1f81e078,
    32'h007fe007,
    32'h00001fff
  };

  function automatic logic [TAG_ECC_W-1:0] ecc_check(input logic [TAG_DATA_W-1:0] data);
    logic [TAG_ECC_W-1:0] check;
    for (int row = 0; row < TAG_ECC_W; row++) begin
      check[row] = ^(data & ECC_ROWS[row]);
    end
    return check;
  endfunction

  function automatic logic [TAG_ENTRY_W-1:0] ecc_encode(input logic [TAG_DATA_W-1:0] data);
    return {ecc_check(data), data};
  endfunction

  function automatic logic [TAG_ECC_W-1:0] ecc_syndrome(input logic [TAG_ENTRY_W-1:0] word);
    return ecc_check(word[TAG_DATA_W-1:0]) ^ word[TAG_ENTRY_W-1:TAG_DATA_W];
  endfunction

  // data bits whose column equals the syndrome
  function automatic logic [TAG_DATA_W-1:0] ecc_flips(input logic [TAG_ECC_W-1:0] syndrome);
    logic [TAG_DATA_W-1:0] flips;
    logic [TAG_ECC_W-1:0]  column;
    for (int bit_index = 0; bit_index < TAG_DATA_W; bit_index++) begin
      for (int row = 0; row < TAG_ECC_W; row++) begin
        column[row] = ECC_ROWS[row][bit_index];
      end
      flips[bit_index] = (syndrome == column);
    end
    return flips;
  endfunction

  // syndrome of a single flipped check bit
  function automatic logic ecc_check_bit_error(input logic [TAG_ECC_W-1:0] syndrome);
    return (syndrome != '0) && ((syndrome & (syndrome - 7'd1)) == '0);
  endfunction

endpackage
