module ptu_out_arith (
  input             core_clk,
  input  [31:0]     out_scale,
  input  [4*27-1:0] in_sum,
  input  [4*16-1:0] in_res,
  output [4*16-1:0] out_data,
  output [3:0]      out_sat
);

  // the scale enters here: infinity becomes the largest finite value, NaN and subnormals become zero
  wire        scale_special = out_scale[30:23] == 8'hFF;
  wire        scale_zero = (out_scale[30:23] == 8'd0) | (scale_special & (out_scale[22:0] != 23'd0));
  wire [7:0]  scale_exponent = scale_special ? 8'hFE : out_scale[30:23];
  wire [23:0] scale_significand = scale_special ? 24'hFFFFFF : {1'b1, out_scale[22:0]};

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_channel
      ptu_out_channel u_channel (
        .core_clk          (core_clk),
        .in_sum            (in_sum[27*n +: 27]),
        .in_res            (in_res[16*n +: 16]),
        .scale_sign        (out_scale[31]),
        .scale_exponent    (scale_exponent),
        .scale_significand (scale_significand),
        .scale_zero        (scale_zero),
        .out_data          (out_data[16*n +: 16]),
        .out_sat           (out_sat[n])
      );
    end
  endgenerate

endmodule
