module memory_read_cone #(
  parameter READ_ALWAYS = 0
) (
  input              core_clk,
  input              read,
  input              write,
  input      [7:0]   write_address,
  input      [7:0]   read_address,
  input      [127:0] write_data,
  output reg [127:0] word
);

  reg          capture;
  wire [127:0] rdata;

  ptu_sram_256x128 u_ram (
    .clk   (core_clk),
    .ce    (READ_ALWAYS ? 1'b1 : read || write),
    .we    (write),
    .addr  (write ? write_address : read_address),
    .wdata (write_data),
    .rdata (rdata)
  );

  always @(posedge core_clk) begin
    capture <= read;
  end

  // the output register's clock gate, as an enable with scan_en low
  always @(posedge core_clk) begin
    if (capture)
      word <= rdata;
  end

endmodule
