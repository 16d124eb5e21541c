module drain_source (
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
  input  [127:0] wt_data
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

  reg [2:0] low_cycles = 3'd0;

  always @(posedge core_clk)
    low_cycles <= core_rst_n ? 3'd0 : (low_cycles == 3'd7 ? 3'd7 : low_cycles + 3'd1);

  always @*
    assume(!(core_rst_n && low_cycles != 3'd0 && low_cycles < 3'd5));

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

  wire psum_valid;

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
    .psum_valid (psum_valid),
    .psum_data  (),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // no partial sum from the release of a core reset up to the next layer start
  reg quiet = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst)
      quiet <= 1'b1;
    else if (layer_start)
      quiet <= 1'b0;
  end

  always @*
    assert(!(core_rst && quiet && psum_valid));

endmodule
