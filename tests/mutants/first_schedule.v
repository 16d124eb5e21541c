module first_schedule (
  input          core_clk,
  input          core_rst_n,
  input          layer_start,
  input  [15:0]  tiles,
  input          loaded,
  input  [1:0]   half_full,
  input          res_held,
  input  [7:0]   bcast_byte,
  input          ctl_wload,
  input          wt_valid,
  input  [127:0] wt_data,
  input          track_memory,
  input  [7:0]   track_address
);

  // core reset, at least the specified 5 cycles
  wire rst_async_n;
  wire core_rst;

  ptu_reset_sync #(.STAGES(2)) u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_async_n (rst_async_n),
    .rst_n       (core_rst)
  );

  reg [2:0] low_cycles;

  always @(posedge core_clk)
    low_cycles <= core_rst_n ? 3'd0 : (low_cycles == 3'd7 ? 3'd7 : low_cycles + 3'd1);

  always @*
    assume(!(core_rst_n && low_cycles != 3'd0 && low_cycles < 3'd5));

  // tracked word, any constant
  reg       tracking;
  reg [8:0] tracked;

  always @(posedge core_clk) begin
    tracking <= 1'b1;
    tracked <= {track_memory, track_address};
  end

  always @*
    assume(!tracking || {track_memory, track_address} == tracked);

  // TILES holds while slots run, and a layer starts only with no slot running, as the layer control proof shows
  reg [15:0] tiles_before;

  always @(posedge core_clk)
    tiles_before <= tiles;

  always @*
    assume(!(u_slot_sched.run && (tiles != tiles_before || layer_start)));

  // slot schedule, row 0 and partition 0 as in the top
  wire       ctl_rst_n;
  wire       ctl_start;
  wire       ctl_up;
  wire       ctl_down;
  wire       ctl_hsel;
  wire       ctl_first;
  wire       tok_valid;
  wire [7:0] tok_data;

  ptu_slot_sched u_slot_sched (
    .core_clk    (core_clk),
    .rst_n       (core_rst),
    .layer_start (layer_start),
    .tiles       (tiles),
    .loaded      (loaded),
    .half_full   (half_full),
    .res_held    (res_held),
    .bcast_byte  (bcast_byte),
    .slot_idle   (),
    .claim       (),
    .bcast_begin (),
    .bcast_half  (),
    .bcast_step  (),
    .bcast_end   (),
    .ctl_rst_n   (ctl_rst_n),
    .ctl_start   (ctl_start),
    .ctl_up      (ctl_up),
    .ctl_down    (ctl_down),
    .ctl_hsel    (ctl_hsel),
    .ctl_first   (ctl_first),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data)
  );

  wire         part_rst_n;
  wire         part_start;
  wire         part_up;
  wire         part_down;
  wire         part_hsel;
  wire         part_first;
  wire         part_wload;
  wire         part_tok_valid;
  wire [7:0]   part_tok_data;
  wire [127:0] part_wt_data;
  wire [7:0]   part_wt_valid;

  ptu_row #(.BELOW(3)) u_row0 (
    .core_clk       (core_clk),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_start      (ctl_start),
    .ctl_up         (ctl_up),
    .ctl_down       (ctl_down),
    .ctl_hsel       (ctl_hsel),
    .ctl_first      (ctl_first),
    .ctl_wload      (ctl_wload),
    .tok_valid      (tok_valid),
    .tok_data       (tok_data),
    .wt_data        (wt_data),
    .wt_valid       ({7'd0, wt_valid}),
    .part_rst_n     (part_rst_n),
    .part_start     (part_start),
    .part_up        (part_up),
    .part_down      (part_down),
    .part_hsel      (part_hsel),
    .part_first     (part_first),
    .part_wload     (part_wload),
    .part_tok_valid (part_tok_valid),
    .part_tok_data  (part_tok_data),
    .part_wt_data   (part_wt_data),
    .part_wt_valid  (part_wt_valid),
    .psum_even      (96'd0),
    .psum_odd       (96'd0),
    .row_sum        ()
  );

  ptu_part u_part0 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n),
    .ctl_start  (part_start),
    .ctl_up     (part_up),
    .ctl_down   (part_down),
    .ctl_hsel   (part_hsel),
    .ctl_first  (part_first),
    .ctl_wload  (part_wload),
    .tok_valid  (part_tok_valid),
    .tok_data   (part_tok_data),
    .wt_valid   (part_wt_valid[0]),
    .wt_data    (part_wt_data),
    .psum_valid (),
    .psum_data  (),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // every hidden read of the tracked word follows a fresh write to it since the latest first slot
  wire holds;

  first_rule u_rule (
    .core_clk      (core_clk),
    .first_start   (u_part0.start && u_part0.first),
    .token_latch   (u_part0.u_control.up_strobe && u_part0.u_control.up_count[6:0] == 7'd127),
    .address_latch (u_part0.hidden_valid && u_part0.u_writer.count[2:0] == 3'd7),
    .write         (u_part0.hidden_write),
    .write_memory  (u_part0.hidden_write_memory),
    .write_address (u_part0.hidden_write_address),
    .read          (u_part0.hidden_read),
    .read_memory   (u_part0.hidden_read_select),
    .read_address  (u_part0.hidden_read_address),
    .track_memory  (track_memory),
    .track_address (track_address),
    .holds         (holds)
  );

  always @*
    assert(holds);

  // helper invariants, proved with the property
  wire [15:0] tile = u_slot_sched.tile;
  wire [4:0]  token = u_slot_sched.token;
  wire [9:0]  cycle = u_slot_sched.cycle;
  wire        run = u_slot_sched.run;
  wire        schedule_start = u_slot_sched.start && core_rst;
  wire        partition_start = u_part0.start;
  wire        part_reset_n = u_part0.reset_n;
  wire        first_start = partition_start && u_part0.first;
  wire        round_end = u_part0.u_control.up_strobe && u_part0.u_control.up_count[6:0] == 7'd127;

  // slot of the schedule, taken at its start
  reg [15:0] slot_tile;
  reg [4:0]  slot_token;
  reg [15:0] layer_tiles;
  reg        in_layer;

  always @(posedge core_clk) begin
    if (schedule_start) begin
      slot_tile <= tile;
      slot_token <= token;
    end
    if (schedule_start && u_slot_sched.first)
      layer_tiles <= tiles;
    if (!core_rst)
      in_layer <= 1'b0;
    else if (schedule_start && u_slot_sched.first)
      in_layer <= 1'b1;
  end

  // slot of the partition, its age and its rounds
  reg [20:0] part_slot;
  reg [15:0] part_tiles;
  reg        part_layer;
  reg [9:0]  age;
  reg        whole;
  reg        slot_up;
  reg        slot_down;
  reg [7:0]  round_age;
  reg        round_clean;
  reg [20:0] round_slot;
  reg [1:0]  round_index;

  always @(posedge core_clk) begin
    if (partition_start) begin
      part_slot <= {slot_tile, slot_token};
      slot_up <= u_part0.up;
      slot_down <= u_part0.down;
    end
    if (first_start)
      part_tiles <= layer_tiles;
    if (!part_reset_n)
      part_layer <= 1'b0;
    else if (first_start)
      part_layer <= 1'b1;
    if (partition_start)
      age <= 10'd0;
    else if (age != 10'd1023)
      age <= age + 10'd1;
    if (partition_start)
      whole <= 1'b1;
    else if (!part_reset_n)
      whole <= 1'b0;
    if (round_end)
      round_age <= 8'd0;
    else if (round_age != 8'd255)
      round_age <= round_age + 8'd1;
    if (!part_reset_n || first_start)
      round_clean <= 1'b0;
    else if (round_end)
      round_clean <= 1'b1;
    if (round_end) begin
      round_slot <= part_slot;
      round_index <= u_part0.u_control.up_count[8:7];
    end
  end

  // the schedule runs three register stages ahead of the partition, so its cycle and slot are compared
  // with the partition's only while no start or reset is between them
  wire settled = core_rst && u_slot_sched.ctl_rst_n && u_row0.part_rst_n && part_reset_n &&
                 !u_slot_sched.ctl_start && !u_row0.part_start && !partition_start;
  wire stable = settled && whole;
  wire [15:0] part_tile = part_slot[20:5];
  wire [9:0]  up_phase = age - 10'd383;
  wire [7:0]  wait_round_age = age >= 10'd767 ? (age - 10'd767 > 10'd255 ? 8'd255 : age - 10'd767) : 8'd0;

  // tracked word, slot of its up phase
  wire [20:0] word_slot = {15'd0, track_memory, track_address[7:3]};
  wire [1:0]  word_round = track_address[2:1];
  wire        word_half = track_address[0];
  wire        word_layer = part_layer && (track_memory ? part_tiles > 16'd1 : part_tiles != 16'd0);
  wire        written = u_rule.written;

  wire        down_run = u_part0.u_control.down_run;
  wire [7:0]  down_count = u_part0.u_control.down_count;
  wire        up_armed = u_part0.u_control.up_armed;
  wire [8:0]  up_count = u_part0.u_control.up_count;
  wire        feed_run = u_part0.u_control.feed_run;
  wire [4:0]  feed_count = u_part0.u_control.feed_count;
  wire [3:0]  count = u_part0.u_writer.count;
  wire        pending = u_part0.u_writer.pending;
  wire [7:0]  count_expected = round_clean && round_age >= 8'd17 && round_age <= 8'd46 ? ((round_age - 8'd17) >> 1) + 8'd1 : 8'd0;

  always @* begin
    // schedule
    assert(cycle <= 10'd767);
    assert(in_layer || !core_rst || cycle == 10'd767);
    assert(!run || tiles != 16'd0);
    assert(tracking || (!in_layer && !whole && !part_layer));
    assert(!in_layer || (layer_tiles != 16'd0 && slot_tile <= layer_tiles && u_slot_sched.up_running == (slot_tile != layer_tiles)));
    assert(!(in_layer && run && !(tile == 16'd0 && token == 5'd0)) || (tiles == layer_tiles && tile <= layer_tiles));
    assert(!(in_layer && run && !(tile == 16'd0 && token == 5'd0)) || {tile, token} == {slot_tile, slot_token} + 21'd1);
    assert(!(in_layer && (!run || (tile == 16'd0 && token == 5'd0))) || (slot_tile == layer_tiles && slot_token == 5'd31));
    assert(in_layer || !run || (tile == 16'd0 && token == 5'd0));

    // schedule and partition
    assert(!settled || in_layer == whole);
    assert(!stable || (cycle == 10'd767 ? age >= 10'd764 : (cycle >= 10'd3 && age == cycle - 10'd3)));
    assert(!stable || (in_layer && part_layer && u_slot_sched.up_running == slot_up && part_slot == {slot_tile, slot_token} && part_tiles == layer_tiles));
    assert(!partition_start || !whole || age >= 10'd767);
    assert(!first_start || !whole || !slot_up);

    // partition slot
    assert(!whole || (part_layer && part_tiles != 16'd0 && part_tile <= part_tiles && slot_up == (part_tile != part_tiles) && slot_down == (part_tile != 16'd0)));
    assert(!whole || (u_part0.u_control.token == part_slot[4:0] && u_part0.u_control.slot_select == part_slot[5]));
    assert(down_run == (whole && slot_down && age <= 10'd255));
    assert(!down_run || down_count == age[7:0]);
    assert(up_armed == (whole && slot_up && age <= 10'd766));
    assert(!up_armed || up_count == (age <= 10'd255 ? 9'd0 : age - 10'd255));

    // rounds
    assert(whole || !round_clean);
    assert(!round_clean || (round_slot <= part_slot && (round_slot == part_slot ? slot_up && age >= 10'd383 : round_index == 2'd3)));
    assert(!round_clean || part_layer);
    assert(!(whole && slot_up && age >= 10'd383 && age <= 10'd766) ||
           (round_clean && round_age == {1'b0, up_phase[6:0]} && round_slot == part_slot && round_index == ((age - 10'd255) >> 7) - 10'd1));
    assert(!(whole && slot_up && age >= 10'd767) || (round_clean && round_age == wait_round_age && round_slot == part_slot && round_index == 2'd3));
    assert(!(whole && (!slot_up || age <= 10'd382)) || !round_clean || round_age >= (age >= 10'd254 ? 8'd255 : age + 10'd1));
    assert(!round_clean || (u_part0.u_control.write_token == round_slot[4:0] && u_part0.u_control.write_select == round_slot[5] && u_part0.u_control.write_round == round_index));
    assert(feed_run == (round_clean && round_age >= 8'd6 && round_age <= 8'd37));
    assert(!feed_run || feed_count == round_age - 8'd6);
    assert(count == count_expected[3:0]);
    assert(!pending || (round_clean && (round_age == 8'd31 || round_age == 8'd32 || round_age == 8'd47 || round_age == 8'd48)));
    assert(!pending || (u_part0.u_writer.write_address == {round_slot[4:0], round_index, round_age >= 8'd40} && u_part0.u_writer.write_memory == round_slot[5]));

    // fresh addresses
    assert(!(round_clean && round_age <= 8'd50) || u_rule.token_fresh);
    assert(!pending || u_rule.address_fresh);

    // tracked word written
    assert(!(word_layer && part_slot > word_slot + 21'd1) || written);
    assert(!(word_layer && part_slot == word_slot + 21'd1 && !(round_clean && round_slot == word_slot && round_age < 8'd50)) || written);
    assert(!(word_layer && round_clean && round_slot == word_slot &&
             (round_index > word_round || (round_index == word_round && round_age >= (word_half ? 8'd49 : 8'd33)))) || written);
  end

endmodule
