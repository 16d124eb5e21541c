module up_read_control (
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
  input  [127:0] wt_data
);

  // partition protocol, counted at the input registers
  reg       started = 1'b0;
  reg       up_slot = 1'b0;
  reg       down_slot = 1'b0;
  reg [9:0] since = 10'd0;

  always @(posedge core_clk) begin
    if (ctl_start) begin
      started <= 1'b1;
      up_slot <= ctl_up;
      down_slot <= ctl_down;
      since <= 10'd0;
    end else if (since != 10'd1023) begin
      since <= since + 10'd1;
    end
  end

  wire in_slot = started && since < 10'd767;
  wire byte_due = since >= 10'd255 && since < 10'd767;

  always @* begin
    assume(!(ctl_start && in_slot));
    assume(!(in_slot && up_slot && tok_valid != byte_due));
  end

  ptu_part u_part (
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
    .psum_valid (),
    .psum_data  (),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // every hold load takes a sum that the mutant shares
  genvar group;

  for (group = 0; group < 8; group = group + 1) begin : g_window
    wire word_ok;
    wire weight_ok;
    wire product_ok;
    wire sum_ok;

    up_read_window u_window (
      .core_clk    (core_clk),
      .capture     (u_part.u_control.capture_up_0),
      .select_down (u_part.g_group[group].u_group.select_down),
      .select_bank (u_part.g_group[group].u_group.select_bank),
      .first       (u_part.g_group[group].u_group.first),
      .word_ok     (word_ok),
      .weight_ok   (weight_ok),
      .product_ok  (product_ok),
      .sum_ok      (sum_ok)
    );

    always @*
      assert(!u_part.g_group[group].u_group.hold_enable || sum_ok);
  end

  // the slot counters against the protocol's count, which the proof needs as well
  wire       start = u_part.start;
  wire       reset_n = u_part.reset_n;
  wire       up_armed = u_part.u_control.up_armed;
  wire [8:0] up_count = u_part.u_control.up_count;
  wire       down_run = u_part.u_control.down_run;
  wire [7:0] down_count = u_part.u_control.down_count;
  reg        clean = 1'b0;

  always @(posedge core_clk)
    clean <= reset_n && (start || clean);

  wire counting = started && clean && since != 10'd0;

  always @* begin
    assert(start == (started && since == 10'd0));
    assert(!(started && since == 10'd0 && (u_part.up != up_slot || u_part.down != down_slot)));
    assert(!(started && up_slot && since >= 10'd256 && since < 10'd768 && !u_part.token_valid));
    assert(!(started && up_slot && since >= 10'd1 && since < 10'd256 && u_part.token_valid));
    assert(!(!started && (up_armed || down_run || up_count != 9'd0 || down_count != 8'd0)));
    assert(!(started && !clean && since != 10'd0 && (up_armed || down_run)));
    assert(!(counting && up_armed != (up_slot && since < 10'd768)));
    assert(!(counting && up_count != (up_slot && since > 10'd256 && since < 10'd768 ? since - 10'd256 : 10'd0)));
    assert(!(counting && down_run != (down_slot && since <= 10'd256)));
    assert(!(counting && down_count != (down_slot && since <= 10'd256 ? since - 10'd1 : 10'd0)));
  end

endmodule
