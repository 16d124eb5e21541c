`timescale 1ns/1ps

module ptu_part_scan_tb;

  localparam CHAINS = 4;
  localparam DEPTH = 8192;

  reg                core_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg  [CHAINS-1:0]  pattern [0:DEPTH-1];
  integer            cycles;
  integer            cycle;
  reg  [1023:0]      pattern_file;

  ptu_part dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .ctl_start  (1'b0),
    .ctl_up     (1'b0),
    .ctl_down   (1'b0),
    .ctl_hsel   (1'b0),
    .ctl_first  (1'b0),
    .ctl_wload  (1'b0),
    .tok_valid  (1'b0),
    .tok_data   (8'd0),
    .wt_valid   (1'b0),
    .wt_data    (128'd0),
    .psum_valid (),
    .psum_data  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clock of 100 MHz; scan_in changes and scan_out is sampled at the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern and +cycles are needed");
      $finish;
    end
    if (cycles > DEPTH) begin
      $display("SCAN ERROR: %0d cycles, at most %0d", cycles, DEPTH);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #5 core_clk = 1'b1;
      #5 core_clk = 1'b0;
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = pattern[cycle + 1];
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
