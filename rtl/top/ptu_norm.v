module ptu_norm (
  input          core_clk,
  input          rst_n,
  input  [31:0]  in_scale,
  input  [31:0]  epsilon,
  input          beat_valid,
  output         beat_ready,
  input          beat_norm,
  input  [255:0] beat_data,
  output         byte_valid,
  output [6:0]   byte_channel,
  output [7:0]   byte_data,
  output         token_done
);

  // beat taken, then one channel a cycle
  reg  [255:0] channels;
  reg          active;
  reg          active_norm;
  reg          active_first;
  reg  [3:0]   channel;
  reg  [3:0]   stat_beats;
  reg  [2:0]   norm_beats;
  reg          factor_ready;
  wire         sequence_done;
  wire         stat_room = ~stat_beats[3];
  wire         free = ~active | (channel == 4'd15);
  wire         take = beat_valid & beat_ready;

  assign beat_ready = rst_n & free & (beat_norm ? factor_ready : stat_room);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel <= 4'd0;
      stat_beats <= 4'd0;
      norm_beats <= 3'd0;
      factor_ready <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        channel <= 4'd0;
      end else if (active) begin
        active <= channel != 4'd15;
        channel <= channel + 4'd1;
      end
      if (sequence_done) begin
        stat_beats <= 4'd0;
        factor_ready <= 1'b1;
      end else if (take & ~beat_norm) begin
        stat_beats <= stat_beats + 4'd1;
      end
      if (take & beat_norm) begin
        norm_beats <= norm_beats + 3'd1;
        if (norm_beats == 3'd7) begin
          factor_ready <= 1'b0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (take) begin
      channels <= beat_data;
      active_norm <= beat_norm;
      active_first <= stat_beats == 4'd0;
    end else if (active) begin
      channels <= {16'd0, channels[255:16]};
    end
  end

  // channel values enter here: infinity becomes the largest finite value, NaN becomes zero
  wire [15:0] value = channels[15:0];
  wire        special = value[14:7] == 8'hFF;
  reg  [15:0] x;
  reg         x_stat;
  reg         x_norm;
  reg         x_first;
  reg  [1:0]  x_lane;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      x_stat <= 1'b0;
      x_norm <= 1'b0;
    end else begin
      x_stat <= active & ~active_norm;
      x_norm <= active & active_norm;
    end
  end

  always @(posedge core_clk) begin
    x <= special ? ((value[6:0] != 7'd0) ? 16'd0 : {value[15], 15'h7F7F}) : value;
    x_first <= active_first & (channel[3:2] == 2'd0);
    x_lane <= channel[1:0];
  end

  // statistics
  wire         stats_busy;
  wire [127:0] sums;
  wire [127:0] squares;

  ptu_norm_stats u_stats (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .channel_valid (x_stat),
    .channel_first (x_first),
    .channel_lane  (x_lane),
    .channel_value (x),
    .busy          (stats_busy),
    .sums          (sums),
    .squares       (squares)
  );

  // mean and factor, on the normalizer's adder and multiplier while no channel is in flight
  reg  [5:0]  norm_valid;
  wire        norm_busy = (active & active_norm) | x_norm | (|norm_valid);
  wire        sequence_busy;
  wire        sequence_start = (stat_beats == 4'd8) & ~(active & ~active_norm) & ~x_stat & ~stats_busy &
                               ~factor_ready & ~norm_busy & ~sequence_done;
  wire [31:0] operand_a;
  wire [31:0] operand_b;
  wire [31:0] mean;
  wire [31:0] factor;
  reg  [31:0] add_result;
  reg  [31:0] mul_result;

  ptu_norm_sequencer u_sequencer (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .start      (sequence_start),
    .sums       (sums),
    .squares    (squares),
    .in_scale   (in_scale),
    .epsilon    (epsilon),
    .add_result (add_result),
    .mul_result (mul_result),
    .busy       (sequence_busy),
    .done       (sequence_done),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .mean       (mean),
    .factor     (factor)
  );

  // normalizer: int8(mul(add(x, neg(mean)), f))
  wire [31:0] difference;
  wire [31:0] scaled;
  wire [7:0]  quantized;

  ptu_fp32_add u_add (
    .core_clk (core_clk),
    .a        (sequence_busy ? operand_a : {x, 16'd0}),
    .b        (sequence_busy ? operand_b : {~mean[31], mean[30:0]}),
    .sum      (difference)
  );

  always @(posedge core_clk) begin
    add_result <= difference;
  end

  ptu_fp32_mul u_mul (
    .core_clk (core_clk),
    .a        (sequence_busy ? operand_a : add_result),
    .b        (sequence_busy ? operand_b : factor),
    .product  (scaled)
  );

  always @(posedge core_clk) begin
    mul_result <= scaled;
  end

  ptu_fp32_int8 u_int8 (
    .value         (mul_result),
    .integer_value (quantized)
  );

  // bytes leave in channel order, so a counter names them
  reg  [7:0]  byte_value;
  reg         byte_ready;
  reg  [6:0]  byte_count;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      norm_valid <= 6'd0;
      byte_ready <= 1'b0;
      byte_count <= 7'd0;
    end else begin
      norm_valid <= {norm_valid[4:0], x_norm};
      byte_ready <= norm_valid[5];
      if (byte_ready) begin
        byte_count <= byte_count + 7'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    byte_value <= quantized;
  end

  assign byte_valid = byte_ready;
  assign byte_channel = byte_count;
  assign byte_data = byte_value;
  assign token_done = byte_ready & (byte_count == 7'd127);

endmodule
