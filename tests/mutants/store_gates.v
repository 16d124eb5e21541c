module store_gates (
  input          core_clk,
  input          rst_async_n,
  input          rst_n,
  input          res_write,
  input  [2:0]   res_entry,
  input  [255:0] res_data,
  input          claim,
  input  [2:0]   read_beat,
  input  [1:0]   read_quarter,
  input          result_valid,
  input  [2:0]   result_beat,
  input  [1:0]   result_quarter,
  input  [63:0]  result_data,
  input          pair_out_ready
);

  // the store as written, behind its write gates, and the copy with enables
  wire [333:0] gated;
  wire [333:0] enabled;

  ptu_res_store u_gated (
    .core_clk       (core_clk),
    .rst_async_n    (rst_async_n),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .res_write      (res_write),
    .res_entry      (res_entry),
    .res_data       (res_data),
    .claim          (claim),
    .read_beat      (read_beat),
    .read_quarter   (read_quarter),
    .read_data      (gated[63:0]),
    .result_valid   (result_valid),
    .result_beat    (result_beat),
    .result_quarter (result_quarter),
    .result_data    (result_data),
    .entry_free     (gated[71:64]),
    .res_held       (gated[72]),
    .pair_out_valid (gated[73]),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (gated[329:74]),
    .pair_out_last  (gated[330]),
    .token_out      (gated[331])
  );

  ptu_res_store_enable u_enabled (
    .core_clk       (core_clk),
    .rst_async_n    (rst_async_n),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .res_write      (res_write),
    .res_entry      (res_entry),
    .res_data       (res_data),
    .claim          (claim),
    .read_beat      (read_beat),
    .read_quarter   (read_quarter),
    .read_data      (enabled[63:0]),
    .result_valid   (result_valid),
    .result_beat    (result_beat),
    .result_quarter (result_quarter),
    .result_data    (result_data),
    .entry_free     (enabled[71:64]),
    .res_held       (enabled[72]),
    .pair_out_valid (enabled[73]),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (enabled[329:74]),
    .pair_out_last  (enabled[330]),
    .token_out      (enabled[331])
  );

  assign gated[333:332] = 2'd0;
  assign enabled[333:332] = 2'd0;

  always @*
    assert(gated == enabled);

endmodule
