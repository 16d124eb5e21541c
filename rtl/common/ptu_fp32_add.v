module ptu_fp32_add (
  input         core_clk,
  input  [31:0] a,
  input  [31:0] b,
  output [31:0] sum
);

  // sum is combinational in the second cycle after a and b, for the caller to register

  // order the operands by magnitude, subnormals read as zero
  wire [30:0] a_key = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  wire [30:0] b_key = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  wire        a_larger = a_key >= b_key;
  wire [7:0]  a_minus_b = a_key[30:23] - b_key[30:23];
  wire [7:0]  b_minus_a = b_key[30:23] - a_key[30:23];
  wire [7:0]  distance = a_larger ? a_minus_b : b_minus_a;
  wire [30:0] large_key = a_larger ? a_key : b_key;
  wire [30:0] small_key = a_larger ? b_key : a_key;
  wire [23:0] small_significand = {small_key[30:23] != 8'd0, small_key[22:0]};

  // align the smaller operand, keeping guard, round and sticky
  wire [4:0]  shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  wire [56:0] aligned = {small_significand, 33'd0} >> shift;

  reg  [23:0] large_1;
  reg  [25:0] small_1;
  reg         sticky_1;
  reg  [7:0]  exponent_1;
  reg         sign_1;
  reg         subtract_1;

  always @(posedge core_clk) begin
    large_1 <= {large_key[30:23] != 8'd0, large_key[22:0]};
    small_1 <= aligned[56:31];
    sticky_1 <= |aligned[30:0];
    exponent_1 <= large_key[30:23];
    sign_1 <= a_larger ? a[31] : b[31];
    subtract_1 <= a[31] ^ b[31];
  end

  // add or subtract, the larger operand first so the result is never negative
  wire [27:0] large_wide = {1'b0, large_1, 3'b000};
  wire [27:0] small_wide = {1'b0, small_1, sticky_1};
  wire [27:0] total = subtract_1 ? large_wide - small_wide : large_wide + small_wide;
  wire        total_zero;
  wire [4:0]  total_zeros;

  ptu_fp32_lzc u_lzc (
    .value ({total[26:0], 5'd0}),
    .zero  (total_zero),
    .count (total_zeros)
  );

  reg  [27:0] total_2;
  reg         zero_2;
  reg  [4:0]  zeros_2;
  reg  [7:0]  exponent_2;
  reg         sign_2;

  always @(posedge core_clk) begin
    total_2 <= total;
    zero_2 <= total_zero & ~total[27];
    zeros_2 <= total_zeros;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
  end

  // normalize
  wire [26:0] shifted = total_2[26:0] << zeros_2;
  wire [23:0] kept = total_2[27] ? total_2[27:4] : shifted[26:3];
  wire        guard = total_2[27] ? total_2[3] : shifted[2];
  wire        sticky = total_2[27] ? |total_2[2:0] : |shifted[1:0];
  wire [9:0]  exponent = total_2[27] ? {2'b00, exponent_2} + 10'd1 : {2'b00, exponent_2} - {5'd0, zeros_2};

  // round to nearest even, then flush or saturate
  wire        round_up = guard & (sticky | kept[0]);
  wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
  wire [9:0]  exponent_rounded = exponent + {9'd0, rounded[24]};
  wire [22:0] fraction = rounded[24] ? rounded[23:1] : rounded[22:0];
  wire        underflow = exponent_rounded[9] | (exponent_rounded == 10'd0);
  wire        overflow = ~exponent_rounded[9] & (exponent_rounded > 10'd254);

  assign sum = (zero_2 | underflow) ? 32'd0 :
               overflow ? {sign_2, 31'h7F7FFFFF} :
               {sign_2, exponent_rounded[7:0], fraction};

endmodule
