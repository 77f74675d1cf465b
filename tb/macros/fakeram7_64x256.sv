// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 macro
// ============================================================================

// Writes replace the word, where the kit model ORs it in. A read in the
// same cycle as a write to the same address returns the old word.
// Read data is unknown after a cycle without chip enable.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0] addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
