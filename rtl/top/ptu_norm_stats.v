module ptu_norm_stats (
  input          core_clk,
  input          rst_n,
  input          channel_valid,
  input          channel_first,
  input  [1:0]   channel_lane,
  input  [15:0]  channel_value,
  output         busy,
  output [127:0] sums,
  output [127:0] squares
);

  // channel c goes to lane c mod 4, whose next channel comes four or more cycles later, after the add
  reg  [31:0] sum_lane [0:3];
  reg  [31:0] square_lane [0:3];

  // sum of the channels
  wire [31:0] sum_next;

  ptu_fp32_add u_sum (
    .core_clk (core_clk),
    .a        ({channel_value, 16'd0}),
    .b        (channel_first ? 32'd0 : sum_lane[channel_lane]),
    .sum      (sum_next)
  );

  // sum of the squares, one cycle behind
  wire [31:0] square;
  reg  [31:0] square_1;
  reg         first_1;
  reg  [1:0]  lane_1;
  wire [31:0] square_next;

  ptu_fp32_square u_square (
    .value  (channel_value),
    .square (square)
  );

  always @(posedge core_clk) begin
    square_1 <= square;
    first_1 <= channel_first;
    lane_1 <= channel_lane;
  end

  ptu_fp32_add u_square_sum (
    .core_clk (core_clk),
    .a        (square_1),
    .b        (first_1 ? 32'd0 : square_lane[lane_1]),
    .sum      (square_next)
  );

  // lane tags follow the adders
  reg  [2:0]  valid;
  reg  [1:0]  lane_2;
  reg  [1:0]  lane_3;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
    end else begin
      valid <= {valid[1:0], channel_valid};
    end
  end

  always @(posedge core_clk) begin
    lane_2 <= lane_1;
    lane_3 <= lane_2;
  end

  always @(posedge core_clk) begin
    if (valid[1]) begin
      sum_lane[lane_2] <= sum_next;
    end
    if (valid[2]) begin
      square_lane[lane_3] <= square_next;
    end
  end

  assign busy = |valid;
  assign sums = {sum_lane[3], sum_lane[2], sum_lane[1], sum_lane[0]};
  assign squares = {square_lane[3], square_lane[2], square_lane[1], square_lane[0]};

endmodule
