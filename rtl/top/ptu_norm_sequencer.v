module ptu_norm_sequencer (
  input              core_clk,
  input              rst_n,
  input              start,
  input      [127:0] sums,
  input      [127:0] squares,
  input      [31:0]  in_scale,
  input      [31:0]  epsilon,
  input      [31:0]  add_result,
  input      [31:0]  mul_result,
  output reg         busy,
  output reg         done,
  output reg [31:0]  operand_a,
  output reg [31:0]  operand_b,
  output reg [31:0]  mean,
  output reg [31:0]  factor
);

  localparam [31:0] ONE_128TH = 32'h3C000000;
  localparam [31:0] HALF = 32'h3F000000;
  localparam [31:0] ONE_AND_HALF = 32'h3FC00000;
  localparam [31:0] LARGEST = 32'h7F7FFFFF;

  // register values enter here: infinity becomes the largest finite value, NaN becomes zero
  function [31:0] entry;
    input [31:0] value;
    begin
      if (value[30:23] != 8'hFF) begin
        entry = value;
      end else if (value[22:0] != 23'd0) begin
        entry = 32'd0;
      end else begin
        entry = {value[31], LARGEST[30:0]};
      end
    end
  endfunction

  // EPSILON and IN_SCALE are read from sanitized copies beside the operand registers. The values change only
  // when a layer is applied, long before a token's statistics are complete.
  reg  [31:0] epsilon_entry;
  reg  [31:0] scale_entry;

  always @(posedge core_clk) begin
    epsilon_entry <= entry(epsilon);
    scale_entry <= entry(in_scale);
  end

  // each step loads its operands in phase 0, and its result is in add_result or mul_result four cycles later
  reg  [4:0]  step;
  reg  [1:0]  phase;
  reg         last_add;
  reg  [31:0] partial;
  reg  [31:0] half_d;
  reg  [31:0] root;
  reg         root_largest;

  wire [31:0] result = last_add ? add_result : mul_result;
  wire [31:0] result_negated = {~result[31], result[30:0]};
  wire [31:0] variance = result[31] ? 32'd0 : result;

  // seed of the reciprocal square root of d (the result of step 10)
  wire [6:0]  seed_index = {~result[23], result[22:17]};
  wire [15:0] seed;
  wire [8:0]  exponent = {1'b0, result[30:23]} - 9'd127;
  wire [7:0]  halved = exponent[8:1];
  wire [7:0]  seed_exponent = seed[14:7] - halved;

  ptu_rsqrt_seed u_seed (
    .index (seed_index),
    .seed  (seed)
  );

  // operands of each step
  reg  [31:0] next_a;
  reg  [31:0] next_b;
  reg         next_add;

  always @(*) begin
    next_add = 1'b0;
    next_a = result;
    next_b = result;
    case (step)
      5'd0: begin
        next_add = 1'b1;
        next_a = sums[31:0];
        next_b = sums[63:32];
      end
      5'd1: begin
        next_add = 1'b1;
        next_a = sums[95:64];
        next_b = sums[127:96];
      end
      5'd2: begin
        next_add = 1'b1;
        next_a = partial;
      end
      5'd3: begin
        next_b = ONE_128TH;
      end
      5'd4: begin
        next_add = 1'b1;
        next_a = squares[31:0];
        next_b = squares[63:32];
      end
      5'd5: begin
        next_add = 1'b1;
        next_a = squares[95:64];
        next_b = squares[127:96];
      end
      5'd6: begin
        next_add = 1'b1;
        next_a = partial;
      end
      5'd7: begin
        next_b = ONE_128TH;
      end
      5'd8: begin
        next_a = mean;
        next_b = mean;
      end
      5'd9: begin
        next_add = 1'b1;
        next_a = partial;
        next_b = result_negated;
      end
      5'd10: begin
        next_add = 1'b1;
        next_a = variance;
        next_b = epsilon_entry;
      end
      5'd11: begin
        next_b = HALF;
      end
      5'd12, 5'd16: begin
        next_a = (step == 5'd12) ? root : result;
        next_b = next_a;
      end
      5'd13, 5'd17: begin
        next_a = half_d;
      end
      5'd14, 5'd18: begin
        next_add = 1'b1;
        next_a = ONE_AND_HALF;
        next_b = result_negated;
      end
      5'd15, 5'd19: begin
        next_a = root;
      end
      default: begin
        next_a = root_largest ? LARGEST : result;
        next_b = scale_entry;
      end
    endcase
  end

  // step control
  always @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 5'd0;
      phase <= 2'd0;
    end else begin
      done <= 1'b0;
      if (start & ~busy) begin
        busy <= 1'b1;
        step <= 5'd0;
        phase <= 2'd0;
      end else if (busy) begin
        phase <= phase + 2'd1;
        if (phase == 2'd0) begin
          if (step == 5'd21) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        if (phase == 2'd3) begin
          step <= step + 5'd1;
        end
      end
    end
  end

  // operands, and the results that later steps read again
  always @(posedge core_clk) begin
    if (busy & (phase == 2'd0)) begin
      operand_a <= next_a;
      operand_b <= next_b;
      last_add <= next_add;
      case (step)
        5'd1, 5'd5, 5'd8: partial <= result;
        5'd4: mean <= result;
        5'd11: begin
          root <= {1'b0, seed_exponent, seed[6:0], 16'd0};
          root_largest <= result[31] | (result[30:23] == 8'd0);
        end
        5'd12: half_d <= result;
        5'd16, 5'd20: root <= result;
        5'd21: factor <= result;
        default: begin
        end
      endcase
    end
  end

endmodule
