module ptu_slot_sched (
  input            core_clk,
  input            rst_n,

  input            layer_start,
  input     [15:0] tiles,
  input            loaded,
  input     [1:0]  half_full,
  input            res_held,
  input     [7:0]  bcast_byte,

  output           slot_idle,
  output           claim,
  output           bcast_begin,
  output           bcast_half,
  output           bcast_step,
  output           bcast_end,

  output reg       ctl_rst_n,
  output reg       ctl_start,
  output reg       ctl_up,
  output reg       ctl_down,
  output reg       ctl_hsel,
  output reg       ctl_first,
  output reg       tok_valid,
  output reg [7:0] tok_data
);

  localparam SLOT_END = 10'd767;

  reg        run;
  reg [15:0] tile;
  reg [4:0]  token;
  reg [9:0]  cycle;
  reg        ready;
  reg        up_running;

  wire up = tile != tiles;
  wire down = tile != 16'd0;
  wire first = tile == 16'd0 & token == 5'd0;

  // the start condition of the next slot is registered during the current one, and it only turns true
  // while the slot waits, so its cycle of lag costs nothing when the token and the residual are in time
  always @(posedge core_clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= run & loaded & (~up | half_full[token[0]]) & (~down | res_held);
  end

  // the slot counter is kept over a layer change, so the first slot of a layer still starts 768 cycles or
  // more after the last slot of the previous layer
  wire start = run & ready & cycle == SLOT_END;

  assign slot_idle = cycle == SLOT_END;
  assign claim = start & down;
  assign bcast_begin = start & up;
  assign bcast_half = token[0];

  always @(posedge core_clk) begin
    if (!rst_n)
      cycle <= SLOT_END;
    else if (start)
      cycle <= 10'd0;
    else if (cycle != SLOT_END)
      cycle <= cycle + 10'd1;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (layer_start) begin
      run <= tiles != 16'd0;
      tile <= 16'd0;
      token <= 5'd0;
    end else if (start) begin
      run <= ~(tile == tiles & token == 5'd31);
      tile <= tile + {15'd0, token == 5'd31};
      token <= token + 5'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      up_running <= 1'b0;
    else if (start)
      up_running <= up;
  end

  // byte c of round r leaves the control stage 256 + 128r + c cycles after the start
  assign bcast_step = up_running & cycle >= 10'd255 & cycle < SLOT_END;
  assign bcast_end = up_running & cycle == SLOT_END - 10'd1;

  // control stage
  always @(posedge core_clk)
    ctl_rst_n <= rst_n;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      ctl_up <= 1'b0;
      ctl_down <= 1'b0;
      ctl_hsel <= 1'b0;
      ctl_first <= 1'b0;
      tok_valid <= 1'b0;
    end else begin
      ctl_start <= start;
      ctl_up <= start & up;
      ctl_down <= start & down;
      ctl_hsel <= start & tile[0];
      ctl_first <= start & first;
      tok_valid <= bcast_step;
    end
  end

  always @(posedge core_clk)
    tok_data <= bcast_byte;

endmodule
