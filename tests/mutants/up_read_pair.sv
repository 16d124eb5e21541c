module up_read_pair (
  input          core_clk,
  input          rst_n,
  input          ctl_start,
  input          ctl_up,
  input          ctl_down,
  input          ctl_hsel,
  input          ctl_first,
  input          ctl_wload,
  input          tok_valid,
  input  [7:0]   tok_data,
  input          wt_valid,
  input  [127:0] wt_data,
  output         psum_equal,
  output         shared,
  output         loaded
);

  // frozen partition and mutant on the same inputs
  wire        gold_valid;
  wire [95:0] gold_data;
  wire        mutant_valid;
  wire [95:0] mutant_data;

  ptu_part u_gold (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (ctl_start),
    .ctl_up     (ctl_up),
    .ctl_down   (ctl_down),
    .ctl_hsel   (ctl_hsel),
    .ctl_first  (ctl_first),
    .ctl_wload  (ctl_wload),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .psum_valid (gold_valid),
    .psum_data  (gold_data),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  ptu_part_mutant u_mutant (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (ctl_start),
    .ctl_up     (ctl_up),
    .ctl_down   (ctl_down),
    .ctl_hsel   (ctl_hsel),
    .ctl_first  (ctl_first),
    .ctl_wload  (ctl_wload),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .psum_valid (mutant_valid),
    .psum_data  (mutant_data),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  assign psum_equal = gold_valid == mutant_valid && gold_data == mutant_data;

  // capture and memory outputs
  wire capture = u_gold.u_control.capture_up_0;

  wire memory_shared = (!capture || u_mutant.u_control.capture_up_0)
                    && (!capture || u_gold.u_g0.u_ram.rd_out == u_mutant.u_g0.u_ram.rd_out)
                    && (!capture || u_gold.u_v0.u_ram.rd_out == u_mutant.u_v0.u_ram.rd_out);

  // output registers and lanes, group by group, with the windows of the control proof
  wire [7:0] group_shared;
  wire [7:0] group_loaded;

  genvar group;
  genvar lane;

  for (group = 0; group < 8; group = group + 1) begin : g_window
    wire word_ok;
    wire weight_ok;
    wire product_ok;
    wire sum_ok;

    up_read_window u_window (
      .core_clk    (core_clk),
      .capture     (capture),
      .select_down (u_gold.g_group[group].u_group.select_down),
      .select_bank (u_gold.g_group[group].u_group.select_bank),
      .first       (u_gold.g_group[group].u_group.first),
      .word_ok     (word_ok),
      .weight_ok   (weight_ok),
      .product_ok  (product_ok),
      .sum_ok      (sum_ok)
    );

    wire [3:0] lane_shared;

    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign lane_shared[lane] =
           (!weight_ok || u_gold.g_group[group].u_group.g_lane[lane].u_lane.weight == u_mutant.g_group[group].u_group.g_lane[lane].u_lane.weight)
        && (!product_ok || u_gold.g_group[group].u_group.g_lane[lane].u_lane.product_low == u_mutant.g_group[group].u_group.g_lane[lane].u_lane.product_low)
        && (!product_ok || u_gold.g_group[group].u_group.g_lane[lane].u_lane.product_high == u_mutant.g_group[group].u_group.g_lane[lane].u_lane.product_high)
        && (!sum_ok || u_gold.g_group[group].u_group.g_lane[lane].u_lane.sum == u_mutant.g_group[group].u_group.g_lane[lane].u_lane.sum);
    end

    assign group_shared[group] = &lane_shared;
    assign group_loaded[group] = !u_gold.g_group[group].u_group.hold_enable || sum_ok;
  end

  wire words_shared = !g_window[0].word_ok || (u_gold.g0_word == u_mutant.g0_word && u_gold.v0_word == u_mutant.v0_word);

  // the registers that may differ agree where the windows say, and a hold load takes a shared sum
  assign shared = memory_shared && words_shared && &group_shared;
  assign loaded = &group_loaded;

endmodule
