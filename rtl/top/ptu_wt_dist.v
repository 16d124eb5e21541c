module ptu_wt_dist (
  input              core_clk,
  input              rst_async_n,
  input              rst_n,

  input              layer_start,
  input              layer_reuse,
  input              slot_idle,

  input              wt_valid,
  output             wt_ready,
  input      [127:0] wt_data,
  input              wt_last,

  output reg         ctl_wload,
  output reg [127:0] north_data,
  output reg [7:0]   north_valid,
  output reg         loaded,
  output reg         wt_err
);

  localparam PART_BEATS = 11'd1664;

  // the load waits for the last slot of the previous layer to end, because the partitions take weight
  // beats only between slots
  reg  load_wait;
  wire load_begin = load_wait & slot_idle;

  always @(posedge core_clk) begin
    if (!rst_n)
      load_wait <= 1'b0;
    else if (layer_start)
      load_wait <= ~(loaded & layer_reuse);
    else if (load_begin)
      load_wait <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      ctl_wload <= 1'b0;
    else
      ctl_wload <= load_begin;
  end

  // beat counting
  reg        ready;
  reg [10:0] offset;
  reg [2:0]  part;
  wire       accept = wt_valid & ready;
  wire       part_end = offset == PART_BEATS - 11'd1;
  wire       final_beat = part_end & (part == 3'd7);

  always @(posedge core_clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (load_begin)
      ready <= 1'b1;
    else if (accept && final_beat)
      ready <= 1'b0;
  end

  assign wt_ready = ready & rst_async_n & rst_n;

  always @(posedge core_clk) begin
    if (load_begin) begin
      offset <= 11'd0;
      part <= 3'd0;
    end else if (accept) begin
      offset <= part_end ? 11'd0 : offset + 11'd1;
      part <= part + {2'd0, part_end};
    end
  end

  // north register
  reg north_last;
  reg north_final;
  reg north_any;

  always @(posedge core_clk) begin
    north_data <= wt_data;
    north_last <= wt_last;
    north_final <= final_beat;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      north_valid <= 8'd0;
      north_any <= 1'b0;
    end else begin
      north_valid <= {8{accept}} & (8'd1 << part);
      north_any <= accept;
    end
  end

  // wt_last against the count
  always @(posedge core_clk) begin
    if (!rst_n)
      wt_err <= 1'b0;
    else if (layer_start)
      wt_err <= 1'b0;
    else if (north_any && north_last != north_final)
      wt_err <= 1'b1;
  end

  // LOADED once the last beat, which goes to the south row, has passed the four row registers and the
  // partition's input register and is written
  reg [5:0] written;

  always @(posedge core_clk) begin
    if (!rst_n)
      written <= 6'd0;
    else
      written <= {written[4:0], north_any & north_final};
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (layer_start)
      loaded <= loaded & layer_reuse;
    else if (written[5])
      loaded <= 1'b1;
  end

endmodule
