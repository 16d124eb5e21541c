module ptu_carry_save_multiplier #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 8,
  parameter B_SIGNED = 1,
  parameter ADDEND = 0,
  parameter WIDTH = 24,
  parameter [WIDTH-1:0] CONSTANT = 0
) (
  input                core_clk,
  input  [A_WIDTH-1:0] a,
  input  [B_WIDTH-1:0] b,
  input  [WIDTH-1:0]   addend,
  output [WIDTH-1:0]   sum,
  output [WIDTH-1:0]   carry
);

  // a*b + addend + CONSTANT = sum + carry one clock later, modulo 2^WIDTH,
  // with a signed and the addend used only when ADDEND is 1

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
    integer depth;
    begin
      level_count = 0;
      for (depth = 0; depth < 16; depth = depth + 1)
        if (rows_at(depth) > 2)
          level_count = depth + 1;
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam TOTAL = offset_at(LEVELS + 1);

  // Each partial product row is kept to A_WIDTH bits. The sign bit of a row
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

  assign rows[WIDTH*B_WIDTH +: WIDTH] = ADDEND ? addend : {WIDTH{1'b0}};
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

  // Bits that the tree makes constant, such as the low carry bits, are tied
  // at the outputs, so that their registers have no reader.
  function [2*WIDTH-1:0] row_state;
    input integer final_row;
    reg   [WIDTH*TOTAL-1:0] variable;
    reg   [WIDTH*TOTAL-1:0] ones;
    reg   [WIDTH-1:0]       vx;
    reg   [WIDTH-1:0]       vy;
    reg   [WIDTH-1:0]       vz;
    reg   [WIDTH-1:0]       ox;
    reg   [WIDTH-1:0]       oy;
    reg   [WIDTH-1:0]       oz;
    reg   [WIDTH-1:0]       carry_constant;
    reg   [WIDTH-1:0]       carry_ones;
    reg   [WIDTH+A_WIDTH:0] span;
    integer depth;
    integer adder;
    integer index;
    integer from;
    integer count;
    integer to;
    begin
      variable = 0;
      ones = 0;
      for (index = 0; index < B_WIDTH; index = index + 1) begin
        span = ((ONE << A_WIDTH) - ONE) << index;
        variable[WIDTH*index +: WIDTH] = span[WIDTH-1:0];
      end
      if (ADDEND)
        variable[WIDTH*B_WIDTH +: WIDTH] = {WIDTH{1'b1}};
      ones[WIDTH*(B_WIDTH+1) +: WIDTH] = CORRECTION[WIDTH-1:0];

      for (depth = 0; depth < LEVELS; depth = depth + 1) begin
        from = offset_at(depth);
        count = rows_at(depth);
        to = offset_at(depth + 1);
        for (adder = 0; adder < count / 3; adder = adder + 1) begin
          vx = variable[WIDTH*(from+3*adder) +: WIDTH];
          vy = variable[WIDTH*(from+3*adder+1) +: WIDTH];
          vz = variable[WIDTH*(from+3*adder+2) +: WIDTH];
          ox = ones[WIDTH*(from+3*adder) +: WIDTH];
          oy = ones[WIDTH*(from+3*adder+1) +: WIDTH];
          oz = ones[WIDTH*(from+3*adder+2) +: WIDTH];
          carry_constant = (~vx & ~vy & ~(ox ^ oy)) | (~vx & ~vz & ~(ox ^ oz)) | (~vy & ~vz & ~(oy ^ oz));
          carry_ones = (~vx & ~vy & ~(ox ^ oy) & ox) | (~vx & ~vz & ~(ox ^ oz) & ox) | (~vy & ~vz & ~(oy ^ oz) & oy);
          variable[WIDTH*(to+2*adder) +: WIDTH] = vx | vy | vz;
          ones[WIDTH*(to+2*adder) +: WIDTH] = ~(vx | vy | vz) & (ox ^ oy ^ oz);
          variable[WIDTH*(to+2*adder+1) +: WIDTH] = ~carry_constant << 1;
          ones[WIDTH*(to+2*adder+1) +: WIDTH] = carry_ones << 1;
        end
        for (index = 0; index < count % 3; index = index + 1) begin
          variable[WIDTH*(to+2*(count/3)+index) +: WIDTH] = variable[WIDTH*(from+3*(count/3)+index) +: WIDTH];
          ones[WIDTH*(to+2*(count/3)+index) +: WIDTH] = ones[WIDTH*(from+3*(count/3)+index) +: WIDTH];
        end
      end

      row_state = {variable[WIDTH*(offset_at(LEVELS)+final_row) +: WIDTH],
                   ones[WIDTH*(offset_at(LEVELS)+final_row) +: WIDTH]};
    end
  endfunction

  localparam [2*WIDTH-1:0] SUM_STATE = row_state(0);
  localparam [2*WIDTH-1:0] CARRY_STATE = row_state(1);

  reg [WIDTH-1:0] sum_row;
  reg [WIDTH-1:0] carry_row;

  always @(posedge core_clk) begin
    sum_row <= rows[WIDTH*offset_at(LEVELS) +: WIDTH];
    carry_row <= rows[WIDTH*(offset_at(LEVELS)+1) +: WIDTH];
  end

  assign sum = sum_row & SUM_STATE[2*WIDTH-1:WIDTH] | SUM_STATE[WIDTH-1:0] & ~SUM_STATE[2*WIDTH-1:WIDTH];
  assign carry = carry_row & CARRY_STATE[2*WIDTH-1:WIDTH] | CARRY_STATE[WIDTH-1:0] & ~CARRY_STATE[2*WIDTH-1:WIDTH];

endmodule
