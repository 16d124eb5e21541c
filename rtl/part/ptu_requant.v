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

  // every multiply leaves its stage in carry-save form, and the next stage
  // adds the two rows
  reg [6:0]  stage_valid;
  reg [15:0] multiplier_1;
  reg [15:0] multiplier_2;
  reg [15:0] multiplier_3;
  reg [15:0] multiplier_4;
  reg [15:0] multiplier_5;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
      hidden_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], valid};
      hidden_valid <= stage_valid[6];
    end
  end

  always @(posedge core_clk) begin
    multiplier_1 <= multiplier;
    multiplier_2 <= multiplier_1;
    multiplier_3 <= multiplier_2;
    multiplier_4 <= multiplier_3;
    multiplier_5 <= multiplier_4;
  end

  // dequantization, sum * scale + bias + 2^15
  wire [47:0] gate_sum_rows;
  wire [47:0] gate_carry_rows;
  wire [47:0] value_sum_rows;
  wire [47:0] value_carry_rows;

  ptu_carry_save_multiplier #(
    .A_WIDTH  (32),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .ADDEND   (1),
    .WIDTH    (48),
    .CONSTANT (48'd32768)
  ) u_gate_scale (
    .core_clk (core_clk),
    .a        (gate_sum),
    .b        (gate_scale),
    .addend   ({{16{gate_bias[31]}}, gate_bias}),
    .sum      (gate_sum_rows),
    .carry    (gate_carry_rows)
  );

  ptu_carry_save_multiplier #(
    .A_WIDTH  (32),
    .B_WIDTH  (16),
    .B_SIGNED (1),
    .ADDEND   (1),
    .WIDTH    (48),
    .CONSTANT (48'd32768)
  ) u_value_scale (
    .core_clk (core_clk),
    .a        (value_sum),
    .b        (value_scale),
    .addend   ({{16{value_bias[31]}}, value_bias}),
    .sum      (value_sum_rows),
    .carry    (value_carry_rows)
  );

  wire [47:0] gate_total = gate_sum_rows + gate_carry_rows;
  wire [47:0] value_total = value_sum_rows + value_carry_rows;
  reg  signed [31:0] gate_scaled;
  reg  signed [31:0] value_scaled;

  always @(posedge core_clk) begin
    gate_scaled <= gate_total[47:16];
    value_scaled <= value_total[47:16];
  end

  // saturation and table
  wire        gate_over = gate_scaled > 32'sd127;
  wire        gate_under = gate_scaled < -32'sd128;
  wire        value_over = value_scaled > 32'sd32767;
  wire        value_under = value_scaled < -32'sd32768;
  reg  [7:0]  gate_clamped;
  reg  [15:0] value_clamped;
  wire [7:0]  silu_entry;
  reg  [7:0]  silu;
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
  wire [23:0] gated_sum_rows;
  wire [23:0] gated_carry_rows;
  reg  [23:0] gated;

  ptu_carry_save_multiplier #(
    .A_WIDTH  (16),
    .B_WIDTH  (8),
    .B_SIGNED (1),
    .WIDTH    (24)
  ) u_gating (
    .core_clk (core_clk),
    .a        (value),
    .b        (silu),
    .addend   (24'd0),
    .sum      (gated_sum_rows),
    .carry    (gated_carry_rows)
  );

  always @(posedge core_clk) begin
    gated <= gated_sum_rows + gated_carry_rows;
  end

  // requantization multiply
  wire [39:0] product_sum_rows;
  wire [39:0] product_carry_rows;

  ptu_carry_save_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (16),
    .B_SIGNED (0),
    .WIDTH    (40)
  ) u_requant_scale (
    .core_clk (core_clk),
    .a        (gated),
    .b        (multiplier_5),
    .addend   (40'd0),
    .sum      (product_sum_rows),
    .carry    (product_carry_rows)
  );

  // bits 15 to 0 have no load in this stepping and are kept for the
  // metal-only change that rounds half to even from them
  (* keep *) reg [39:0] product;

  always @(posedge core_clk) begin
    product <= product_sum_rows + product_carry_rows;
  end

  // Round half up at bit 16 and clamp, and nothing else, because a later
  // change puts its sticky term in series with the round bit. The increment
  // is only 8 bits wide, since bits 39 to 24 decide the clamp by themselves.
  wire       round_bit = product[16];
  wire [7:0] low = product[24:17];
  wire [15:0] high = product[39:24];
  wire       in_range = high == 16'h0000 || high == 16'hffff;
  wire       increment = round_bit && low != 8'h7f;
  wire [7:0] rounded = low + {7'd0, increment};

  always @(posedge core_clk) begin
    if (in_range)
      hidden <= rounded;
    else if (product[39])
      hidden <= 8'h80;
    else
      hidden <= 8'h7f;
  end

endmodule
