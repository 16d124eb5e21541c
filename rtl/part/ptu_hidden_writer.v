module ptu_hidden_writer (
  input             core_clk,
  input             rst_n,
  input             scan_en,
  input             hidden_valid,
  input      [7:0]  hidden,
  input      [4:0]  write_token,
  input             write_select,
  input      [1:0]  write_round,
  input             hidden_read,
  output            write,
  output reg        write_memory,
  output reg [7:0]  write_address,
  output     [63:0] write_data
);

  // collect eight values, unit 8w+i in byte i of word w
  wire       word_clk;
  reg [63:0] word;
  reg [3:0]  count;
  reg        pending;

  ptu_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (hidden_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word <= {hidden, word[63:8]};
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      count <= 4'd0;
    else if (hidden_valid)
      count <= count + 4'd1;
  end

  // reads of the down phase take precedence. A word waits at most one cycle,
  // which is safe because the next value comes two cycles later.
  assign write = pending && !hidden_read;

  always @(posedge core_clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (hidden_valid && count[2:0] == 3'd7)
      pending <= 1'b1;
    else if (write)
      pending <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (hidden_valid && count[2:0] == 3'd7) begin
      write_memory <= write_select;
      write_address <= {write_token, write_round, count[3]};
    end
  end

  assign write_data = word;

endmodule
