module ptu_in_seq (
  input         core_clk,
  input         rst_async_n,
  input         rst_n,

  input         layer_start,
  input  [15:0] tiles,

  input         pair_in_valid,
  output        pair_in_ready,
  input  [1:0]  pair_in_pass,
  input         pair_in_last,

  input         beat_ready,
  output        beat_valid,
  output        beat_norm,
  input  [1:0]  half_free,

  input  [7:0]  entry_free,
  output        res_write,
  output [2:0]  res_entry,

  output reg    order_err
);

  localparam RES  = 2'd0;
  localparam STAT = 2'd1;
  localparam NORM = 2'd2;
  localparam BOTH = 2'd3;

  reg        run;
  reg [15:0] tile;
  reg [4:0]  token;
  reg [1:0]  group;
  reg [2:0]  beat;
  reg        res_after;
  reg        up_after;

  // the slot after this one
  wire        slot_last = (tile == tiles) & (token == 5'd31);
  wire [15:0] next_tile = tile + {15'd0, token == 5'd31};
  wire [4:0]  next_token = token + 5'd1;
  wire        next_up = next_tile != tiles;
  wire        next_down = next_tile != 16'd0;
  wire [1:0]  next_group = next_up ? (next_down ? BOTH : STAT) : RES;

  // a slot with both phases takes either the residual or the statistics beats first, so its first beat is
  // taken only when both paths are free and the ready output never depends on the pass input
  wire half_ok = half_free[token[0]];
  wire is_res = pair_in_pass == 2'd2;
  reg  ready;

  always @(*) begin
    case (group)
      RES:     ready = entry_free[beat];
      STAT:    ready = beat_ready;
      NORM:    ready = beat_ready & half_ok;
      default: ready = beat_ready & entry_free[0];
    endcase
  end

  assign pair_in_ready = run & ready & rst_async_n & rst_n;

  wire take = pair_in_valid & pair_in_ready;
  wire take_res = group == RES | (group == BOTH & is_res);

  assign beat_valid = pair_in_valid & run & (group == STAT | (group == NORM & half_ok) | (group == BOTH & entry_free[0] & ~is_res));
  assign beat_norm = group == NORM;
  assign res_write = take & take_res;
  assign res_entry = beat;

  // order check, the beat is taken as the expected one
  reg [1:0] expected_pass;

  always @(*) begin
    case (group)
      RES:     expected_pass = 2'd2;
      STAT:    expected_pass = 2'd0;
      NORM:    expected_pass = 2'd1;
      default: expected_pass = is_res ? 2'd2 : 2'd0;
    endcase
  end

  wire misordered = pair_in_pass != expected_pass | pair_in_last != (beat == 3'd7);

  always @(posedge core_clk) begin
    if (!rst_n)
      order_err <= 1'b0;
    else if (layer_start)
      order_err <= 1'b0;
    else if (take && misordered)
      order_err <= 1'b1;
  end

  // sequence
  wire group_end = beat == 3'd7;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (layer_start) begin
      run <= tiles != 16'd0;
      tile <= 16'd0;
      token <= 5'd0;
      group <= STAT;
      beat <= 3'd0;
      res_after <= 1'b0;
      up_after <= 1'b0;
    end else if (take) begin
      beat <= beat + 3'd1;
      if (group == BOTH) begin
        group <= is_res ? RES : STAT;
        up_after <= is_res;
        res_after <= ~is_res;
      end else if (group == STAT && group_end) begin
        group <= NORM;
      end else if (group_end && group == RES && up_after) begin
        group <= STAT;
        up_after <= 1'b0;
      end else if (group_end && group == NORM && res_after) begin
        group <= RES;
        res_after <= 1'b0;
      end else if (group_end) begin
        run <= ~slot_last;
        tile <= next_tile;
        token <= next_token;
        group <= next_group;
      end
    end
  end

endmodule
