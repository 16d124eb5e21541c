// The core reset's asynchronous stage releases two edges before the timed
// stage, and wt_ready is low while the timed stage is, so a release of the
// asynchronous stage at one edge cannot change wt_ready before the second edge
// after it. The constraints give that path two cycles on this ground.
module reset_release (
  input          clk,
  input          rst_in_n,
  input          layer_start,
  input          layer_reuse,
  input          slot_idle,
  input          wt_valid,
  input  [127:0] wt_data,
  input          wt_last
);

  wire rst_async_n;
  wire rst_n;
  wire timed_n;
  wire wt_ready;

`ifdef RESET_RELEASE_BAD
  // a weight stream gated without the timed stage, which the proof must refuse
  assign timed_n = rst_async_n;
`else
  assign timed_n = rst_n;
`endif

  ptu_reset_sync #(.STAGES(2)) u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_in_n),
    .rst_async_n (rst_async_n),
    .rst_n       (rst_n)
  );

  ptu_wt_dist u_wt_dist (
    .core_clk    (clk),
    .rst_async_n (rst_async_n),
    .rst_n       (timed_n),
    .layer_start (layer_start),
    .layer_reuse (layer_reuse),
    .slot_idle   (slot_idle),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .wt_data     (wt_data),
    .wt_last     (wt_last),
    .ctl_wload   (),
    .north_data  (),
    .north_valid (),
    .loaded      (),
    .wt_err      ()
  );

  // the reset input is low for its minimum of five cycles from the start
  reg [2:0] cycles = 3'd0;
  always @(posedge clk)
    if (cycles != 3'd5)
      cycles <= cycles + 3'd1;
  always @(*)
    if (cycles != 3'd5)
      assume (!rst_in_n);

  reg past_valid = 1'b0;
  reg async_before = 1'b0;
  reg rose_before = 1'b0;

  always @(posedge clk) begin
    past_valid <= 1'b1;
    async_before <= rst_async_n;
    rose_before <= rst_async_n & ~async_before;

    // the cycle in which the asynchronous stage was released, and the one after it
    if (past_valid && rst_async_n && !async_before)
      assert (!timed_n && !wt_ready);
    if (past_valid && rose_before)
      assert (!timed_n && !wt_ready);
  end

  // wt_ready is low whenever the timed stage holds the reset
  always @(*)
    if (!timed_n)
      assert (!wt_ready);

endmodule
