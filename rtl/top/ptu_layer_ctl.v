module ptu_layer_ctl (
  input             core_clk,
  input             rst_n,
  input             scan_en,

  input             commit_req,
  output reg        commit_ack,
  input      [31:0] staged_in_scale,
  input      [31:0] staged_out_scale,
  input      [31:0] staged_epsilon,
  input      [15:0] staged_tiles,
  input             staged_reuse,

  input             loaded,
  input             token_out,

  output reg        active,
  output reg        pending,
  output reg        layer_start,
  output reg        layer_reuse,
  output reg [31:0] in_scale,
  output reg [31:0] out_scale,
  output reg [31:0] epsilon,
  output reg [15:0] tiles
);

  // commit capture
  wire req_seen;

  ptu_sync2 u_req_sync (
    .clk (core_clk),
    .d   (commit_req),
    .q   (req_seen)
  );

  wire capture = req_seen & ~commit_ack & ~pending;

  always @(posedge core_clk) begin
    if (!rst_n)
      commit_ack <= 1'b0;
    else if (capture)
      commit_ack <= 1'b1;
    else if (!req_seen)
      commit_ack <= 1'b0;
  end

  // the register block holds the staged values still from the request until the acknowledge returns,
  // so they are sampled only on the capture edge
  wire        capture_clk;
  reg  [31:0] held_in_scale;
  reg  [31:0] held_out_scale;
  reg  [31:0] held_epsilon;
  reg  [15:0] held_tiles;
  reg         held_reuse;

  ptu_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    held_in_scale <= staged_in_scale;
    held_out_scale <= staged_out_scale;
    held_epsilon <= staged_epsilon;
    held_tiles <= staged_tiles;
    held_reuse <= staged_reuse;
  end

  // apply when no layer runs
  wire apply = pending & ~active;

  always @(posedge core_clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (capture)
      pending <= 1'b1;
    else if (apply)
      pending <= 1'b0;
  end

  wire apply_clk;

  ptu_clock_gate u_apply_gate (
    .clk         (core_clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always @(posedge apply_clk) begin
    in_scale <= held_in_scale;
    out_scale <= held_out_scale;
    epsilon <= held_epsilon;
    tiles <= held_tiles;
    layer_reuse <= held_reuse;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      layer_start <= 1'b0;
    else
      layer_start <= apply;
  end

  // layer end
  reg  [20:0] tokens_out;
  wire        tokens_done = tokens_out == {tiles, 5'd0};
  wire        finish = active & ~layer_start & loaded & (tiles == 16'd0 | tokens_done);

  always @(posedge core_clk) begin
    if (layer_start)
      tokens_out <= 21'd0;
    else if (token_out)
      tokens_out <= tokens_out + 21'd1;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (apply)
      active <= 1'b1;
    else if (finish)
      active <= 1'b0;
  end

endmodule
