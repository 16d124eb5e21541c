module ptu_top (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  input          pair_in_valid,
  output         pair_in_ready,
  input  [255:0] pair_in_data,
  input  [1:0]   pair_in_pass,
  input          pair_in_last,

  output         pair_out_valid,
  input          pair_out_ready,
  output [255:0] pair_out_data,
  output         pair_out_last,

  input          wt_valid,
  output         wt_ready,
  input  [127:0] wt_data,
  input          wt_last,

  input          reg_req,
  output         reg_ack,
  input          reg_write,
  input  [5:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  input          scan_en,
  input  [36:0]  scan_in,
  output [36:0]  scan_out
);

  // resets
  wire       core_rst_async_n;
  wire       core_rst;
  wire       cfg_rst_async_n;
  wire [1:0] cfg_rst_timed_n;

  ptu_reset_sync #(.STAGES(2)) u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_rst)
  );

  ptu_reset_sync #(.STAGES(3)) u_cfg_reset (
    .clk         (cfg_clk),
    .rst_in_n    (cfg_rst_n),
    .rst_async_n (cfg_rst_async_n),
    .rst_n       (cfg_rst_timed_n)
  );

  // register block
  wire        commit_req;
  wire        commit_ack;
  wire [4:0]  core_status;
  wire [31:0] staged_in_scale;
  wire [31:0] staged_out_scale;
  wire [31:0] staged_epsilon;
  wire [15:0] staged_tiles;
  wire        staged_reuse;

  ptu_regs u_regs (
    .cfg_clk     (cfg_clk),
    .rst_async_n (cfg_rst_async_n),
    .rst_n       (cfg_rst_timed_n[0]),
    .stage_rst_n (cfg_rst_timed_n[1]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .commit_req  (commit_req),
    .commit_ack  (commit_ack),
    .core_status (core_status),
    .in_scale    (staged_in_scale),
    .out_scale   (staged_out_scale),
    .epsilon     (staged_epsilon),
    .tiles       (staged_tiles),
    .reuse       (staged_reuse)
  );

  // layer control
  wire        active;
  wire        pending;
  wire        layer_start;
  wire        layer_reuse;
  wire [31:0] in_scale;
  wire [31:0] out_scale;
  wire [31:0] epsilon;
  wire [15:0] tiles;
  wire        loaded;
  wire        order_err;
  wire        wt_err;
  wire        token_out;

  ptu_layer_ctl u_layer_ctl (
    .core_clk         (core_clk),
    .rst_n            (core_rst),
    .scan_en          (scan_en),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .staged_in_scale  (staged_in_scale),
    .staged_out_scale (staged_out_scale),
    .staged_epsilon   (staged_epsilon),
    .staged_tiles     (staged_tiles),
    .staged_reuse     (staged_reuse),
    .loaded           (loaded),
    .token_out        (token_out),
    .active           (active),
    .pending          (pending),
    .layer_start      (layer_start),
    .layer_reuse      (layer_reuse),
    .in_scale         (in_scale),
    .out_scale        (out_scale),
    .epsilon          (epsilon),
    .tiles            (tiles)
  );

  assign core_status = {wt_err, order_err, pending, loaded, active};

  // weight distribution
  wire         slot_idle;
  wire         ctl_wload;
  wire [127:0] north_data;
  wire [7:0]   north_valid;

  ptu_wt_dist u_wt_dist (
    .core_clk    (core_clk),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_rst),
    .layer_start (layer_start),
    .layer_reuse (layer_reuse),
    .slot_idle   (slot_idle),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .wt_data     (wt_data),
    .wt_last     (wt_last),
    .ctl_wload   (ctl_wload),
    .north_data  (north_data),
    .north_valid (north_valid),
    .loaded      (loaded),
    .wt_err      (wt_err)
  );

  // input sequence
  wire       beat_ready;
  wire       beat_valid;
  wire       beat_norm;
  wire [1:0] half_full;
  wire [1:0] half_free;
  wire [7:0] entry_free;
  wire       res_write;
  wire [2:0] res_entry;

  ptu_in_seq u_in_seq (
    .core_clk      (core_clk),
    .rst_async_n   (core_rst_async_n),
    .rst_n         (core_rst),
    .layer_start   (layer_start),
    .tiles         (tiles),
    .pair_in_valid (pair_in_valid),
    .pair_in_ready (pair_in_ready),
    .pair_in_pass  (pair_in_pass),
    .pair_in_last  (pair_in_last),
    .beat_ready    (beat_ready),
    .beat_valid    (beat_valid),
    .beat_norm     (beat_norm),
    .half_free     (half_free),
    .entry_free    (entry_free),
    .res_write     (res_write),
    .res_entry     (res_entry),
    .order_err     (order_err)
  );

  // normalization
  wire       byte_valid;
  wire [7:0] byte_data;
  wire       token_done;

  ptu_norm u_norm (
    .core_clk     (core_clk),
    .rst_n        (core_rst),
    .in_scale     (in_scale),
    .epsilon      (epsilon),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_norm    (beat_norm),
    .beat_data    (pair_in_data),
    .byte_valid   (byte_valid),
    .byte_channel (),
    .byte_data    (byte_data),
    .token_done   (token_done)
  );

  // token store
  wire       bcast_begin;
  wire       bcast_half;
  wire       bcast_step;
  wire       bcast_end;
  wire [7:0] bcast_byte;

  ptu_tok_store u_tok_store (
    .core_clk    (core_clk),
    .rst_n       (core_rst),
    .scan_en     (scan_en),
    .layer_start (layer_start),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .token_done  (token_done),
    .bcast_begin (bcast_begin),
    .bcast_half  (bcast_half),
    .bcast_step  (bcast_step),
    .bcast_end   (bcast_end),
    .half_full   (half_full),
    .half_free   (half_free),
    .bcast_byte  (bcast_byte)
  );

  // slot schedule and control stage
  wire       res_held;
  wire       claim;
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
    .slot_idle   (slot_idle),
    .claim       (claim),
    .bcast_begin (bcast_begin),
    .bcast_half  (bcast_half),
    .bcast_step  (bcast_step),
    .bcast_end   (bcast_end),
    .ctl_rst_n   (ctl_rst_n),
    .ctl_start   (ctl_start),
    .ctl_up      (ctl_up),
    .ctl_down    (ctl_down),
    .ctl_hsel    (ctl_hsel),
    .ctl_first   (ctl_first),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data)
  );

  // rows
  wire [3:0]   part_rst_n;
  wire [3:0]   part_start;
  wire [3:0]   part_up;
  wire [3:0]   part_down;
  wire [3:0]   part_hsel;
  wire [3:0]   part_first;
  wire [3:0]   part_wload;
  wire [3:0]   part_tok_valid;
  wire [31:0]  part_tok_data;
  wire [511:0] part_wt_data;
  wire [7:0]   row0_wt_valid;
  wire [5:0]   row1_wt_valid;
  wire [3:0]   row2_wt_valid;
  wire [1:0]   row3_wt_valid;
  wire         psum_valid;
  wire [767:0] psum_data;
  wire [399:0] row_sum;

  // the weight trunk passes the rows in turn, north to south, and each row's valids travel with its data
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
    .wt_data        (north_data),
    .wt_valid       (north_valid),
    .part_rst_n     (part_rst_n[0]),
    .part_start     (part_start[0]),
    .part_up        (part_up[0]),
    .part_down      (part_down[0]),
    .part_hsel      (part_hsel[0]),
    .part_first     (part_first[0]),
    .part_wload     (part_wload[0]),
    .part_tok_valid (part_tok_valid[0]),
    .part_tok_data  (part_tok_data[7:0]),
    .part_wt_data   (part_wt_data[127:0]),
    .part_wt_valid  (row0_wt_valid),
    .psum_even      (psum_data[95:0]),
    .psum_odd       (psum_data[191:96]),
    .row_sum        (row_sum[99:0])
  );

  ptu_row #(.BELOW(2)) u_row1 (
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
    .wt_data        (part_wt_data[127:0]),
    .wt_valid       (row0_wt_valid[7:2]),
    .part_rst_n     (part_rst_n[1]),
    .part_start     (part_start[1]),
    .part_up        (part_up[1]),
    .part_down      (part_down[1]),
    .part_hsel      (part_hsel[1]),
    .part_first     (part_first[1]),
    .part_wload     (part_wload[1]),
    .part_tok_valid (part_tok_valid[1]),
    .part_tok_data  (part_tok_data[15:8]),
    .part_wt_data   (part_wt_data[255:128]),
    .part_wt_valid  (row1_wt_valid),
    .psum_even      (psum_data[287:192]),
    .psum_odd       (psum_data[383:288]),
    .row_sum        (row_sum[199:100])
  );

  ptu_row #(.BELOW(1)) u_row2 (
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
    .wt_data        (part_wt_data[255:128]),
    .wt_valid       (row1_wt_valid[5:2]),
    .part_rst_n     (part_rst_n[2]),
    .part_start     (part_start[2]),
    .part_up        (part_up[2]),
    .part_down      (part_down[2]),
    .part_hsel      (part_hsel[2]),
    .part_first     (part_first[2]),
    .part_wload     (part_wload[2]),
    .part_tok_valid (part_tok_valid[2]),
    .part_tok_data  (part_tok_data[23:16]),
    .part_wt_data   (part_wt_data[383:256]),
    .part_wt_valid  (row2_wt_valid),
    .psum_even      (psum_data[479:384]),
    .psum_odd       (psum_data[575:480]),
    .row_sum        (row_sum[299:200])
  );

  ptu_row #(.BELOW(0)) u_row3 (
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
    .wt_data        (part_wt_data[383:256]),
    .wt_valid       (row2_wt_valid[3:2]),
    .part_rst_n     (part_rst_n[3]),
    .part_start     (part_start[3]),
    .part_up        (part_up[3]),
    .part_down      (part_down[3]),
    .part_hsel      (part_hsel[3]),
    .part_first     (part_first[3]),
    .part_wload     (part_wload[3]),
    .part_tok_valid (part_tok_valid[3]),
    .part_tok_data  (part_tok_data[31:24]),
    .part_wt_data   (part_wt_data[511:384]),
    .part_wt_valid  (row3_wt_valid),
    .psum_even      (psum_data[671:576]),
    .psum_odd       (psum_data[767:672]),
    .row_sum        (row_sum[399:300])
  );

  // Each partition chain passes a register on its way in from its scan port and another on its way out,
  // because the south rows lie up to 700 um from the scan ports on the north edge. Each register splits its
  // wire so that the part next to the port fits the port budget. A partition chain is therefore two flops
  // longer at the ports than in the partition.
  reg  [31:0] scan_in_stage;
  reg  [31:0] scan_out_stage;
  wire [31:0] part_scan_out;

  always @(posedge core_clk) begin
    scan_in_stage <= scan_in[31:0];
    scan_out_stage <= part_scan_out;
  end

  assign scan_out[31:0] = scan_out_stage;

  // partitions, row i holds u_part(2i) and u_part(2i+1)
  // the partitions run in lockstep, so the drain of u_part0 marks every partial sum

  ptu_part u_part0 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[0]),
    .ctl_start  (part_start[0]),
    .ctl_up     (part_up[0]),
    .ctl_down   (part_down[0]),
    .ctl_hsel   (part_hsel[0]),
    .ctl_first  (part_first[0]),
    .ctl_wload  (part_wload[0]),
    .tok_valid  (part_tok_valid[0]),
    .tok_data   (part_tok_data[7:0]),
    .wt_valid   (row0_wt_valid[0]),
    .wt_data    (part_wt_data[127:0]),
    .psum_valid (psum_valid),
    .psum_data  (psum_data[95:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[3:0]),
    .scan_out   (part_scan_out[3:0])
  );

  ptu_part u_part1 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[0]),
    .ctl_start  (part_start[0]),
    .ctl_up     (part_up[0]),
    .ctl_down   (part_down[0]),
    .ctl_hsel   (part_hsel[0]),
    .ctl_first  (part_first[0]),
    .ctl_wload  (part_wload[0]),
    .tok_valid  (part_tok_valid[0]),
    .tok_data   (part_tok_data[7:0]),
    .wt_valid   (row0_wt_valid[1]),
    .wt_data    (part_wt_data[127:0]),
    .psum_valid (),
    .psum_data  (psum_data[191:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[7:4]),
    .scan_out   (part_scan_out[7:4])
  );

  ptu_part u_part2 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[1]),
    .ctl_start  (part_start[1]),
    .ctl_up     (part_up[1]),
    .ctl_down   (part_down[1]),
    .ctl_hsel   (part_hsel[1]),
    .ctl_first  (part_first[1]),
    .ctl_wload  (part_wload[1]),
    .tok_valid  (part_tok_valid[1]),
    .tok_data   (part_tok_data[15:8]),
    .wt_valid   (row1_wt_valid[0]),
    .wt_data    (part_wt_data[255:128]),
    .psum_valid (),
    .psum_data  (psum_data[287:192]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[11:8]),
    .scan_out   (part_scan_out[11:8])
  );

  ptu_part u_part3 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[1]),
    .ctl_start  (part_start[1]),
    .ctl_up     (part_up[1]),
    .ctl_down   (part_down[1]),
    .ctl_hsel   (part_hsel[1]),
    .ctl_first  (part_first[1]),
    .ctl_wload  (part_wload[1]),
    .tok_valid  (part_tok_valid[1]),
    .tok_data   (part_tok_data[15:8]),
    .wt_valid   (row1_wt_valid[1]),
    .wt_data    (part_wt_data[255:128]),
    .psum_valid (),
    .psum_data  (psum_data[383:288]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[15:12]),
    .scan_out   (part_scan_out[15:12])
  );

  ptu_part u_part4 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[2]),
    .ctl_start  (part_start[2]),
    .ctl_up     (part_up[2]),
    .ctl_down   (part_down[2]),
    .ctl_hsel   (part_hsel[2]),
    .ctl_first  (part_first[2]),
    .ctl_wload  (part_wload[2]),
    .tok_valid  (part_tok_valid[2]),
    .tok_data   (part_tok_data[23:16]),
    .wt_valid   (row2_wt_valid[0]),
    .wt_data    (part_wt_data[383:256]),
    .psum_valid (),
    .psum_data  (psum_data[479:384]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[19:16]),
    .scan_out   (part_scan_out[19:16])
  );

  ptu_part u_part5 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[2]),
    .ctl_start  (part_start[2]),
    .ctl_up     (part_up[2]),
    .ctl_down   (part_down[2]),
    .ctl_hsel   (part_hsel[2]),
    .ctl_first  (part_first[2]),
    .ctl_wload  (part_wload[2]),
    .tok_valid  (part_tok_valid[2]),
    .tok_data   (part_tok_data[23:16]),
    .wt_valid   (row2_wt_valid[1]),
    .wt_data    (part_wt_data[383:256]),
    .psum_valid (),
    .psum_data  (psum_data[575:480]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[23:20]),
    .scan_out   (part_scan_out[23:20])
  );

  ptu_part u_part6 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[3]),
    .ctl_start  (part_start[3]),
    .ctl_up     (part_up[3]),
    .ctl_down   (part_down[3]),
    .ctl_hsel   (part_hsel[3]),
    .ctl_first  (part_first[3]),
    .ctl_wload  (part_wload[3]),
    .tok_valid  (part_tok_valid[3]),
    .tok_data   (part_tok_data[31:24]),
    .wt_valid   (row3_wt_valid[0]),
    .wt_data    (part_wt_data[511:384]),
    .psum_valid (),
    .psum_data  (psum_data[671:576]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[27:24]),
    .scan_out   (part_scan_out[27:24])
  );

  ptu_part u_part7 (
    .core_clk   (core_clk),
    .rst_n      (part_rst_n[3]),
    .ctl_start  (part_start[3]),
    .ctl_up     (part_up[3]),
    .ctl_down   (part_down[3]),
    .ctl_hsel   (part_hsel[3]),
    .ctl_first  (part_first[3]),
    .ctl_wload  (part_wload[3]),
    .tok_valid  (part_tok_valid[3]),
    .tok_data   (part_tok_data[31:24]),
    .wt_valid   (row3_wt_valid[1]),
    .wt_data    (part_wt_data[511:384]),
    .psum_valid (),
    .psum_data  (psum_data[767:672]),
    .scan_en    (scan_en),
    .scan_in    (scan_in_stage[31:28]),
    .scan_out   (part_scan_out[31:28])
  );

  // the top's own chains are stitched after placement
  assign scan_out[36:32] = 5'd0;

  // adder tree and output arithmetic
  wire [107:0] tree_sum;
  wire [2:0]   tree_beat;
  wire [1:0]   tree_quarter;
  wire         result_valid;
  wire [2:0]   result_beat;
  wire [1:0]   result_quarter;
  wire [63:0]  result_data;
  wire [63:0]  residual;

  ptu_psum_tree u_psum_tree (
    .core_clk       (core_clk),
    .rst_n          (core_rst),
    .layer_start    (layer_start),
    .psum_valid     (psum_valid),
    .row_sum        (row_sum),
    .sum            (tree_sum),
    .sum_beat       (tree_beat),
    .sum_quarter    (tree_quarter),
    .result_valid   (result_valid),
    .result_beat    (result_beat),
    .result_quarter (result_quarter)
  );

  // The output conversion reads OUT_SCALE from a copy beside it. The value changes only when a layer is
  // applied, thousands of cycles before the first sum arrives, so the copy takes the wire from the layer
  // control out of the first conversion stage.
  reg [31:0] out_scale_copy;

  always @(posedge core_clk) begin
    out_scale_copy <= out_scale;
  end

  ptu_out_arith u_out_arith (
    .core_clk  (core_clk),
    .out_scale (out_scale_copy),
    .in_sum    (tree_sum),
    .in_res    (residual),
    .out_data  (result_data),
    .out_sat   ()
  );

  // residual and output store
  ptu_res_store u_res_store (
    .core_clk       (core_clk),
    .rst_async_n    (core_rst_async_n),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .res_write      (res_write),
    .res_entry      (res_entry),
    .res_data       (pair_in_data),
    .claim          (claim),
    .read_beat      (tree_beat),
    .read_quarter   (tree_quarter),
    .read_data      (residual),
    .result_valid   (result_valid),
    .result_beat    (result_beat),
    .result_quarter (result_quarter),
    .result_data    (result_data),
    .entry_free     (entry_free),
    .res_held       (res_held),
    .pair_out_valid (pair_out_valid),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (pair_out_data),
    .pair_out_last  (pair_out_last),
    .token_out      (token_out)
  );

endmodule
