// ============================================================================
// macro_cut.sv : SRAM macros cut at their arrays
// ============================================================================

// Each array is a black box. Its inputs leave the design and are compared,
// and its word enters as an input that both designs share, so the array is
// free but the same in both. After a cycle without chip enable the read
// data is a free word of each design's own, where the macro model gives an
// unknown word.

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] word;
  logic [38:0] idle_word;
  logic [38:0] read_word;
  logic        read_done;

  // The address is compared in every cycle, so that a read in only one of
  // the designs still sees the word that the other one would see.
  array_2048x39 u_array (
    .write      (ce_in && we_in),
    .addr       (addr_in),
    .write_data ((ce_in && we_in) ? wd_in : '0),
    .word       (word)
  );

  idle_2048x39 u_idle (
    .word (idle_word)
  );

  always_ff @(posedge clk) begin
    read_done <= ce_in;
    if (ce_in) begin
      read_word <= word;
    end
  end

  assign rd_out = read_done ? read_word : idle_word;

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] word;
  logic [255:0] idle_word;
  logic [255:0] read_word;
  logic         read_done;

  array_64x256 u_array (
    .read       (ce_in),
    .write      (ce_in && we_in),
    .addr       (ce_in ? addr_in : '0),
    .write_data ((ce_in && we_in) ? wd_in : '0),
    .word       (word)
  );

  idle_64x256 u_idle (
    .word (idle_word)
  );

  always_ff @(posedge clk) begin
    read_done <= ce_in;
    if (ce_in) begin
      read_word <= word;
    end
  end

  assign rd_out = read_done ? read_word : idle_word;

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] word;
  logic [31:0] idle_word;
  logic [31:0] read_word;
  logic        read_done;

  array_256x32 u_array (
    .read       (ce_in),
    .write      (ce_in && we_in),
    .addr       (ce_in ? addr_in : '0),
    .write_data ((ce_in && we_in) ? wd_in : '0),
    .word       (word)
  );

  idle_256x32 u_idle (
    .word (idle_word)
  );

  always_ff @(posedge clk) begin
    read_done <= ce_in;
    if (ce_in) begin
      read_word <= word;
    end
  end

  assign rd_out = read_done ? read_word : idle_word;

endmodule

// ----------------------------------------------------------------------------
// Black boxes
// ----------------------------------------------------------------------------
(* blackbox *)
module array_2048x39 (
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] word
);
endmodule

(* blackbox *)
module array_64x256 (
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] word
);
endmodule

(* blackbox *)
module array_256x32 (
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] word
);
endmodule

(* blackbox *)
module idle_2048x39 (
  output logic [38:0] word
);
endmodule

(* blackbox *)
module idle_64x256 (
  output logic [255:0] word
);
endmodule

(* blackbox *)
module idle_256x32 (
  output logic [31:0] word
);
endmodule
