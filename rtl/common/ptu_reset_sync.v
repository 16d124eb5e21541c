module ptu_reset_sync #(
  parameter STAGES = 2
) (
  input               clk,
  input               rst_in_n,
  output              rst_async_n,
  output [STAGES-2:0] rst_n
);

  wire first_held;
  reg  [STAGES-1:0] timed_n;

  // asserted by the pin at once, released on the second edge after it rises
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_held)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_held),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (rst_async_n)
  );

  // the first plain stage only resynchronizes the asynchronous output, the later ones drive the resets
  always @(posedge clk)
    timed_n <= {timed_n[STAGES-2:0], rst_async_n};

  assign rst_n = timed_n[STAGES-1:1];

endmodule
