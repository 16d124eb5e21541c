module up_read_gate (
  input       core_clk,
  input       enable_next,
  input [7:0] data
);

  // enable from a core_clk register, as every gate enable of the partition
  reg enable = 1'b0;

  always @(posedge core_clk)
    enable <= enable_next;

  // register behind the clock gate
  wire       gated_clk;
  reg  [7:0] gated = 8'd0;

  ptu_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated <= data;

  // the same register with an enable
  reg [7:0] enabled = 8'd0;

  always @(posedge core_clk)
    if (enable)
      enabled <= data;

  always @*
    assert(gated == enabled);

endmodule
