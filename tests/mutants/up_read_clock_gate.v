module ptu_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // the enable of a register that takes core_clk in place of the gated clock
  assign gated_clk = enable | test_enable;

endmodule
