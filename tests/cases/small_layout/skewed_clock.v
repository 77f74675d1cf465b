// ============================================================================
// skewed_clock.v : the good netlist with a late media clock branch
// ============================================================================

module pcc_slice (clk_core, clk_media, data_in, data_out);
  input  clk_core;
  input  clk_media;
  input  data_in;
  output data_out;

  wire core_q;
  wire media_q;
  wire back_q;
  wire core_d;
  wire [12:0] media_delay;

  // Thirteen buffers hold back the media capture clock by over 100 ps at
  // every corner, so skew, crossing arrival and hold all fail.
  BUFx2_ASAP7_75t_L u_delay0 (.A(clk_media), .Y(media_delay[0]));
  BUFx2_ASAP7_75t_L u_delay1 (.A(media_delay[0]), .Y(media_delay[1]));
  BUFx2_ASAP7_75t_L u_delay2 (.A(media_delay[1]), .Y(media_delay[2]));
  BUFx2_ASAP7_75t_L u_delay3 (.A(media_delay[2]), .Y(media_delay[3]));
  BUFx2_ASAP7_75t_L u_delay4 (.A(media_delay[3]), .Y(media_delay[4]));
  BUFx2_ASAP7_75t_L u_delay5 (.A(media_delay[4]), .Y(media_delay[5]));
  BUFx2_ASAP7_75t_L u_delay6 (.A(media_delay[5]), .Y(media_delay[6]));
  BUFx2_ASAP7_75t_L u_delay7 (.A(media_delay[6]), .Y(media_delay[7]));
  BUFx2_ASAP7_75t_L u_delay8 (.A(media_delay[7]), .Y(media_delay[8]));
  BUFx2_ASAP7_75t_L u_delay9 (.A(media_delay[8]), .Y(media_delay[9]));
  BUFx2_ASAP7_75t_L u_delay10 (.A(media_delay[9]), .Y(media_delay[10]));
  BUFx2_ASAP7_75t_L u_delay11 (.A(media_delay[10]), .Y(media_delay[11]));
  BUFx2_ASAP7_75t_L u_delay12 (.A(media_delay[11]), .Y(media_delay[12]));

  DFFHQNx1_ASAP7_75t_L u_core_launch (.CLK(clk_core), .D(data_in), .QN(core_q));
  DFFHQNx1_ASAP7_75t_L u_media_capture (.CLK(media_delay[12]), .D(core_q), .QN(media_q));
  DFFHQNx1_ASAP7_75t_L u_media_near (.CLK(clk_media), .D(media_q), .QN(back_q));
  DFFHQNx1_ASAP7_75t_L u_core_capture (.CLK(clk_core), .D(core_d), .QN());
  INVx1_ASAP7_75t_L u_inv (.A(media_q), .Y(core_d));
  BUFx2_ASAP7_75t_L u_out (.A(back_q), .Y(data_out));
endmodule
