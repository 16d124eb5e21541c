module up_read_window (
  input      core_clk,
  input      capture,
  input      select_down,
  input      select_bank,
  input      first,
  output reg word_ok,
  output reg weight_ok,
  output reg product_ok,
  output reg sum_ok
);

  // where g0_word, v0_word and the lane registers after them must agree with the mutant
  always @(posedge core_clk) begin
    word_ok <= capture;
    weight_ok <= select_down | select_bank | word_ok;
    product_ok <= weight_ok;
    sum_ok <= product_ok & (first | sum_ok);
  end

endmodule
