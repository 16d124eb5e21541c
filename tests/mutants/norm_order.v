module norm_order (
  input          core_clk,
  input          core_rst_n,
  input          layer_start,
  input  [15:0]  tiles,
  input          pair_in_valid,
  input  [1:0]   pair_in_pass,
  input          pair_in_last,
  input  [255:0] pair_in_data,
  input  [1:0]   half_free,
  input  [7:0]   entry_free,
  input  [31:0]  in_scale,
  input  [31:0]  epsilon
);

  // core reset as in the top
  wire rst_async_n;
  wire rst_n;

  ptu_reset_sync #(.STAGES(2)) u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_async_n (rst_async_n),
    .rst_n       (rst_n)
  );

  wire beat_ready;
  wire beat_valid;
  wire beat_norm;

  ptu_in_seq u_in_seq (
    .core_clk      (core_clk),
    .rst_async_n   (rst_async_n),
    .rst_n         (rst_n),
    .layer_start   (layer_start),
    .tiles         (tiles),
    .pair_in_valid (pair_in_valid),
    .pair_in_ready (),
    .pair_in_pass  (pair_in_pass),
    .pair_in_last  (pair_in_last),
    .beat_ready    (beat_ready),
    .beat_valid    (beat_valid),
    .beat_norm     (beat_norm),
    .half_free     (half_free),
    .entry_free    (entry_free),
    .res_write     (),
    .res_entry     (),
    .order_err     ()
  );

  ptu_norm u_norm (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .in_scale     (in_scale),
    .epsilon      (epsilon),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_norm    (beat_norm),
    .beat_data    (pair_in_data),
    .byte_valid   (),
    .byte_channel (),
    .byte_data    (),
    .token_done   ()
  );

endmodule
