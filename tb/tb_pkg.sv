// ============================================================================
// tb_pkg.sv : testbench types, reporting and data patterns
// ============================================================================

`timescale 1ns/1ps

package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam logic [2:0] OP_READ  = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FENCE = 3'd2;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;

  localparam logic [1:0] ST_OK         = 2'd0;
  localparam logic [1:0] ST_DATA_ERR   = 2'd1;
  localparam logic [1:0] ST_MEDIA_ERR  = 2'd2;
  localparam logic [1:0] ST_DECODE_ERR = 2'd3;

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_ECC_INJECT      = 12'h010;
  localparam logic [11:0] REG_ECC_CORRECTED   = 12'h014;
  localparam logic [11:0] REG_ECC_UNCORRECTED = 12'h018;
  localparam logic [11:0] REG_POISON0         = 12'h020;
  localparam logic [11:0] REG_HITS            = 12'h030;
  localparam logic [11:0] REG_MISSES          = 12'h034;
  localparam logic [11:0] REG_FENCES          = 12'h038;
  localparam logic [11:0] REG_DRAIN_LINES     = 12'h03C;
  localparam logic [11:0] REG_EVICT_LINES     = 12'h040;
  localparam logic [11:0] REG_FRAME_ERRORS    = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h5043_0100;

  typedef logic [41:0]  line_t;
  typedef logic [511:0] data_t;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string test_name  = "";
  bit    txn_on     = 1'b0;
  bit    debug_on   = 1'b0;
  int    errors     = 0;
  int    max_errors = 20;
  bit    finishing  = 1'b0;

  function automatic real plusarg_real(string name, real value);
    real found;
    if ($value$plusargs({name, "=%f"}, found)) begin
      return found;
    end
    return value;
  endfunction

  function automatic int plusarg_int(string name, int value);
    int found;
    if ($value$plusargs({name, "=%d"}, found)) begin
      return found;
    end
    return value;
  endfunction

  function automatic string plusarg_string(string name, string value);
    string found;
    if ($value$plusargs({name, "=%s"}, found)) begin
      return found;
    end
    return value;
  endfunction

  function automatic longint now_ps();
    realtime t;
    t = $realtime;
    return longint'(t * 1000.0);
  endfunction

  // Failures are counted and printed, and the run ends after max_errors of them.
  function automatic void fail(string what);
    errors++;
    $display("ERROR %0d ps [%s] %s", now_ps(), test_name, what);
    if (errors >= max_errors && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $error("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("NOTE %0d ps [%s] %s", now_ps(), test_name, what);
  endfunction

  function automatic void txn(string what);
    if (txn_on) begin
      $display("TXN %0d %s", now_ps(), what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  // line address bits: page tag 41:19, set 18:8, slice 7:6, line in page 5:0
  function automatic line_t make_line(logic [22:0] page_tag, logic [10:0] set,
                                      logic [1:0] slice, logic [5:0] line);
    return {page_tag, set, slice, line};
  endfunction

  function automatic logic [10:0] set_of(line_t line);
    return line[18:8];
  endfunction

  function automatic logic [33:0] page_of(line_t line);
    return line[41:8];
  endfunction

  function automatic logic [1:0] slice_of(line_t line);
    return line[7:6];
  endfunction

  // --------------------------------------------------------------------------
  // Data patterns
  // --------------------------------------------------------------------------
  // Content of a media line that was never written.
  function automatic data_t media_default(line_t line);
    data_t d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = ({4'h0, line[27:0]} << 4) | 32'(i);
    end
    return d;
  endfunction

  // Host write data carries its write number, so media data can be traced
  // back to the write that produced it.
  function automatic data_t write_pattern(int unsigned seq);
    data_t d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = {4'hA, 4'(i), seq[23:0]};
    end
    return d;
  endfunction

  function automatic bit is_write_pattern(data_t d, output int unsigned seq);
    seq = {8'h00, d[23:0]};
    return d == write_pattern(seq);
  endfunction

  function automatic void debug(string what);
    if (debug_on) begin
      $display("DEBUG %0d %s", now_ps(), what);
    end
  endfunction

  function automatic string hex_line(data_t d);
    return $sformatf("%0128h", d);
  endfunction

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_READ:  return "read";
      OP_WRITE: return "write";
      OP_FENCE: return "fence";
      default:  return $sformatf("reserved%0d", op);
    endcase
  endfunction

endpackage
