module store_window (
  input          core_clk,
  input  [31:0]  out_scale,
  input  [107:0] in_sum,
  input  [63:0]  in_res,
  output [815:0] window
);

  // inputs of the last four cycles, newest in the low bits
  reg [815:0] taken;

  always @(posedge core_clk)
    taken <= {taken[611:0], out_scale, in_sum, in_res};

  assign window = taken;

endmodule
