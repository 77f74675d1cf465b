// ============================================================================
// reset_sync.sv : reset level synchronizer, active low
// ============================================================================

// The raw reset is sampled like data, so every flop behind it stays a plain
// scan flop. Assertion and release both take three clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_in_n};
  end

  assign rst_out_n = stages[2];

endmodule
