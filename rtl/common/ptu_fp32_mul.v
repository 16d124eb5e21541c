module ptu_fp32_mul (
  input         core_clk,
  input  [31:0] a,
  input  [31:0] b,
  output [31:0] product
);

  // product is combinational in the second cycle after a and b, for the caller to register

  // significand rows, subnormals read as zero
  wire        a_zero = a[30:23] == 8'd0;
  wire        b_zero = b[30:23] == 8'd0;
  wire [47:0] row_sum;
  wire [47:0] row_carry;

  ptu_fp32_mul_tree u_tree (
    .multiplicand ({1'b1, a[22:0]}),
    .multiplier   ({1'b1, b[22:0]}),
    .addend       (48'd0),
    .sum          (row_sum),
    .carry        (row_carry)
  );

  reg  [47:0] sum_1;
  reg  [47:0] carry_1;
  reg  [9:0]  exponent_1;
  reg         sign_1;
  reg         zero_1;

  always @(posedge core_clk) begin
    sum_1 <= row_sum;
    carry_1 <= row_carry;
    exponent_1 <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    zero_1 <= a_zero | b_zero;
  end

  // full product in [2^46, 2^48), normalized by one place at most
  // carry bits 0, 1, 2, 4 and 6 of the tree are always zero, so their registers are left unread
  wire [47:0] full = sum_1 + (carry_1 & ~48'h57);
  wire [23:0] kept = full[47] ? full[47:24] : full[46:23];
  wire        guard = full[47] ? full[23] : full[22];
  wire        sticky = full[47] ? |full[22:0] : |full[21:0];

  reg  [23:0] kept_2;
  reg         round_up_2;
  reg  [9:0]  exponent_2;
  reg         sign_2;
  reg         zero_2;

  always @(posedge core_clk) begin
    kept_2 <= kept;
    round_up_2 <= guard & (sticky | kept[0]);
    exponent_2 <= exponent_1 + {9'd0, full[47]};
    sign_2 <= sign_1;
    zero_2 <= zero_1;
  end

  // round, then flush or saturate
  wire [24:0] rounded = {1'b0, kept_2} + {24'd0, round_up_2};
  wire [9:0]  exponent = exponent_2 + {9'd0, rounded[24]};
  wire [22:0] fraction = rounded[24] ? rounded[23:1] : rounded[22:0];
  wire        underflow = exponent[9] | (exponent == 10'd0);
  wire        overflow = ~exponent[9] & (exponent > 10'd254);

  assign product = (zero_2 | underflow) ? 32'd0 :
                   overflow ? {sign_2, 31'h7F7FFFFF} :
                   {sign_2, exponent[7:0], fraction};

endmodule
