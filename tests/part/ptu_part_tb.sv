`timescale 1ns/1ps

module ptu_part_tb;

  localparam MAX_TOKENS = 128;
  localparam MAX_DOWN = MAX_TOKENS + 16;
  localparam BEATS = 1664;

  reg          core_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ctl_start = 1'b0;
  reg          ctl_up = 1'b0;
  reg          ctl_down = 1'b0;
  reg          ctl_hsel = 1'b0;
  reg          ctl_first = 1'b0;
  reg          ctl_wload = 1'b0;
  reg          tok_valid = 1'b0;
  reg  [7:0]   tok_data = 8'd0;
  reg          wt_valid = 1'b0;
  reg  [127:0] wt_data = 128'd0;
  wire         psum_valid;
  wire [95:0]  psum_data;
  wire [3:0]   scan_out;

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  ptu_part dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .ctl_start  (ctl_start),
    .ctl_up     (ctl_up),
    .ctl_down   (ctl_down),
    .ctl_hsel   (ctl_hsel),
    .ctl_first  (ctl_first),
    .ctl_wload  (ctl_wload),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data),
    .wt_valid   (wt_valid),
    .wt_data    (wt_data),
    .psum_valid (psum_valid),
    .psum_data  (psum_data),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  reg [31:0]  config_words [0:4];
  reg [127:0] weights [0:8*BEATS-1];
  reg [7:0]   norm [0:128*MAX_TOKENS-1];
  reg [23:0]  psum [0:8*128*MAX_TOKENS-1];

  string  case_dir;
  integer tiles;
  integer tokens;
  integer partition;
  integer first_partition;
  integer last_partition;
  integer beats_seen;
  integer mismatches;
  integer total_beats;
  integer total_mismatches;
  integer last_valid_cycle;
  integer cycle;
  integer seed;
  integer down_token [0:MAX_DOWN-1];
  integer down_slots;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    if (rst_n && $isunknown({psum_valid, scan_out})) begin
      $display("BENCH FAIL: partition %0d: unknown psum_valid or scan_out at cycle %0d", partition, cycle);
      mismatches = mismatches + 1;
    end
  end

  // beat b is drain cycle b mod 8 of round (b div 8) mod 4 of down slot b div 32
  always @(posedge core_clk) begin
    if (rst_n && psum_valid) begin
      automatic integer token = beats_seen / 32 < down_slots ? down_token[beats_seen / 32] : 0;
      automatic integer round = (beats_seen / 8) % 4;
      automatic integer drain = beats_seen % 8;
      if (beats_seen / 32 >= down_slots) begin
        $display("BENCH FAIL: partition %0d: extra psum beat at cycle %0d", partition, cycle);
        mismatches = mismatches + 1;
      end else begin
        for (int n = 0; n < 4; n++) begin
          automatic integer channel = 32 * round + 4 * drain + n;
          automatic reg [23:0] expected = psum[(token * 8 + partition) * 128 + channel];
          if (psum_data[24*n +: 24] !== expected) begin
            if (mismatches < 10)
              $display("BENCH FAIL: partition %0d token %0d channel %0d: got %06x, expected %06x",
                       partition, token, channel, psum_data[24*n +: 24], expected);
            mismatches = mismatches + 1;
          end
        end
      end
      if (drain != 0 && last_valid_cycle != cycle - 1) begin
        $display("BENCH FAIL: partition %0d: drain of token %0d round %0d not in consecutive cycles",
                 partition, token, round);
        mismatches = mismatches + 1;
      end
      last_valid_cycle = cycle;
      beats_seen = beats_seen + 1;
    end
  end

  task automatic step;
    @(negedge core_clk);
  endtask

  task automatic load_weights(input integer p);
    integer beat;
    // the start strobe comes alone for even partitions and with beat 0 for odd ones
    if (p % 2 == 0) begin
      ctl_wload = 1'b1;
      step();
      ctl_wload = 1'b0;
      repeat (3) step();
    end
    beat = 0;
    while (beat < BEATS) begin
      ctl_wload = p % 2 == 1 && beat == 0;
      if ($urandom(seed) % 5 == 0) begin
        wt_valid = 1'b0;
        wt_data = {4{$urandom(seed)}};
      end else begin
        wt_valid = 1'b1;
        wt_data = weights[p * BEATS + beat];
        beat = beat + 1;
      end
      step();
      seed = seed + 1;
    end
    ctl_wload = 1'b0;
    // beats past the last one are ignored
    wt_valid = 1'b1;
    wt_data = ~weights[p * BEATS + BEATS - 1];
    step();
    wt_valid = 1'b0;
    repeat (10) step();
  endtask

  task automatic run_slots(input integer p);
    integer slot;
    integer up_token;
    integer t;
    integer gap;
    for (slot = 0; slot < 32 * (tiles + 1); slot = slot + 1) begin
      up_token = slot;
      // a few slots start late, the rest back to back. The gap after the
      // last up slot of a tile moves the tail of its hidden writes against
      // the reads of the next slot, differently in each partition.
      if (slot % 32 == 31)
        gap = 2 * p + slot / 32;
      else if (slot % 7 == 3)
        gap = slot % 5 * 13;
      else
        gap = 0;
      for (t = 0; t < 768 + gap; t = t + 1) begin
        ctl_start = t == 0;
        ctl_up = t == 0 && slot < 32 * tiles;
        ctl_down = t == 0 && slot >= 32;
        ctl_hsel = t == 0 && (slot / 32) % 2 == 1;
        ctl_first = t == 0 && slot == 0;
        if (t == 0 && slot >= 32) begin
          down_token[down_slots] = slot - 32;
          down_slots = down_slots + 1;
        end
        if (slot < 32 * tiles && t >= 256 && t < 768) begin
          tok_valid = 1'b1;
          tok_data = norm[up_token * 128 + (t - 256) % 128];
        end else begin
          tok_valid = 1'b0;
          tok_data = 8'($urandom(seed));
        end
        step();
      end
    end
    tok_valid = 1'b0;
    repeat (400) step();
  endtask

  // Down slots that read the last tile again, then ctl_first in mid-count with a down slot, which must read
  // token index 0 again. The count before the restart differs by partition.
  task automatic run_restart(input integer p);
    integer slot;
    integer t;
    integer index;
    for (slot = 0; slot < p + 4; slot = slot + 1) begin
      index = slot < p + 2 ? slot : slot - p - 2;
      down_token[down_slots] = 32 * (tiles - 1) + index;
      down_slots = down_slots + 1;
      for (t = 0; t < 768; t = t + 1) begin
        ctl_start = t == 0;
        ctl_up = 1'b0;
        ctl_down = t == 0;
        ctl_hsel = t == 0 && tiles % 2 == 1;
        ctl_first = t == 0 && slot == p + 2;
        tok_valid = 1'b0;
        tok_data = 8'($urandom(seed));
        step();
      end
    end
    repeat (400) step();
  endtask

  initial begin
    cycle = 0;
    seed = 1;
    total_beats = 0;
    total_mismatches = 0;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/layer_sfirst";
    if (!$value$plusargs("partition=%d", first_partition)) begin
      first_partition = 0;
      last_partition = 7;
    end else begin
      last_partition = first_partition;
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/weights.hex"}, weights);
    $readmemh({case_dir, "/norm.hex"}, norm);
    $readmemh({case_dir, "/psum.hex"}, psum);
    tiles = config_words[3];
    tokens = 32 * tiles;
    if (tiles < 1 || tokens > MAX_TOKENS)
      $fatal(1, "BENCH FAIL: case %s has %0d tiles", case_dir, tiles);

    for (partition = first_partition; partition <= last_partition; partition = partition + 1) begin
      beats_seen = 0;
      down_slots = 0;
      mismatches = 0;
      last_valid_cycle = 0;
      rst_n = 1'b0;
      repeat (6) step();
      rst_n = 1'b1;
      repeat (2) step();
      load_weights(partition);
      run_slots(partition);
      run_restart(partition);
      if (beats_seen != 32 * down_slots) begin
        $display("BENCH FAIL: partition %0d: %0d psum beats, expected %0d", partition, beats_seen, 32 * down_slots);
        mismatches = mismatches + 1;
      end
      $display("partition %0d: %0d psum beats, %0d mismatches", partition, beats_seen, mismatches);
      total_beats = total_beats + beats_seen;
      total_mismatches = total_mismatches + mismatches;
    end

    if (total_mismatches == 0) begin
      $display("%s, %0d psum beats in %0d cycles", case_dir, total_beats, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s, %0d mismatches in %0d psum beats", case_dir, total_mismatches, total_beats);
      $fatal(1);
    end
  end

  always @(posedge core_clk) begin
    if (cycle == 2000000) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $fatal(1);
    end
  end

endmodule
