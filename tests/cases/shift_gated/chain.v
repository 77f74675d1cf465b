// ============================================================================
// chain.v : scan chain through two gated flops and a gated lockup latch
// ============================================================================

module pcc_slice (clk_core, scan_en, scan_in, gate_en, data_in, scan_out, data_out);
  input  clk_core;
  input  scan_en;
  input  scan_in;
  input  gate_en;
  input  data_in;
  output scan_out;
  output data_out;

  wire gated_clk;
  wire delayed;
  wire q0;
  wire q1;
  wire lockup_q;
  wire q2;

  TAPCELL_ASAP7_75t_L TAP_0 ();
  TAPCELL_ASAP7_75t_L TAP_1 ();

  // clock gate, whose SE is tied to scan_en
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_core), .ENA(gate_en), .SE(scan_en), .GCLK(gated_clk));

  // two flops behind the gate, then a lockup latch clocked like the second
  BUFx2_ASAP7_75t_R hold1 (.A(scan_in), .Y(delayed));
  SDFHx1_ASAP7_75t_L u_reg0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(delayed), .QN(q0));
  SDFHx1_ASAP7_75t_L u_reg1 (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  DLLx1_ASAP7_75t_L scan_lockup_0_1 (.CLK(gated_clk), .D(q1), .Q(lockup_q));

  // a free-running flop ends the chain
  SDFHx1_ASAP7_75t_L u_reg2 (.CLK(clk_core), .D(q1), .SE(scan_en), .SI(lockup_q), .QN(q2));
  INVx1_ASAP7_75t_L u_inv (.A(q2), .Y(data_out));
  BUFx2_ASAP7_75t_R out_buf (.A(q2), .Y(scan_out));
endmodule
