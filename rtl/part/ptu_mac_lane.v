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

  reg signed [7:0]  weight;
  reg signed [15:0] product;
  reg signed [31:0] sum;
  wire signed [7:0] activation_signed = activation;

  always @(posedge core_clk) begin
    if (select_down)
      weight <= down_weight;
    else if (select_bank)
      weight <= up_weight_1;
    else
      weight <= up_weight_0;
  end

  always @(posedge core_clk) begin
    product <= weight * activation_signed;
  end

  always @(posedge core_clk) begin
    if (first)
      sum <= product;
    else
      sum <= sum + product;
  end

  always @(posedge hold_clk) begin
    hold <= sum;
  end

endmodule
