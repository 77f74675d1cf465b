// ============================================================================
// fakeram7_2048x39_cut.sv : tag macro cut at its array
// ============================================================================

// The array is a black box that sees the effective write, the address and
// the write data, so every write is compared and an idle cycle is not. The
// read register takes an unknown word after a cycle without chip enable, as
// the macro does, and the check lets that word take any value.
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] word;

  array_2048x39 u_array (
    .clk        (clk),
    .write      (ce_in && we_in),
    .addr       (addr_in),
    .write_data (wd_in),
    .word       (word)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module array_2048x39 (
  input  logic        clk,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] word
);
endmodule
