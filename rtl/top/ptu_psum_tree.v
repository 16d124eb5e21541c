module ptu_psum_tree (
  input              core_clk,
  input              rst_n,
  input              layer_start,

  input              psum_valid,
  input      [399:0] row_sum,

  output reg [107:0] sum,
  output reg [2:0]   sum_beat,
  output reg [1:0]   sum_quarter,

  output             result_valid,
  output     [2:0]   result_beat,
  output     [1:0]   result_quarter
);

  // row sums from the channels
  reg [399:0] rows;
  reg         row_valid;
  reg         rows_valid;
  reg         sum_valid;

  always @(posedge core_clk)
    rows <= row_sum;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      row_valid <= psum_valid;
      rows_valid <= row_valid;
    end
  end

  // four-row sum
  genvar n;

  generate
    for (n = 0; n < 4; n = n + 1) begin : channel
      wire signed [24:0] row0 = rows[25*n +: 25];
      wire signed [24:0] row1 = rows[100 + 25*n +: 25];
      wire signed [24:0] row2 = rows[200 + 25*n +: 25];
      wire signed [24:0] row3 = rows[300 + 25*n +: 25];
      wire signed [25:0] upper = row0 + row1;
      wire signed [25:0] lower = row2 + row3;
      wire signed [26:0] total = upper + lower;

      always @(posedge core_clk)
        sum[27*n +: 27] <= total;
    end
  endgenerate

  // drain cycle c of a token carries channels 4c to 4c+3, which is quarter c mod 4 of output beat c / 4
  reg [4:0] drain;

  always @(posedge core_clk) begin
    if (!rst_n || layer_start)
      drain <= 5'd0;
    else if (rows_valid)
      drain <= drain + 5'd1;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= rows_valid;
  end

  always @(posedge core_clk) begin
    sum_beat <= drain[4:2];
    sum_quarter <= drain[1:0];
  end

  // result position, four cycles behind
  reg [3:0] delay_valid;
  reg [2:0] delay_beat [0:3];
  reg [1:0] delay_quarter [0:3];

  always @(posedge core_clk) begin
    if (!rst_n)
      delay_valid <= 4'd0;
    else
      delay_valid <= {delay_valid[2:0], sum_valid};
  end

  always @(posedge core_clk) begin
    delay_beat[0] <= sum_beat;
    delay_beat[1] <= delay_beat[0];
    delay_beat[2] <= delay_beat[1];
    delay_beat[3] <= delay_beat[2];
    delay_quarter[0] <= sum_quarter;
    delay_quarter[1] <= delay_quarter[0];
    delay_quarter[2] <= delay_quarter[1];
    delay_quarter[3] <= delay_quarter[2];
  end

  assign result_valid = delay_valid[3];
  assign result_beat = delay_beat[3];
  assign result_quarter = delay_quarter[3];

endmodule
