module ptu_tok_store (
  input        core_clk,
  input        rst_n,
  input        scan_en,

  input        layer_start,
  input        byte_valid,
  input  [7:0] byte_data,
  input        token_done,

  input        bcast_begin,
  input        bcast_half,
  input        bcast_step,
  input        bcast_end,

  output [1:0] half_full,
  output [1:0] half_free,
  output [7:0] bcast_byte
);

  reg         fill_half;
  wire [1:0]  full;
  wire [1:0]  bcast;
  wire [15:0] bottom;

  // half state
  always @(posedge core_clk) begin
    if (!rst_n || layer_start)
      fill_half <= 1'b0;
    else if (token_done)
      fill_half <= ~fill_half;
  end

  genvar h;

  generate
    for (h = 0; h < 2; h = h + 1) begin : half
      reg is_full;
      reg is_bcast;

      always @(posedge core_clk) begin
        if (!rst_n || layer_start)
          is_full <= 1'b0;
        else if (token_done && fill_half == h)
          is_full <= 1'b1;
        else if (bcast_begin && bcast_half == h)
          is_full <= 1'b0;
      end

      always @(posedge core_clk) begin
        if (!rst_n || layer_start)
          is_bcast <= 1'b0;
        else if (bcast_begin && bcast_half == h)
          is_bcast <= 1'b1;
        else if (bcast_end)
          is_bcast <= 1'b0;
      end

      // each half is a 128-byte shift register on its own gated clock, filled from the top and rotated once
      // per round by the broadcast, so byte 0 is at the bottom whenever a round starts
      wire          shift = (byte_valid & fill_half == h) | (is_bcast & bcast_step);
      wire          shift_clk;
      reg  [1023:0] bytes;

      ptu_clock_gate u_shift_gate (
        .clk         (core_clk),
        .enable      (shift),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
      );

      always @(posedge shift_clk)
        bytes <= {is_bcast ? bytes[7:0] : byte_data, bytes[1023:8]};

      assign full[h] = is_full;
      assign bcast[h] = is_bcast;
      assign bottom[8*h +: 8] = bytes[7:0];
    end
  endgenerate

  assign half_full = full;
  assign half_free = ~full & ~bcast;
  assign bcast_byte = bcast[1] ? bottom[15:8] : bottom[7:0];

endmodule
