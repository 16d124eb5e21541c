module ptu_fp32_square (
  input  [15:0] value,
  output [31:0] square
);

  // a BF16 square has 16 significant bits, so it is exact in FP32
  wire        zero = value[14:7] == 8'd0;
  wire [7:0]  significand = {1'b1, value[6:0]};
  wire [15:0] full = significand * significand;
  wire [22:0] fraction = full[15] ? {full[14:0], 8'd0} : {full[13:0], 9'd0};
  wire [9:0]  exponent = {1'b0, value[14:7], 1'b0} - 10'd127 + {9'd0, full[15]};
  wire        underflow = exponent[9] | (exponent == 10'd0);
  wire        overflow = ~exponent[9] & (exponent > 10'd254);

  assign square = (zero | underflow) ? 32'd0 :
                  overflow ? 32'h7F7FFFFF :
                  {1'b0, exponent[7:0], fraction};

endmodule
