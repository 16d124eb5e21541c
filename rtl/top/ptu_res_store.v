module ptu_res_store (
  input          core_clk,
  input          rst_async_n,
  input          rst_n,
  input          scan_en,

  input          res_write,
  input  [2:0]   res_entry,
  input  [255:0] res_data,
  input          claim,

  input  [2:0]   read_beat,
  input  [1:0]   read_quarter,
  output [63:0]  read_data,

  input          result_valid,
  input  [2:0]   result_beat,
  input  [1:0]   result_quarter,
  input  [63:0]  result_data,

  output [7:0]   entry_free,
  output         res_held,

  output         pair_out_valid,
  input          pair_out_ready,
  output [255:0] pair_out_data,
  output         pair_out_last,
  output         token_out
);

  localparam FREE = 2'd0;
  localparam HELD = 2'd1;
  localparam BUSY = 2'd2;
  localparam DONE = 2'd3;

  reg  [2:0]    head;
  wire [2047:0] words;
  wire [15:0]   states;
  wire          send;

  // entry b holds beat b of a token, the residual first and then the output beat written over it
  genvar b;
  genvar q;

  generate
    for (b = 0; b < 8; b = b + 1) begin : entry
      reg  [1:0] state;
      wire       write_res = res_write & res_entry == b;
      wire       write_result = result_valid & result_beat == b;

      always @(posedge core_clk) begin
        if (!rst_n)
          state <= FREE;
        else if (state == FREE && write_res)
          state <= HELD;
        else if (state == HELD && claim)
          state <= BUSY;
        else if (state == BUSY && write_result && result_quarter == 2'd3)
          state <= DONE;
        else if (state == DONE && send && head == b)
          state <= FREE;
      end

      assign states[2*b +: 2] = state;

      for (q = 0; q < 4; q = q + 1) begin : quarter
        wire       write_clk;
        reg [63:0] word;

        ptu_clock_gate u_write_gate (
          .clk         (core_clk),
          .enable      (write_res | (write_result & result_quarter == q)),
          .test_enable (scan_en),
          .gated_clk   (write_clk)
        );

        always @(posedge write_clk)
          word <= write_result ? result_data : res_data[64*q +: 64];

        assign words[256*b + 64*q +: 64] = word;
      end

      assign entry_free[b] = state == FREE;
    end
  endgenerate

  assign res_held = states == {8{HELD}};
  assign read_data = words[{read_beat, read_quarter}*64 +: 64];

  // output from the head entry
  wire [1:0] head_state = states[2*head +: 2];

  assign pair_out_valid = head_state == DONE & rst_async_n & rst_n;
  assign pair_out_data = words[256*head +: 256];
  assign pair_out_last = head == 3'd7;
  assign send = pair_out_valid & pair_out_ready;
  assign token_out = send & pair_out_last;

  always @(posedge core_clk) begin
    if (!rst_n)
      head <= 3'd0;
    else if (send)
      head <= head + 3'd1;
  end

endmodule
