// ============================================================================
// fakeram7_2048x39.sv : behavioural model of the 2048x39 macro
// ============================================================================

// Writes replace the word, where the kit model ORs it in. A read in the
// same cycle as a write to the same address returns the old word.
// Read data is unknown after a cycle without chip enable.
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
