// ============================================================================
// chain_spare.v : two scan chains, one through a spare flop
// ============================================================================

module pcc_slice (clk_core, clk_media, clk_link, pclk, scan_en, data_in, scan_in, scan_out);
  input        clk_core;
  input        clk_media;
  input        clk_link;
  input        pclk;
  input        scan_en;
  input        data_in;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire core_q0, core_q1;
  wire media_q0, spare_q, media_q1;
  wire spare_g01_00_lo;

  // chain 0
  SDFHx1_ASAP7_75t_L u_core0 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(core_q0));
  SDFHx1_ASAP7_75t_L u_core1 (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(core_q0), .QN(core_q1));
  assign scan_out[0] = core_q1;

  // chain 1, strung through a spare flop
  // The spare keeps a working clock here, so the shift itself passes and
  // only the chain trace can find it.
  SDFHx1_ASAP7_75t_L u_media0 (.CLK(clk_media), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(media_q0));
  SDFHx1_ASAP7_75t_L spare_g00_00_sdfh_1 (.CLK(clk_media), .D(data_in), .SE(scan_en), .SI(media_q0), .QN(spare_q));
  SDFHx1_ASAP7_75t_L u_media1 (.CLK(clk_media), .D(data_in), .SE(scan_en), .SI(spare_q), .QN(media_q1));
  assign scan_out[1] = media_q1;

  // unused spare flop, every input tied low
  TIELOx1_ASAP7_75t_L spare_g01_00_tielo_1 (.L(spare_g01_00_lo));
  SDFHx1_ASAP7_75t_L spare_g01_00_sdfh_1 (.CLK(spare_g01_00_lo), .D(spare_g01_00_lo), .SE(spare_g01_00_lo),
                                         .SI(spare_g01_00_lo), .QN());
endmodule
