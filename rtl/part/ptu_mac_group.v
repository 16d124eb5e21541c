module ptu_mac_group (
  input          core_clk,
  input          scan_en,
  input          select_down_next,
  input          select_bank_next,
  input          first_next,
  input          hold_next,
  input  [31:0]  up_word_0,
  input  [31:0]  up_word_1,
  input  [31:0]  down_word,
  input  [7:0]   token_byte,
  input  [7:0]   hidden_byte,
  output [127:0] hold
);

  // local copies of the lane controls, so that no register drives all lanes
  (* keep *) reg       select_down;
  (* keep *) reg       select_bank;
  (* keep *) reg       first;
  (* keep *) reg       hold_enable;
  (* keep *) reg [7:0] activation;
  wire                 hold_clk;

  always @(posedge core_clk) begin
    select_down <= select_down_next;
    select_bank <= select_bank_next;
    first <= first_next;
    hold_enable <= hold_next;
  end

  always @(posedge core_clk) begin
    if (select_down)
      activation <= hidden_byte;
    else
      activation <= token_byte;
  end

  ptu_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      ptu_mac_lane u_lane (
        .core_clk    (core_clk),
        .hold_clk    (hold_clk),
        .select_down (select_down),
        .select_bank (select_bank),
        .up_weight_0 (up_word_0[8*lane +: 8]),
        .up_weight_1 (up_word_1[8*lane +: 8]),
        .down_weight (down_word[8*lane +: 8]),
        .activation  (activation),
        .first       (first),
        .hold        (hold[32*lane +: 32])
      );
    end
  endgenerate

endmodule
