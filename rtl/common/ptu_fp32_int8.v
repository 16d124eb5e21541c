module ptu_fp32_int8 (
  input  [31:0] value,
  output [7:0]  integer_value
);

  // fixed point with the binary point below bit 24, for exponents -1 to 6
  wire        zero = value[30:23] < 8'd126;
  wire        saturate = value[30:23] > 8'd133;
  wire [2:0]  shift = value[25:23] + 3'd2;
  wire [30:0] fixed = {7'd0, 1'b1, value[22:0]} << shift;

  // round to nearest even
  wire        round_up = fixed[23] & ((|fixed[22:0]) | fixed[24]);
  wire [7:0]  magnitude = {1'b0, fixed[30:24]} + {7'd0, round_up};
  wire [7:0]  positive = magnitude[7] ? 8'd127 : magnitude;
  wire [7:0]  negative = 8'd0 - magnitude;

  assign integer_value = zero ? 8'd0 :
                         saturate ? (value[31] ? 8'h80 : 8'h7F) :
                         value[31] ? negative : positive;

endmodule
