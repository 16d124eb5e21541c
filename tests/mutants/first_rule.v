module first_rule (
  input       core_clk,
  input       first_start,
  input       token_latch,
  input       address_latch,
  input       write,
  input       write_memory,
  input [7:0] write_address,
  input       read,
  input       read_memory,
  input [7:0] read_address,
  input       track_memory,
  input [7:0] track_address,
  output      holds
);

  // a token or write address is fresh when taken after the latest first slot
  reg token_fresh;
  reg address_fresh;

  always @(posedge core_clk) begin
    if (first_start)
      token_fresh <= 1'b0;
    else if (token_latch)
      token_fresh <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (first_start)
      address_fresh <= 1'b0;
    else if (address_latch)
      address_fresh <= token_fresh;
  end

  // the tracked word, written since the latest first slot
  reg written;

  always @(posedge core_clk) begin
    if (first_start)
      written <= 1'b0;
    else if (write && write_memory == track_memory && write_address == track_address)
      written <= 1'b1;
  end

  wire stale_write = write && !address_fresh;
  wire early_read = read && read_memory == track_memory && read_address == track_address && !written;

  assign holds = !stale_write && !early_read;

endmodule
