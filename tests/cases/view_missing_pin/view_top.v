// ============================================================================
// view_top.v : the small block as a macro, each port on a top port
// ============================================================================

module view_top (clk_core, clk_media, data_in, data_out);
  input  clk_core;
  input  clk_media;
  input  data_in;
  output data_out;

  pcc_slice u_slice (
    .clk_core(clk_core),
    .clk_media(clk_media),
    .data_in(data_in),
    .data_out(data_out)
  );
endmodule
