// ============================================================================
// pcc_pkg.sv : shared sizes and encodings of the slice
// ============================================================================

package pcc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LINE_ADDR_W  = 42;   // host address bits 47:6
  localparam int BEAT_W       = 256;
  localparam int HOST_HDR_W   = 64;
  localparam int RSP_HDR_W    = 32;
  localparam int TAG_W        = 16;   // host request tag
  localparam int SET_W        = 11;
  localparam int WAY_W        = 2;
  localparam int WAYS         = 4;
  localparam int LINE_IN_PAGE_W = 6;
  localparam int PAGE_TAG_W   = 23;   // host address bits 47:25
  localparam int EPOCH_W      = 4;
  localparam int DRAM_ADDR_W  = SET_W + WAY_W + LINE_IN_PAGE_W;
  localparam int MEDIA_TAG_W  = 8;
  localparam int TAG_DATA_W   = 32;
  localparam int TAG_ECC_W    = 7;
  localparam int TAG_ENTRY_W  = TAG_DATA_W + TAG_ECC_W;
  localparam int LOG_ENTRY_W  = 32;
  localparam int LOG_DEPTH    = 256;
  localparam int CLOSED_EPOCHS_MAX = 4;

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
  localparam int ENTRY_TAG_LSB   = 0;
  localparam int ENTRY_VALID_BIT = 23;
  localparam int ENTRY_DIRTY_LSB = 24;
  localparam int ENTRY_EPOCH_LSB = 28;

endpackage
