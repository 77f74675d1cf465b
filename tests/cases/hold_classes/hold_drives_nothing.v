// ============================================================================
// hold_drives_nothing.v : netlist of hold_share/routed.def, hold cell unloaded
// ============================================================================

module pcc_slice (clk_core, scan_en, scan_in, data_in, data_out);
  input  clk_core;
  input  scan_en;
  input  scan_in;
  input  data_in;
  output data_out;

  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire delayed;

  TAPCELL_ASAP7_75t_L TAP_0 ();
  TAPCELL_ASAP7_75t_L TAP_1 ();

  // chain of four scan flops
  SDFHx1_ASAP7_75t_L u_reg0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_L u_reg1 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L u_reg2 (.CLK(clk_core), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L u_reg3 (.CLK(clk_core), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  INVx1_ASAP7_75t_L u_inv (.A(q3), .Y(data_out));

  // the hold cell's output was cut from u_reg1/D
  BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(delayed));
endmodule
