// ============================================================================
// stitched.v : eight short scan chains over four clocks
// ============================================================================

module pcc_slice (clk_core, clk_media, clk_link, pclk, scan_en, data_in, scan_in, scan_out);
  input        clk_core;
  input        clk_media;
  input        clk_link;
  input        pclk;
  input        scan_en;
  input        data_in;
  input  [7:0] scan_in;
  output [7:0] scan_out;

  wire core_q0, core_q1, core_q2;
  wire cross_q0, lockup_q, cross_q1, cross_q2;
  wire gated_clk, gated_q0, gated_q1;
  wire buffered_q0, buffered_a, buffered_b, buffered_q1, buffered_q2;
  wire tie_low;
  wire apb_q4, apb_q5, apb_q6, apb_q7, apb_r4, apb_r5, apb_r6, apb_r7;

  TIELOx1_ASAP7_75t_L u_tie (.L(tie_low));

  // chain 0, one domain
  SDFHx1_ASAP7_75t_L u_core0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(core_q0));
  SDFHx1_ASAP7_75t_L u_core1 (.CLK(clk_core), .D(core_q0), .SE(scan_en), .SI(core_q0), .QN(core_q1));
  SDFHx2_ASAP7_75t_L u_core2 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(core_q1), .QN(core_q2));
  assign scan_out[0] = core_q2;

  // chain 1, core to media through a lockup latch
  SDFHx1_ASAP7_75t_L u_cross0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(cross_q0));
  DLLx1_ASAP7_75t_L scan_lockup_1_1 (.CLK(clk_core), .D(cross_q0), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L u_cross1 (.CLK(clk_media), .D(cross_q0), .SE(scan_en), .SI(lockup_q), .QN(cross_q1));
  SDFHx1_ASAP7_75t_L u_cross2 (.CLK(clk_media), .D(data_in), .SE(scan_en), .SI(cross_q1), .QN(cross_q2));
  assign scan_out[1] = cross_q2;

  // chain 2, behind a clock gate that scan_en opens
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_link), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_gated0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(gated_q0));
  SDFHx1_ASAP7_75t_L u_gated1 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(gated_q0), .QN(gated_q1));
  assign scan_out[2] = gated_q1;

  // chain 3, through a buffer and an inverter
  SDFHx1_ASAP7_75t_L u_buffered0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(buffered_q0));
  BUFx2_ASAP7_75t_R u_buffer (.A(buffered_q0), .Y(buffered_a));
  INVx1_ASAP7_75t_SL u_inverter (.A(buffered_a), .Y(buffered_b));
  SDFHx1_ASAP7_75t_L u_buffered1 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(buffered_b), .QN(buffered_q1));
  SDFHx1_ASAP7_75t_L u_buffered2 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(buffered_q1), .QN(buffered_q2));
  assign scan_out[3] = buffered_q2;

  // chains 4 to 7, two flops each
  SDFHx1_ASAP7_75t_L u_apb4 (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(scan_in[4]), .QN(apb_q4));
  SDFHx1_ASAP7_75t_L u_apb4b (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(apb_q4), .QN(apb_r4));
  SDFHx1_ASAP7_75t_L u_apb5 (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(scan_in[5]), .QN(apb_q5));
  SDFHx1_ASAP7_75t_L u_apb5b (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(apb_q5), .QN(apb_r5));
  SDFHx1_ASAP7_75t_L u_apb6 (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(scan_in[6]), .QN(apb_q6));
  SDFHx1_ASAP7_75t_L u_apb6b (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(apb_q6), .QN(apb_r6));
  SDFHx1_ASAP7_75t_L u_apb7 (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(scan_in[7]), .QN(apb_q7));
  SDFHx1_ASAP7_75t_L u_apb7b (.CLK(pclk), .D(data_in), .SE(scan_en), .SI(apb_q7), .QN(apb_r7));
  assign scan_out[4] = apb_r4;
  assign scan_out[5] = apb_r5;
  assign scan_out[6] = apb_r6;
  assign scan_out[7] = apb_r7;
endmodule
