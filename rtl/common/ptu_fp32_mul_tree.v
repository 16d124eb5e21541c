module ptu_fp32_mul_tree (
  input  [23:0] multiplicand,
  input  [23:0] multiplier,
  input  [47:0] addend,
  output [47:0] sum,
  output [47:0] carry
);

  // multiplicand * multiplier + addend, modulo 2^48, as two rows
  localparam [47:0] SIGN_OFFSET = 48'h555556000000;

  // radix-4 digits of the multiplier
  wire [26:0] digits_source = {2'b00, multiplier, 1'b0};
  reg  [12:0] negative;
  reg  [25:0] row [0:12];
  reg  [24:0] magnitude;
  reg  [2:0]  window;
  integer i;
  integer k;

  always @(*) begin
    for (i = 0; i < 13; i = i + 1) begin
      window = digits_source[2*i +: 3];
      negative[i] = window[2] & ~(window[1] & window[0]);
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {1'b0, multiplicand};
        3'b011, 3'b100:                 magnitude = {multiplicand, 1'b0};
        default:                        magnitude = 25'd0;
      endcase
      // each row has its sign bit inverted, and SIGN_OFFSET takes the added bias back out
      row[i] = negative[i] ? {1'b0, ~magnitude} : {1'b1, magnitude};
    end
  end

  reg  [47:0] hot_ones;

  always @(*) begin
    hot_ones = SIGN_OFFSET;
    for (k = 0; k < 13; k = k + 1) begin
      hot_ones[2*k] = negative[k];
    end
  end

  wire [47:0] r0  = {22'd0, row[0]};
  wire [47:0] r1  = {20'd0, row[1], 2'd0};
  wire [47:0] r2  = {18'd0, row[2], 4'd0};
  wire [47:0] r3  = {16'd0, row[3], 6'd0};
  wire [47:0] r4  = {14'd0, row[4], 8'd0};
  wire [47:0] r5  = {12'd0, row[5], 10'd0};
  wire [47:0] r6  = {10'd0, row[6], 12'd0};
  wire [47:0] r7  = {8'd0, row[7], 14'd0};
  wire [47:0] r8  = {6'd0, row[8], 16'd0};
  wire [47:0] r9  = {4'd0, row[9], 18'd0};
  wire [47:0] r10 = {2'd0, row[10], 20'd0};
  wire [47:0] r11 = {row[11], 22'd0};
  wire [47:0] r12 = {row[12][23:0], 24'd0};
  wire [47:0] r13 = hot_ones;

  // carry-save tree, 15 rows to 2 in six levels
  function [95:0] compress;
    input [47:0] x;
    input [47:0] y;
    input [47:0] z;
    begin
      compress = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
    end
  endfunction

  wire [95:0] l1_0 = compress(r0, r1, r2);
  wire [95:0] l1_1 = compress(r3, r4, r5);
  wire [95:0] l1_2 = compress(r6, r7, r8);
  wire [95:0] l1_3 = compress(r9, r10, r11);
  wire [95:0] l1_4 = compress(r12, r13, addend);

  wire [95:0] l2_0 = compress(l1_0[47:0], l1_0[95:48], l1_1[47:0]);
  wire [95:0] l2_1 = compress(l1_1[95:48], l1_2[47:0], l1_2[95:48]);
  wire [95:0] l2_2 = compress(l1_3[47:0], l1_3[95:48], l1_4[47:0]);

  wire [95:0] l3_0 = compress(l2_0[47:0], l2_0[95:48], l2_1[47:0]);
  wire [95:0] l3_1 = compress(l2_1[95:48], l2_2[47:0], l2_2[95:48]);

  wire [95:0] l4_0 = compress(l3_0[47:0], l3_0[95:48], l3_1[47:0]);

  wire [95:0] l5_0 = compress(l4_0[47:0], l4_0[95:48], l3_1[95:48]);

  wire [95:0] l6_0 = compress(l5_0[47:0], l5_0[95:48], l1_4[95:48]);

  assign sum = l6_0[47:0];
  assign carry = l6_0[95:48];

endmodule
