module ptu_carry_save_multiplier #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 8,
  parameter B_SIGNED = 1,
  parameter WIDTH = 24,
  parameter [WIDTH-1:0] CONSTANT = 0
) (
  input  [A_WIDTH-1:0] a,
  input  [B_WIDTH-1:0] b,
  input  [WIDTH-1:0]   addend,
  output [WIDTH-1:0]   sum,
  output [WIDTH-1:0]   carry
);

  // a*b + addend + CONSTANT = sum + carry, modulo 2^WIDTH, with a signed

  localparam ROWS = B_WIDTH + 2;

  function integer rows_at;
    input integer level;
    integer count;
    integer index;
    begin
      count = ROWS;
      for (index = 0; index < level; index = index + 1)
        count = 2 * (count / 3) + count % 3;
      rows_at = count;
    end
  endfunction

  function integer offset_at;
    input integer level;
    integer index;
    begin
      offset_at = 0;
      for (index = 0; index < level; index = index + 1)
        offset_at = offset_at + rows_at(index);
    end
  endfunction

  function integer level_count;
    input integer rows;
    integer level;
    begin
      level_count = 0;
      for (level = 0; level < 16; level = level + 1)
        if (rows_at(level) > 2)
          level_count = level + 1;
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam TOTAL = offset_at(LEVELS + 1);

  // Each partial product row is kept to A_WIDTH bits: the sign bit of a row
  // is inverted and its weight subtracted once in the correction row, so no
  // row needs sign extension. A signed b makes its top row negative.
  localparam [WIDTH:0] ONE = 1;
  localparam [WIDTH:0] SIGN_WEIGHTS = ((ONE << B_WIDTH) - ONE) << (A_WIDTH - 1);
  localparam [WIDTH:0] NEGATION = B_SIGNED ? ONE << (B_WIDTH - 1) : 0;
  localparam [WIDTH:0] CORRECTION = {1'b0, CONSTANT} - SIGN_WEIGHTS + NEGATION;

  wire [WIDTH*TOTAL-1:0] rows;

  genvar row;
  genvar level;
  genvar group;

  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : g_partial
      wire [A_WIDTH-1:0] terms = a & {A_WIDTH{b[row]}};
      wire [A_WIDTH-1:0] bits;
      wire [WIDTH+A_WIDTH-1:0] placed = {{WIDTH{1'b0}}, bits} << row;

      if (B_SIGNED && row == B_WIDTH - 1) begin : g_negative
        assign bits = {terms[A_WIDTH-1], ~terms[A_WIDTH-2:0]};
      end else begin : g_positive
        assign bits = {~terms[A_WIDTH-1], terms[A_WIDTH-2:0]};
      end

      assign rows[WIDTH*row +: WIDTH] = placed[WIDTH-1:0];
    end
  endgenerate

  assign rows[WIDTH*B_WIDTH +: WIDTH] = addend;
  assign rows[WIDTH*(B_WIDTH+1) +: WIDTH] = CORRECTION[WIDTH-1:0];

  // 3:2 reduction to two rows
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam FROM = offset_at(level);
      localparam COUNT = rows_at(level);
      localparam TO = offset_at(level + 1);

      for (group = 0; group < COUNT / 3; group = group + 1) begin : g_adder
        wire [WIDTH-1:0] x = rows[WIDTH*(FROM+3*group) +: WIDTH];
        wire [WIDTH-1:0] y = rows[WIDTH*(FROM+3*group+1) +: WIDTH];
        wire [WIDTH-1:0] z = rows[WIDTH*(FROM+3*group+2) +: WIDTH];
        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

        assign rows[WIDTH*(TO+2*group) +: WIDTH] = x ^ y ^ z;
        assign rows[WIDTH*(TO+2*group+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (row = 0; row < COUNT % 3; row = row + 1) begin : g_pass
        assign rows[WIDTH*(TO+2*(COUNT/3)+row) +: WIDTH] = rows[WIDTH*(FROM+3*(COUNT/3)+row) +: WIDTH];
      end
    end
  endgenerate

  assign sum = rows[WIDTH*offset_at(LEVELS) +: WIDTH];
  assign carry = rows[WIDTH*(offset_at(LEVELS)+1) +: WIDTH];

endmodule
