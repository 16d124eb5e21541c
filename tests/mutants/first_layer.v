module first_layer (
  input         core_clk,
  input         core_rst_n,
  input         commit_req,
  input  [15:0] staged_tiles,
  input         staged_reuse,
  input         loaded,
  input  [1:0]  half_full,
  input         res_write,
  input  [2:0]  res_entry,
  input         result_valid,
  input  [2:0]  result_beat,
  input  [1:0]  result_quarter,
  input         pair_out_ready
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

  // layer control, slot schedule and output store as in the top
  wire        active;
  wire        layer_start;
  wire [15:0] tiles;
  wire        token_out;
  wire        res_held;
  wire        claim;

  ptu_layer_ctl u_layer_ctl (
    .core_clk         (core_clk),
    .rst_n            (core_rst),
    .scan_en          (1'b0),
    .commit_req       (commit_req),
    .commit_ack       (),
    .staged_in_scale  (32'd0),
    .staged_out_scale (32'd0),
    .staged_epsilon   (32'd0),
    .staged_tiles     (staged_tiles),
    .staged_reuse     (staged_reuse),
    .loaded           (loaded),
    .token_out        (token_out),
    .active           (active),
    .pending          (),
    .layer_start      (layer_start),
    .layer_reuse      (),
    .in_scale         (),
    .out_scale        (),
    .epsilon          (),
    .tiles            (tiles)
  );

  ptu_slot_sched u_slot_sched (
    .core_clk    (core_clk),
    .rst_n       (core_rst),
    .layer_start (layer_start),
    .tiles       (tiles),
    .loaded      (loaded),
    .half_full   (half_full),
    .res_held    (res_held),
    .bcast_byte  (8'd0),
    .slot_idle   (),
    .claim       (claim),
    .bcast_begin (),
    .bcast_half  (),
    .bcast_step  (),
    .bcast_end   (),
    .ctl_rst_n   (),
    .ctl_start   (),
    .ctl_up      (),
    .ctl_down    (),
    .ctl_hsel    (),
    .ctl_first   (),
    .tok_valid   (),
    .tok_data    ()
  );

  ptu_res_store u_res_store (
    .core_clk       (core_clk),
    .rst_async_n    (rst_async_n),
    .rst_n          (core_rst),
    .scan_en        (1'b0),
    .res_write      (res_write),
    .res_entry      (res_entry),
    .res_data       (256'd0),
    .claim          (claim),
    .read_beat      (3'd0),
    .read_quarter   (2'd0),
    .read_data      (),
    .result_valid   (result_valid),
    .result_beat    (result_beat),
    .result_quarter (result_quarter),
    .result_data    (64'd0),
    .entry_free     (),
    .res_held       (res_held),
    .pair_out_valid (),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (),
    .pair_out_last  (),
    .token_out      (token_out)
  );

  // TILES holds while slots run, and a layer starts only with no slot running
  reg [15:0] tiles_before;

  always @(posedge core_clk)
    tiles_before <= tiles;

  wire run = u_slot_sched.run;

  always @*
    assert(!(run && (tiles != tiles_before || layer_start)));

  // helper invariants, proved with the property
  wire [15:0] tile = u_slot_sched.tile;
  wire [4:0]  token = u_slot_sched.token;
  wire [15:0] states = u_res_store.states;
  wire [2:0]  head = u_res_store.head;
  wire [20:0] tokens_out = u_layer_ctl.tokens_out;
  wire [20:0] downs_done = !run ? {tiles, 5'd0} : tile == 16'd0 ? 21'd0 : {tile - 16'd1, token};
  wire        claimed = |{states[15], states[13], states[11], states[9], states[7], states[5], states[3], states[1]};
  wire [7:0]  busy = {states[15], states[13], states[11], states[9], states[7], states[5], states[3], states[1]};
  wire [7:0]  sent = 8'hFF >> (4'd8 - {1'b0, head});

  always @* begin
    assert(!run || active);
    assert(!run || (tiles != 16'd0 && tile <= tiles));
    assert(run || !active || layer_start || (token == 5'd0 && tile == (tiles == 16'd0 ? 16'd0 : tiles + 16'd1)));
    assert(!layer_start || (active && !claimed));
    assert(active || !claimed);
    assert(!active || layer_start || (tokens_out + {20'd0, claimed} == downs_done && tokens_out <= downs_done));
    assert(claimed || head == 3'd0);
    assert(!claimed || busy == ~sent);
    assert(!(u_slot_sched.ready && tile != 16'd0 && u_slot_sched.cycle == 10'd767) || res_held);
  end

endmodule
