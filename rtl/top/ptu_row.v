module ptu_row #(
  parameter BELOW = 0
) (
  input              core_clk,

  input              ctl_rst_n,
  input              ctl_start,
  input              ctl_up,
  input              ctl_down,
  input              ctl_hsel,
  input              ctl_first,
  input              ctl_wload,
  input              tok_valid,
  input      [7:0]   tok_data,
  input      [127:0] wt_data,
  input      [2*BELOW+1:0] wt_valid,

  output reg         part_rst_n,
  output reg         part_start,
  output reg         part_up,
  output reg         part_down,
  output reg         part_hsel,
  output reg         part_first,
  output reg         part_wload,
  output reg         part_tok_valid,
  output reg [7:0]   part_tok_data,
  output reg [127:0] part_wt_data,
  output reg [2*BELOW+1:0] part_wt_valid,

  input      [95:0]  psum_even,
  input      [95:0]  psum_odd,
  output     [99:0]  row_sum
);

  // control, token and weights towards the row's two partitions; the weight register also feeds the next
  // row, so part_wt_valid carries the valids of the rows below beside the row's own two in bits 1 and 0
  always @(posedge core_clk) begin
    part_rst_n <= ctl_rst_n;
    part_start <= ctl_start;
    part_up <= ctl_up;
    part_down <= ctl_down;
    part_hsel <= ctl_hsel;
    part_first <= ctl_first;
    part_wload <= ctl_wload;
    part_tok_valid <= tok_valid;
    part_tok_data <= tok_data;
    part_wt_data <= wt_data;
    part_wt_valid <= wt_valid;
  end

  // partial sums in the row's channel
  reg [95:0] even;
  reg [95:0] odd;

  always @(posedge core_clk) begin
    even <= psum_even;
    odd <= psum_odd;
  end

  genvar n;

  generate
    for (n = 0; n < 4; n = n + 1) begin : channel
      wire signed [23:0] a = even[24*n +: 24];
      wire signed [23:0] b = odd[24*n +: 24];
      wire signed [24:0] sum = a + b;

      assign row_sum[25*n +: 25] = sum;
    end
  endgenerate

endmodule
