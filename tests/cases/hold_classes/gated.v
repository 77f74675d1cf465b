// ============================================================================
// gated.v : scan chain starting behind a clock gate, one hold cell
// ============================================================================

module pcc_slice (clk_core, scan_en, scan_in, gate_en, data_in, data_out);
  input  clk_core;
  input  scan_en;
  input  scan_in;
  input  gate_en;
  input  data_in;
  output data_out;

  wire gated_clk;
  wire delayed;
  wire q0;
  wire q1;

  TAPCELL_ASAP7_75t_L TAP_0 ();
  TAPCELL_ASAP7_75t_L TAP_1 ();

  // clock gate held open by scan_en in shift
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_core), .ENA(gate_en), .SE(scan_en), .GCLK(gated_clk));

  // the chain enters the gated register from the scan port
  SDFHx1_ASAP7_75t_L u_reg0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(delayed), .QN(q0));
  SDFHx1_ASAP7_75t_L u_reg1 (.CLK(clk_core), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_L u_inv (.A(q1), .Y(data_out));

  BUFx2_ASAP7_75t_R hold1 (.A(scan_in), .Y(delayed));
endmodule
