module ptu_mac_lane (
  input             core_clk,
  input             hold_clk,
  input             select_down,
  input             select_bank,
  input      [7:0]  up_weight_0,
  input      [7:0]  up_weight_1,
  input      [7:0]  down_weight,
  input      [7:0]  activation,
  input             first,
  output reg [31:0] hold
);

  reg  signed [7:0]  weight;
  reg  signed [11:0] product_low;
  reg  signed [11:0] product_high;
  reg  signed [31:0] sum;
  wire signed [4:0]  activation_low = {1'b0, activation[3:0]};
  wire signed [3:0]  activation_high = activation[7:4];

  always @(posedge core_clk) begin
    if (select_down)
      weight <= down_weight;
    else if (select_bank)
      weight <= up_weight_1;
    else
      weight <= up_weight_0;
  end

  // the product is registered as two nibble products, which the
  // accumulator adds, to keep the multiply stage short
  always @(posedge core_clk) begin
    product_low <= weight * activation_low;
    product_high <= weight * activation_high;
  end

  wire signed [15:0] high_shifted = {product_high, 4'd0};
  wire signed [31:0] base = first ? 32'sd0 : sum;

  always @(posedge core_clk) begin
    sum <= base + product_low + high_shifted;
  end

  always @(posedge hold_clk) begin
    hold <= sum;
  end

endmodule
