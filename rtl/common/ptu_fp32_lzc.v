module ptu_fp32_lzc (
  input  [31:0] value,
  output        zero,
  output [4:0]  count
);

  // pairs of bits, then groups of 4, 8 and 16, the odd child being the upper half
  reg [15:0] zero_1;
  reg [15:0] count_1;
  reg [7:0]  zero_2;
  reg [15:0] count_2;
  reg [3:0]  zero_3;
  reg [11:0] count_3;
  reg [1:0]  zero_4;
  reg [7:0]  count_4;
  integer i;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      zero_1[i] = ~(value[2*i+1] | value[2*i]);
      count_1[i] = ~value[2*i+1];
    end
    for (i = 0; i < 8; i = i + 1) begin
      zero_2[i] = zero_1[2*i+1] & zero_1[2*i];
      count_2[2*i +: 2] = zero_1[2*i+1] ? {1'b1, count_1[2*i]} : {1'b0, count_1[2*i+1]};
    end
    for (i = 0; i < 4; i = i + 1) begin
      zero_3[i] = zero_2[2*i+1] & zero_2[2*i];
      count_3[3*i +: 3] = zero_2[2*i+1] ? {1'b1, count_2[4*i +: 2]} : {1'b0, count_2[4*i+2 +: 2]};
    end
    for (i = 0; i < 2; i = i + 1) begin
      zero_4[i] = zero_3[2*i+1] & zero_3[2*i];
      count_4[4*i +: 4] = zero_3[2*i+1] ? {1'b1, count_3[6*i +: 3]} : {1'b0, count_3[6*i+3 +: 3]};
    end
  end

  assign zero = zero_4[1] & zero_4[0];
  assign count = zero_4[1] ? {1'b1, count_4[3:0]} : {1'b0, count_4[7:4]};

endmodule
