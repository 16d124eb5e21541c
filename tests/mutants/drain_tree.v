module drain_tree (
  input core_clk,
  input core_rst,
  input layer_start,
  input psum_valid
);

  // what the environment proof shows: no partial sum from the release of a core reset up to the next layer start
  reg quiet = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst)
      quiet <= 1'b1;
    else if (layer_start)
      quiet <= 1'b0;
  end

  always @*
    assume(!(core_rst && quiet && psum_valid));

  // the frozen tree and the mutant side by side
  wire       gold_valid;
  wire [2:0] gold_beat;
  wire [1:0] gold_quarter;
  wire       mutant_valid;
  wire [2:0] mutant_beat;
  wire [1:0] mutant_quarter;

  ptu_psum_tree u_gold (
    .core_clk       (core_clk),
    .rst_n          (core_rst),
    .layer_start    (layer_start),
    .psum_valid     (psum_valid),
    .row_sum        (400'd0),
    .sum            (),
    .sum_beat       (),
    .sum_quarter    (),
    .result_valid   (gold_valid),
    .result_beat    (gold_beat),
    .result_quarter (gold_quarter)
  );

  ptu_psum_tree_mutant u_mutant (
    .core_clk       (core_clk),
    .rst_n          (core_rst),
    .layer_start    (layer_start),
    .psum_valid     (psum_valid),
    .row_sum        (400'd0),
    .sum            (),
    .sum_beat       (),
    .sum_quarter    (),
    .result_valid   (mutant_valid),
    .result_beat    (mutant_beat),
    .result_quarter (mutant_quarter)
  );

  // the output store takes a result only with result_valid, at the position given beside it
  always @*
    assert(gold_valid == mutant_valid && (!gold_valid || {gold_beat, gold_quarter} == {mutant_beat, mutant_quarter}));

endmodule
