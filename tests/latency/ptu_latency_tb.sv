`timescale 1ns/1ps

module ptu_latency_tb;

  ptu_tb bench ();

  // partition port registers and the output port
  wire [7:0] psum_valid = {bench.dut.u_part7.psum_valid, bench.dut.u_part6.psum_valid,
                           bench.dut.u_part5.psum_valid, bench.dut.u_part4.psum_valid,
                           bench.dut.u_part3.psum_valid, bench.dut.u_part2.psum_valid,
                           bench.dut.u_part1.psum_valid, bench.dut.u_part0.psum_valid};

  int limit = 12;
  int cycle = 0;
  int psum_count [8];
  int first_psum [8][2048];
  int beat = 0;
  bit shown = 1'b0;
  int worst = 0;
  int worst_beat = -1;
  int stalled = 0;

  initial void'($value$plusargs("latency_limit=%d", limit));

  // design review row 8: each beat is fed first by drain cycle 0 or 4 of its round, four psum cycles a beat
  always @(posedge bench.core_clk) begin
    cycle++;
    for (int p = 0; p < 8; p++)
      if (psum_valid[p]) begin
        if (psum_count[p] % 4 == 0 && psum_count[p] / 4 < 2048) first_psum[p][psum_count[p] / 4] = cycle;
        psum_count[p]++;
      end

    if (bench.pair_out_valid && !bench.pair_out_ready) stalled++;
    if (bench.pair_out_valid && !shown && beat < 2048) begin
      for (int p = 0; p < 8; p++)
        if (psum_count[p] > 4 * beat && cycle - first_psum[p][beat] > worst) begin
          worst = cycle - first_psum[p][beat];
          worst_beat = beat;
        end
      shown = 1'b1;
    end
    if (bench.pair_out_valid && bench.pair_out_ready) begin
      beat++;
      shown = 1'b0;
    end
  end

  final begin
    int missing;
    missing = 0;
    for (int p = 0; p < 8; p++) if (psum_count[p] != 4 * beat) missing++;
    $display("FIGURE latency_cycles %0d", worst);
    $display("latency: %0d output beats, worst at beat %0d, %0d cycles with pair_out_ready low", beat, worst_beat,
             stalled);
    if (beat == 0 || missing != 0 || stalled != 0)
      $display("LATENCY FAIL: %0d beats, %0d partitions with a psum count other than four a beat, %0d stalls",
               beat, missing, stalled);
    else if (worst > limit) $display("LATENCY FAIL: %0d cycles, above %0d", worst, limit);
    else $display("LATENCY PASS: %0d cycles, limit %0d", worst, limit);
  end

endmodule
