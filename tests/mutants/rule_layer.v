module rule_layer (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,
  input          pair_in_valid,
  input  [255:0] pair_in_data,
  input  [1:0]   pair_in_pass,
  input          pair_in_last,
  input          pair_out_ready,
  input          wt_valid,
  input  [127:0] wt_data,
  input          wt_last,
  input          reg_req,
  input          reg_write,
  input  [5:0]   reg_addr,
  input  [31:0]  reg_wdata,
  input  [36:0]  scan_in
);

  // the whole top in function, with its partitions and its register block cut out as free outputs
  ptu_top u_top (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .pair_in_valid  (pair_in_valid),
    .pair_in_ready  (),
    .pair_in_data   (pair_in_data),
    .pair_in_pass   (pair_in_pass),
    .pair_in_last   (pair_in_last),
    .pair_out_valid (),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (),
    .pair_out_last  (),
    .wt_valid       (wt_valid),
    .wt_ready       (),
    .wt_data        (wt_data),
    .wt_last        (wt_last),
    .reg_req        (reg_req),
    .reg_ack        (),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );


  // the layer control, the input sequencer and the residual store, probed after flattening
  wire        layer_start;
  wire        active;
  wire [15:0] tiles;
  wire [20:0] tokens_out;
  wire        run;
  wire [15:0] tile;
  wire [4:0]  token;
  wire [1:0]  group;
  wire [2:0]  beat;
  wire        res_after;
  wire        up_after;
  wire [15:0] states;
  wire [2:0]  head;

  always @*
    assert(!(layer_start && run));

  // core reset, at least the specified 5 cycles
  reg [2:0] low_cycles = 3'd0;

  always @(posedge core_clk)
    low_cycles <= core_rst_n ? 3'd0 : (low_cycles == 3'd7 ? 3'd7 : low_cycles + 3'd1);

  always @*
    assume(!(core_rst_n && low_cycles != 3'd0 && low_cycles < 3'd5));

`ifndef RULE_ONLY
  // Residual beats taken in the layer, from the position of the input sequence: eight for every slot of a
  // tile after the first one, and those of the slot in hand. Once the sequence has stopped the count is the
  // layer's whole 256 per tile, since the tile count can wrap at the end.
  localparam RES = 2'd0;
  localparam STAT = 2'd1;
  localparam NORM = 2'd2;
  localparam BOTH = 2'd3;

  wire [31:0] slot = {11'd0, tile, token};
  wire [31:0] layer_beats = {13'd0, tiles, 3'd0} << 5;
  wire [31:0] slot_beats = (group == RES) ? {29'd0, beat} :
                           ((group == STAT || group == NORM) && tile != 16'd0 && !res_after) ? 32'd8 : 32'd0;
  wire [31:0] taken = run ? ((tile == 16'd0 ? 32'd0 : (slot - 32'd32) << 3) + slot_beats) : layer_beats;

  // beats that have left as results, and entries that still hold one
  wire [3:0] held = {3'd0, states[1:0] != 2'd0} + {3'd0, states[3:2] != 2'd0} + {3'd0, states[5:4] != 2'd0} +
                    {3'd0, states[7:6] != 2'd0} + {3'd0, states[9:8] != 2'd0} + {3'd0, states[11:10] != 2'd0} +
                    {3'd0, states[13:12] != 2'd0} + {3'd0, states[15:14] != 2'd0};
  wire [31:0] sent = ({11'd0, tokens_out} << 3) + {29'd0, head};

  wire running = active && !layer_start;

  always @* begin
    assert(!layer_start || active);
    assert(running || (!run && states == 16'd0 && head == 3'd0));
    assert(!running || taken == sent + {28'd0, held});
    assert(!(running && run) || taken < layer_beats);
    assert(!(running && run) || tile <= tiles);
    assert(!(running && run && group == BOTH) || (beat == 3'd0 && tile != 16'd0 && tile != tiles && !res_after && !up_after));
    assert(!(running && run && group == RES) || tile != 16'd0);
    assert(!(running && run && up_after) || (group == RES && tile != tiles));
    assert(!(running && run && res_after) || ((group == STAT || group == NORM) && tile != 16'd0 && tile != tiles));
    assert(!(running && run && (group == STAT || group == NORM)) || tile != tiles);
  end
`endif

endmodule
