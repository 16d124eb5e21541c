module ptu_out_channel (
  input         core_clk,
  input  [26:0] in_sum,
  input  [15:0] in_res,
  input         scale_sign,
  input  [7:0]  scale_exponent,
  input  [23:0] scale_significand,
  input         scale_zero,
  output [15:0] out_data,
  output reg    out_sat
);

  // stage 1: |z| times the significand as two rows
  // eight partial sums keep |z| below 2^24, so fp32(z) is exact and bits 25 and 24 only repeat the sign
  wire        negative = in_sum[26];
  wire [23:0] ones_complement = in_sum[23:0] ^ {24{negative}};
  wire [23:0] magnitude = negative ? 24'd0 - in_sum[23:0] : in_sum[23:0];
  wire [47:0] row_sum;
  wire [47:0] row_carry;
  wire        magnitude_zero;
  wire [4:0]  magnitude_zeros;

  // the rows hold (|z| - 1) * s for a negative z, so s is added back as a third operand
  ptu_fp32_mul_tree u_tree (
    .multiplicand (ones_complement),
    .multiplier   (scale_significand),
    .addend       ({24'd0, negative ? scale_significand : 24'd0}),
    .sum          (row_sum),
    .carry        (row_carry)
  );

  ptu_fp32_lzc u_magnitude_zeros (
    .value ({magnitude, 8'd0}),
    .zero  (magnitude_zero),
    .count (magnitude_zeros)
  );

  // residuals enter here: infinity becomes the largest finite value, NaN becomes zero
  wire        residual_special = in_res[14:7] == 8'hFF;
  wire [15:0] residual = residual_special ? ((in_res[6:0] != 7'd0) ? 16'd0 : {in_res[15], 15'h7F7F}) : in_res;

  reg  [47:0] sum_1;
  reg  [47:0] carry_1;
  reg  [4:0]  zeros_1;
  reg         zero_1;
  reg         sign_1;
  reg  [7:0]  exponent_1;
  reg  [15:0] residual_1;

  always @(posedge core_clk) begin
    sum_1 <= row_sum;
    carry_1 <= row_carry;
    zeros_1 <= magnitude_zeros;
    zero_1 <= magnitude_zero | scale_zero;
    sign_1 <= negative ^ scale_sign;
    exponent_1 <= scale_exponent;
    residual_1 <= residual;
  end

  // stage 2: the product's leading one is at bit 47 or 46 once shifted by the zeros of |z|
  // carry bits 1 and 0 of the tree are always zero, so their registers are left unread
  wire [47:0] product = sum_1 + (carry_1 & ~48'h3);
  wire [47:0] shifted = product << zeros_1;
  wire [23:0] kept = shifted[47] ? shifted[47:24] : shifted[46:23];
  wire        guard = shifted[47] ? shifted[23] : shifted[22];
  wire        sticky = shifted[47] ? |shifted[22:0] : |shifted[21:0];

  reg  [23:0] kept_2;
  reg         round_up_2;
  reg  [9:0]  exponent_2;
  reg         zero_2;
  reg         sign_2;
  reg  [15:0] residual_2;

  always @(posedge core_clk) begin
    kept_2 <= kept;
    round_up_2 <= guard & (sticky | kept[0]);
    exponent_2 <= {2'b00, exponent_1} + 10'd23 - {5'd0, zeros_1} + {9'd0, shifted[47]};
    zero_2 <= zero_1;
    sign_2 <= sign_1;
    residual_2 <= residual_1;
  end

  // stage 3: round the product, saturate it, then order and align the two addends
  wire [24:0] rounded = {1'b0, kept_2} + {24'd0, round_up_2};
  wire [9:0]  scaled_exponent = exponent_2 + {9'd0, rounded[24]};
  wire        scaled_overflow = scaled_exponent > 10'd254;
  wire [30:0] scaled_key = zero_2 ? 31'd0 :
                           scaled_overflow ? 31'h7F7FFFFF :
                           {scaled_exponent[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
  wire [30:0] residual_key = (residual_2[14:7] == 8'd0) ? 31'd0 : {residual_2[14:0], 16'd0};
  wire        scaled_larger = scaled_key >= residual_key;
  wire [7:0]  scaled_minus_residual = scaled_key[30:23] - residual_key[30:23];
  wire [7:0]  residual_minus_scaled = residual_key[30:23] - scaled_key[30:23];
  wire [7:0]  distance = scaled_larger ? scaled_minus_residual : residual_minus_scaled;
  wire [30:0] large_key = scaled_larger ? scaled_key : residual_key;
  wire [30:0] small_key = scaled_larger ? residual_key : scaled_key;
  wire [23:0] small_significand = {small_key[30:23] != 8'd0, small_key[22:0]};
  wire [4:0]  shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  wire [56:0] aligned = {small_significand, 33'd0} >> shift;

  reg  [23:0] large_3;
  reg  [25:0] small_3;
  reg         sticky_3;
  reg  [7:0]  exponent_3;
  reg         sign_3;
  reg         subtract_3;

  always @(posedge core_clk) begin
    large_3 <= {large_key[30:23] != 8'd0, large_key[22:0]};
    small_3 <= aligned[56:31];
    sticky_3 <= |aligned[30:0];
    exponent_3 <= large_key[30:23];
    sign_3 <= scaled_larger ? sign_2 : residual_2[15];
    subtract_3 <= sign_2 ^ residual_2[15];
  end

  // stage 4: add, normalize and find saturation, leaving the FP32 rounding to the last stage
  wire [27:0] large_wide = {1'b0, large_3, 3'b000};
  wire [27:0] small_wide = {1'b0, small_3, sticky_3};
  wire [27:0] total = subtract_3 ? large_wide - small_wide : large_wide + small_wide;
  wire        total_zero;
  wire [4:0]  total_zeros;

  ptu_fp32_lzc u_total_zeros (
    .value ({total[26:0], 5'd0}),
    .zero  (total_zero),
    .count (total_zeros)
  );

  wire [25:0] normalized = total[25:0] << total_zeros;
  wire [22:0] sum_kept = total[27] ? total[26:4] : normalized[25:3];
  wire        sum_guard = total[27] ? total[3] : normalized[2];
  wire        sum_sticky = total[27] ? |total[2:0] : |normalized[1:0];
  wire [9:0]  sum_exponent = total[27] ? {2'b00, exponent_3} + 10'd1 : {2'b00, exponent_3} - {5'd0, total_zeros};
  wire        sum_flush = (total_zero & ~total[27]) | sum_exponent[9] | (sum_exponent == 10'd0);

  // saturation needs a sum at the top exponent, so at most a one-place normalization
  wire [23:0] top_kept = total[27] ? total[27:4] : total[26:3];
  wire        top_guard = total[27] ? total[3] : total[2];
  wire        top_sticky = total[27] ? |total[2:0] : |total[1:0];
  wire        top_round_up = top_guard & (top_sticky | top_kept[0]);
  wire        top_all_ones = top_kept[14:0] == 15'h7FFF;
  wire        top_carry = top_round_up ? ((top_all_ones & top_kept[15]) | (top_all_ones ? top_kept[16] : top_kept[15])) :
                                         (top_kept[15] & ((|top_kept[14:0]) | top_kept[16]));
  wire        top_exponent = total[27] | total[26];
  wire        saturate = (total[27] & (exponent_3 == 8'd254)) |
                         (top_exponent & ~total[27] & (exponent_3 == 8'd254) & (top_kept[23:16] == 8'hFF) & top_carry) |
                         (total[27] & (exponent_3 == 8'd253) & (top_kept[23:16] == 8'hFF) & top_carry);

  reg  [22:0] kept_4;
  reg         guard_4;
  reg         sticky_4;
  reg  [7:0]  exponent_4;
  reg         sign_4;
  reg         flush_4;

  always @(posedge core_clk) begin
    kept_4 <= sum_kept;
    guard_4 <= sum_guard;
    sticky_4 <= sum_sticky;
    exponent_4 <= sum_exponent[7:0];
    sign_4 <= sign_3;
    flush_4 <= sum_flush;
    out_sat <= saturate;
  end

  // after the last register: FP32 rounding and BF16 rounding in one increment, then the saturation mux
  wire        round_up_fp32 = guard_4 & (sticky_4 | kept_4[0]);
  wire        low_ones = kept_4[14:0] == 15'h7FFF;
  wire        carry_bf16 = round_up_fp32 ? ((low_ones & kept_4[15]) | (low_ones ? kept_4[16] : kept_4[15])) :
                                           (kept_4[15] & ((|kept_4[14:0]) | kept_4[16]));
  wire [7:0]  fraction = {1'b0, kept_4[22:16]} + {7'd0, carry_bf16};
  wire [7:0]  bf16_exponent = exponent_4 + {7'd0, fraction[7]};

  assign out_data = out_sat ? {sign_4, 15'h7F7F} :
                    flush_4 ? 16'd0 :
                    {sign_4, bf16_exponent, fraction[6:0]};

endmodule
