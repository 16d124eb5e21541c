`timescale 1ns/1ps

module ptu_top_scan_tb;

  localparam CHAINS = 37;
  localparam DEPTH = 8192;

  reg                shift_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in;
  wire [CHAINS-1:0]  scan_out;
  reg  [CHAINS-1:0]  pattern [0:DEPTH-1];
  integer            cycles;
  integer            cycle;
  reg  [1023:0]      pattern_file;

  // both clocks shift at 100 MHz, in phase, since no chain holds flops of both
  ptu_top dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .cfg_clk        (shift_clk),
    .cfg_rst_n      (1'b1),
    .pair_in_valid  (1'b0),
    .pair_in_ready  (),
    .pair_in_data   (256'd0),
    .pair_in_pass   (2'd0),
    .pair_in_last   (1'b0),
    .pair_out_valid (),
    .pair_out_ready (1'b0),
    .pair_out_data  (),
    .pair_out_last  (),
    .wt_valid       (1'b0),
    .wt_ready       (),
    .wt_data        (128'd0),
    .wt_last        (1'b0),
    .reg_req        (1'b0),
    .reg_ack        (),
    .reg_write      (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // scan_in changes and scan_out is sampled at the falling edge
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
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      $display("SCAN %0d %b", cycle, scan_out);
      if (cycle + 1 < cycles)
        scan_in = pattern[cycle + 1];
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
