module pcc_slice (clk_core,
    clk_media,
    data_in,
    data_out);
 input clk_core;
 input clk_media;
 input data_in;
 output data_out;

 wire back_q;
 wire core_d;
 wire core_q;
 wire media_q;

 DFFHQNx1_ASAP7_75t_L u_core_capture (.CLK(clk_core),
    .D(core_d),
    .QN(back_q));
 DFFHQNx1_ASAP7_75t_L u_core_launch (.CLK(clk_core),
    .D(data_in),
    .QN(core_q));
 INVx1_ASAP7_75t_L u_inv (.A(media_q),
    .Y(core_d));
 DFFHQNx1_ASAP7_75t_L u_media_capture (.CLK(clk_media),
    .D(core_q),
    .QN(media_q));
 BUFx2_ASAP7_75t_L u_out (.A(back_q),
    .Y(data_out));
endmodule
