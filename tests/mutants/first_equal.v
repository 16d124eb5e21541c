module first_equal (
  input          core_clk,
  input          rst_n,
  input          ctl_start,
  input          ctl_up,
  input          ctl_down,
  input          ctl_hsel,
  input          ctl_first,
  input          tok_valid,
  input  [7:0]   tok_data,
  input          data,
  input          track_memory,
  input  [7:0]   track_frozen,
  input  [7:0]   track_mutant
);

  // tracked words, any constants
  reg        tracking;
  reg [16:0] tracked;

  always @(posedge core_clk) begin
    tracking <= 1'b1;
    tracked <= {track_memory, track_frozen, track_mutant};
  end

  always @*
    assume(!tracking || {track_memory, track_frozen, track_mutant} == tracked);

  // the frozen partition and the mutant on the same inputs
  ptu_part u_frozen (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (ctl_start),
    .ctl_up     (ctl_up),
    .ctl_down   (ctl_down),
    .ctl_hsel   (ctl_hsel),
    .ctl_first  (ctl_first),
    .ctl_wload  (1'b0),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .wt_valid   (1'b0),
    .wt_data    (128'd0),
    .psum_valid (),
    .psum_data  (),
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
    .ctl_wload  (1'b0),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .wt_valid   (1'b0),
    .wt_data    (128'd0),
    .psum_valid (),
    .psum_data  (),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // the rule of the schedule proof, on the frozen partition
  wire holds;

  first_rule u_rule (
    .core_clk      (core_clk),
    .first_start   (u_frozen.start && u_frozen.first),
    .token_latch   (u_frozen.u_control.up_strobe && u_frozen.u_control.up_count[6:0] == 7'd127),
    .address_latch (u_frozen.hidden_valid && u_frozen.u_writer.count[2:0] == 3'd7),
    .write         (u_frozen.hidden_write),
    .write_memory  (u_frozen.hidden_write_memory),
    .write_address (u_frozen.hidden_write_address),
    .read          (u_frozen.hidden_read),
    .read_memory   (u_frozen.hidden_read_select),
    .read_address  (u_frozen.hidden_read_address),
    .track_memory  (track_memory),
    .track_address (track_frozen),
    .holds         (holds)
  );

  always @*
    assume(holds);

  // tracked memory words, written with one free data bit that both partitions share, so that equal words
  // at a read mean that the last writes to them were the same write
  wire frozen_write = u_frozen.hidden_write && u_frozen.hidden_write_memory == track_memory &&
                      u_frozen.hidden_write_address == track_frozen;
  wire mutant_write = u_mutant.hidden_write && u_mutant.hidden_write_memory == track_memory &&
                      u_mutant.hidden_write_address == track_mutant;
  reg  frozen_written;
  reg  mutant_written;
  reg  frozen_word;
  reg  mutant_word;

  always @(posedge core_clk) begin
    if (frozen_write) begin
      frozen_written <= 1'b1;
      frozen_word <= data;
    end
    if (mutant_write) begin
      mutant_written <= 1'b1;
      mutant_word <= data;
    end
  end

  // reads at the same cycles, and the same word wherever the two read the tracked words
  wire frozen_read = u_frozen.hidden_read && u_frozen.hidden_read_select == track_memory &&
                     u_frozen.hidden_read_address == track_frozen;
  wire mutant_read = u_mutant.hidden_read && u_mutant.hidden_read_select == track_memory &&
                     u_mutant.hidden_read_address == track_mutant;

  always @* begin
    assert(u_frozen.hidden_read == u_mutant.hidden_read && u_frozen.hidden_read_select == u_mutant.hidden_read_select);
    assert(u_frozen.hidden_write == u_mutant.hidden_write && u_frozen.hidden_write_memory == u_mutant.hidden_write_memory);
    assert(!(frozen_read && mutant_read) || (frozen_written && mutant_written && frozen_word == mutant_word));
  end

  // helper invariants, proved with the property: the control is the same in both, and the mutant's token
  // fields run at one offset from the frozen ones since the latest first slot
  wire [4:0] offset = u_mutant.u_control.token - u_frozen.u_control.token;
  wire       same_control =
    u_frozen.reset_n == u_mutant.reset_n &&
    u_frozen.start == u_mutant.start &&
    u_frozen.up == u_mutant.up &&
    u_frozen.down == u_mutant.down &&
    u_frozen.hidden_select == u_mutant.hidden_select &&
    u_frozen.token_valid == u_mutant.token_valid &&
    u_frozen.u_control.slot_select == u_mutant.u_control.slot_select &&
    u_frozen.u_control.down_run == u_mutant.u_control.down_run &&
    u_frozen.u_control.down_count == u_mutant.u_control.down_count &&
    u_frozen.u_control.up_armed == u_mutant.u_control.up_armed &&
    u_frozen.u_control.up_count == u_mutant.u_control.up_count &&
    u_frozen.u_control.up_read == u_mutant.u_control.up_read &&
    u_frozen.u_control.up_bank == u_mutant.u_control.up_bank &&
    u_frozen.u_control.up_element == u_mutant.u_control.up_element &&
    u_frozen.u_control.write_select == u_mutant.u_control.write_select &&
    u_frozen.u_control.write_round == u_mutant.u_control.write_round &&
    u_frozen.u_control.read_last == u_mutant.u_control.read_last &&
    u_frozen.u_control.read_down == u_mutant.u_control.read_down &&
    u_frozen.u_control.read_first == u_mutant.u_control.read_first &&
    u_frozen.u_control.read_byte == u_mutant.u_control.read_byte &&
    u_frozen.u_control.macro_last == u_mutant.u_control.macro_last &&
    u_frozen.u_control.macro_down == u_mutant.u_control.macro_down &&
    u_frozen.u_control.macro_first == u_mutant.u_control.macro_first &&
    u_frozen.u_control.lane_last == u_mutant.u_control.lane_last &&
    u_frozen.u_control.lane_down == u_mutant.u_control.lane_down &&
    u_frozen.u_control.product_down == u_mutant.u_control.product_down &&
    u_frozen.u_control.sum_last == u_mutant.u_control.sum_last &&
    u_frozen.u_control.sum_down == u_mutant.u_control.sum_down &&
    u_frozen.u_control.hold_next == u_mutant.u_control.hold_next &&
    u_frozen.u_control.first_next == u_mutant.u_control.first_next &&
    u_frozen.u_control.hidden_byte_index == u_mutant.u_control.hidden_byte_index &&
    u_frozen.u_control.select_down_next == u_mutant.u_control.select_down_next &&
    u_frozen.u_control.select_bank_next == u_mutant.u_control.select_bank_next &&
    u_frozen.u_control.capture_up_0 == u_mutant.u_control.capture_up_0 &&
    u_frozen.u_control.capture_up_1 == u_mutant.u_control.capture_up_1 &&
    u_frozen.u_control.capture_down == u_mutant.u_control.capture_down &&
    u_frozen.u_control.capture_hidden_0 == u_mutant.u_control.capture_hidden_0 &&
    u_frozen.u_control.capture_hidden_1 == u_mutant.u_control.capture_hidden_1 &&
    u_frozen.u_control.drain_valid == u_mutant.u_control.drain_valid &&
    u_frozen.u_control.drain_group == u_mutant.u_control.drain_group &&
    u_frozen.u_control.feed_run == u_mutant.u_control.feed_run &&
    u_frozen.u_control.feed_count == u_mutant.u_control.feed_count &&
    u_frozen.u_control.feed_read == u_mutant.u_control.feed_read &&
    u_frozen.u_control.feed_valid == u_mutant.u_control.feed_valid &&
    u_frozen.u_control.capture_parameter == u_mutant.u_control.capture_parameter &&
    u_frozen.u_control.feed_unit == u_mutant.u_control.feed_unit &&
    u_frozen.u_requant.stage_valid == u_mutant.u_requant.stage_valid &&
    u_frozen.hidden_valid == u_mutant.hidden_valid &&
    u_frozen.u_writer.count == u_mutant.u_writer.count &&
    u_frozen.u_writer.pending == u_mutant.u_writer.pending &&
    u_frozen.u_writer.write_memory == u_mutant.u_writer.write_memory &&
    u_frozen.u_writer.write_address[2:0] == u_mutant.u_writer.write_address[2:0];

  always @* begin
    assert(same_control);
    assert(!u_rule.token_fresh || u_mutant.u_control.write_token - u_frozen.u_control.write_token == offset);
    assert(!u_rule.address_fresh || (u_mutant.u_writer.write_address[7:3] - u_frozen.u_writer.write_address[7:3] == offset));
    assert(!(u_rule.written && track_mutant == {track_frozen[7:3] + offset, track_frozen[2:0]}) ||
           (frozen_written && mutant_written && frozen_word == mutant_word));
  end

endmodule
