module ptu_requant (
  input             core_clk,
  input             rst_n,
  input             valid,
  input      [31:0] gate_sum,
  input      [31:0] value_sum,
  input      [15:0] gate_scale,
  input      [31:0] gate_bias,
  input      [15:0] value_scale,
  input      [31:0] value_bias,
  input      [15:0] multiplier,
  output reg        hidden_valid,
  output reg [7:0]  hidden
);

  reg  [5:0]  stage_valid;
  reg  [15:0] multiplier_1;
  reg  [15:0] multiplier_2;
  reg  [15:0] multiplier_3;
  reg  [15:0] multiplier_4;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
      hidden_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], valid};
      hidden_valid <= stage_valid[5];
    end
  end

  always @(posedge core_clk) begin
    multiplier_1 <= multiplier;
    multiplier_2 <= multiplier_1;
    multiplier_3 <= multiplier_2;
    multiplier_4 <= multiplier_3;
  end

  // dequantization, the scale split into bytes
  wire signed [31:0] gate_signed = gate_sum;
  wire signed [31:0] value_signed = value_sum;
  wire signed [8:0]  gate_scale_low = {1'b0, gate_scale[7:0]};
  wire signed [7:0]  gate_scale_high = gate_scale[15:8];
  wire signed [8:0]  value_scale_low = {1'b0, value_scale[7:0]};
  wire signed [7:0]  value_scale_high = value_scale[15:8];
  reg  signed [40:0] gate_low;
  reg  signed [39:0] gate_high;
  reg  signed [40:0] value_low;
  reg  signed [39:0] value_high;
  reg  signed [31:0] gate_bias_1;
  reg  signed [31:0] value_bias_1;

  always @(posedge core_clk) begin
    gate_low <= gate_signed * gate_scale_low;
    gate_high <= gate_signed * gate_scale_high;
    value_low <= value_signed * value_scale_low;
    value_high <= value_signed * value_scale_high;
    gate_bias_1 <= gate_bias;
    value_bias_1 <= value_bias;
  end

  wire signed [48:0] gate_high_shifted = {gate_high[39], gate_high, 8'd0};
  wire signed [48:0] value_high_shifted = {value_high[39], value_high, 8'd0};
  wire signed [48:0] gate_total = gate_high_shifted + gate_low + gate_bias_1 + 49'sd32768;
  wire signed [48:0] value_total = value_high_shifted + value_low + value_bias_1 + 49'sd32768;
  reg  signed [32:0] gate_scaled;
  reg  signed [32:0] value_scaled;

  always @(posedge core_clk) begin
    gate_scaled <= gate_total[48:16];
    value_scaled <= value_total[48:16];
  end

  // saturation and table
  wire       gate_over = gate_scaled > 33'sd127;
  wire       gate_under = gate_scaled < -33'sd128;
  wire       value_over = value_scaled > 33'sd32767;
  wire       value_under = value_scaled < -33'sd32768;
  reg  [7:0] gate_clamped;
  reg  [15:0] value_clamped;
  wire [7:0] silu_entry;
  reg  [7:0] silu;
  reg  [15:0] value;

  always @(*) begin
    if (gate_over)
      gate_clamped = 8'h7f;
    else if (gate_under)
      gate_clamped = 8'h80;
    else
      gate_clamped = gate_scaled[7:0];
  end

  always @(*) begin
    if (value_over)
      value_clamped = 16'h7fff;
    else if (value_under)
      value_clamped = 16'h8000;
    else
      value_clamped = value_scaled[15:0];
  end

  ptu_silu_rom u_silu (
    .g (gate_clamped),
    .s (silu_entry)
  );

  always @(posedge core_clk) begin
    silu <= silu_entry;
    value <= value_clamped;
  end

  // gating multiply
  wire signed [7:0]  silu_signed = silu;
  wire signed [15:0] value_signed_clamped = value;
  reg  signed [23:0] gated;

  always @(posedge core_clk) begin
    gated <= silu_signed * value_signed_clamped;
  end

  // requantization multiply, the multiplier split into bytes
  wire signed [8:0]  multiplier_low = {1'b0, multiplier_4[7:0]};
  wire signed [8:0]  multiplier_high = {1'b0, multiplier_4[15:8]};
  reg  signed [32:0] gated_low;
  reg  signed [32:0] gated_high;

  always @(posedge core_clk) begin
    gated_low <= gated * multiplier_low;
    gated_high <= gated * multiplier_high;
  end

  wire signed [40:0] gated_high_shifted = {gated_high, 8'd0};
  wire signed [40:0] product_total = gated_high_shifted + gated_low;

  // bits 15 to 0 have no load in this stepping; they are kept for the
  // metal-only change that rounds half to even from them
  (* keep *) reg [39:0] product;

  always @(posedge core_clk) begin
    product <= product_total[39:0];
  end

  // round half up at bit 16 and clamp, nothing else in this stage
  wire signed [22:0] product_shifted = product[39:17];
  wire signed [23:0] round_bit = {23'd0, product[16]};
  wire signed [23:0] rounded = product_shifted + round_bit;

  always @(posedge core_clk) begin
    if (rounded > 24'sd127)
      hidden <= 8'h7f;
    else if (rounded < -24'sd128)
      hidden <= 8'h80;
    else
      hidden <= rounded[7:0];
  end

endmodule
