module store_link (
  input          core_clk,
  input          core_rst,
  input          rst_async_n,
  input          layer_start,
  input          psum_valid,
  input  [399:0] row_sum,
  input  [31:0]  out_scale,
  input          res_write,
  input  [2:0]   res_entry,
  input  [255:0] res_data,
  input          claim,
  input          pair_out_ready,
  input  [63:0]  gold_result,
  input  [63:0]  mutant_result
);

  // what the environment proof shows: no partial sum from the release of a core reset up to the next layer start
  reg quiet = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst)
      quiet <= 1'b1;
    else if (layer_start)
      quiet <= 1'b0;
  end

`ifndef STORE_NO_RULE
  always @*
    assume(!(core_rst && quiet && psum_valid));
`endif

  // the frozen tree and the mutant, each with the store as in the top
  wire [107:0] gold_sum;
  wire [2:0]   gold_beat;
  wire [1:0]   gold_quarter;
  wire         gold_valid;
  wire [2:0]   gold_result_beat;
  wire [1:0]   gold_result_quarter;
  wire [815:0] gold_window;
  wire [63:0]  gold_residual;
  wire [7:0]   gold_entry_free;
  wire         gold_res_held;
  wire         gold_out_valid;
  wire [255:0] gold_out_data;
  wire         gold_out_last;
  wire         gold_token_out;

  ptu_psum_tree u_gold_tree (
    .core_clk       (core_clk),
    .rst_n          (core_rst),
    .layer_start    (layer_start),
    .psum_valid     (psum_valid),
    .row_sum        (row_sum),
    .sum            (gold_sum),
    .sum_beat       (gold_beat),
    .sum_quarter    (gold_quarter),
    .result_valid   (gold_valid),
    .result_beat    (gold_result_beat),
    .result_quarter (gold_result_quarter)
  );

  store_window u_gold_window (
    .core_clk  (core_clk),
    .out_scale (out_scale),
    .in_sum    (gold_sum),
    .in_res    (gold_residual),
    .window    (gold_window)
  );

  ptu_res_store u_gold_store (
    .core_clk       (core_clk),
    .rst_async_n    (rst_async_n),
    .rst_n          (core_rst),
    .scan_en        (1'b0),
    .res_write      (res_write),
    .res_entry      (res_entry),
    .res_data       (res_data),
    .claim          (claim),
    .read_beat      (gold_beat),
    .read_quarter   (gold_quarter),
    .read_data      (gold_residual),
    .result_valid   (gold_valid),
    .result_beat    (gold_result_beat),
    .result_quarter (gold_result_quarter),
    .result_data    (gold_result),
    .entry_free     (gold_entry_free),
    .res_held       (gold_res_held),
    .pair_out_valid (gold_out_valid),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (gold_out_data),
    .pair_out_last  (gold_out_last),
    .token_out      (gold_token_out)
  );

  wire [107:0] mutant_sum;
  wire [2:0]   mutant_beat;
  wire [1:0]   mutant_quarter;
  wire         mutant_valid;
  wire [2:0]   mutant_result_beat;
  wire [1:0]   mutant_result_quarter;
  wire [815:0] mutant_window;
  wire [63:0]  mutant_residual;
  wire [7:0]   mutant_entry_free;
  wire         mutant_res_held;
  wire         mutant_out_valid;
  wire [255:0] mutant_out_data;
  wire         mutant_out_last;
  wire         mutant_token_out;

  ptu_psum_tree_mutant u_mutant_tree (
    .core_clk       (core_clk),
    .rst_n          (core_rst),
    .layer_start    (layer_start),
    .psum_valid     (psum_valid),
    .row_sum        (row_sum),
    .sum            (mutant_sum),
    .sum_beat       (mutant_beat),
    .sum_quarter    (mutant_quarter),
    .result_valid   (mutant_valid),
    .result_beat    (mutant_result_beat),
    .result_quarter (mutant_result_quarter)
  );

  store_window u_mutant_window (
    .core_clk  (core_clk),
    .out_scale (out_scale),
    .in_sum    (mutant_sum),
    .in_res    (mutant_residual),
    .window    (mutant_window)
  );

  ptu_res_store u_mutant_store (
    .core_clk       (core_clk),
    .rst_async_n    (rst_async_n),
    .rst_n          (core_rst),
    .scan_en        (1'b0),
    .res_write      (res_write),
    .res_entry      (res_entry),
    .res_data       (res_data),
    .claim          (claim),
    .read_beat      (mutant_beat),
    .read_quarter   (mutant_quarter),
    .read_data      (mutant_residual),
    .result_valid   (mutant_valid),
    .result_beat    (mutant_result_beat),
    .result_quarter (mutant_result_quarter),
    .result_data    (mutant_result),
    .entry_free     (mutant_entry_free),
    .res_held       (mutant_res_held),
    .pair_out_valid (mutant_out_valid),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (mutant_out_data),
    .pair_out_last  (mutant_out_last),
    .token_out      (mutant_token_out)
  );

  // The output stage is replaced by a window of its last four cycles of inputs and a free result on each
  // side. Equal windows must give equal results, because ptu_out_arith is a plain pipeline of four register
  // stages and both copies start from zeros.
`ifndef STORE_FREE_RESULT
  always @*
    if (gold_window == mutant_window)
      assume(gold_result == mutant_result);
`endif

  // every output of the store that leaves the top or reaches the sequencers
  always @*
    assert(gold_entry_free == mutant_entry_free && gold_res_held == mutant_res_held &&
           gold_out_valid == mutant_out_valid && gold_out_data == mutant_out_data &&
           gold_out_last == mutant_out_last && gold_token_out == mutant_token_out);

`ifndef STORE_BOUNDED
  // quiet one to five cycles before
  reg [4:0] quiet_before = 5'd0;

  always @(posedge core_clk)
    quiet_before <= {quiet_before[3:0], quiet};

  // the store contents, and the tree's data, valid stages, drain counts and positions, probed after flattening
  wire [2047:0] gold_words;
  wire [2047:0] mutant_words;
  wire [15:0]   gold_states;
  wire [15:0]   mutant_states;
  wire [2:0]    gold_head;
  wire [2:0]    mutant_head;
  wire [399:0]  gold_rows;
  wire [399:0]  mutant_rows;
  wire [4:0]    gold_drain;
  wire [4:0]    mutant_drain;
  wire [6:0]    gold_valids;
  wire [6:0]    mutant_valids;
  wire [19:0]   gold_positions;
  wire [19:0]   mutant_positions;

  wire [3:0] delay_valid = gold_valids[3:0];
  wire       sum_valid = gold_valids[4];

  genvar i;

  always @* begin
    assert(gold_words == mutant_words && gold_states == mutant_states && gold_head == mutant_head);
    assert(gold_rows == mutant_rows && gold_sum == mutant_sum);
    assert(gold_valids == mutant_valids);
    assert(!quiet || gold_valids == 7'd0);
    assert(quiet || gold_drain == mutant_drain);
    assert(quiet_before[0] || (gold_beat == mutant_beat && gold_quarter == mutant_quarter));
    assert(!sum_valid || !quiet_before[0]);
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : stage
      always @* begin
        assert(quiet_before[i + 1] || gold_window[204*i +: 204] == mutant_window[204*i +: 204]);
        assert(quiet_before[i + 1] || gold_positions[5*i +: 5] == mutant_positions[5*i +: 5]);
        assert(!delay_valid[i] || quiet_before[i + 1:0] == {(i + 2){1'b0}});
      end
    end
  endgenerate
`endif

endmodule
