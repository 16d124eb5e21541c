`timescale 1ns/1ps

module ptu_top_smoke;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         pair_in_valid = 1'b0;
  logic         pair_in_ready;
  logic [255:0] pair_in_data = '0;
  logic [1:0]   pair_in_pass = '0;
  logic         pair_in_last = 1'b0;
  logic         pair_out_valid;
  logic         pair_out_ready = 1'b1;
  logic [255:0] pair_out_data;
  logic         pair_out_last;
  logic         wt_valid = 1'b0;
  logic         wt_ready;
  logic [127:0] wt_data = '0;
  logic         wt_last = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  ptu_top dut (.*);

  always #0.5 core_clk = ~core_clk;

  initial begin
    #2.3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  localparam CTRL = 6'h00;
  localparam STATUS = 6'h04;
  localparam IN_SCALE = 6'h08;
  localparam OUT_SCALE = 6'h0c;
  localparam EPSILON = 6'h10;
  localparam TILES = 6'h14;
  localparam LAYER = 6'h18;

  localparam ACTIVE = 0;
  localparam LOADED = 1;
  localparam PENDING = 2;
  localparam ORDER_ERR = 3;
  localparam WT_ERR = 4;

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // cycle count and watchdog
  longint cycle = 0;
  longint last_progress = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > 200000) begin
      $display("FAIL no progress for 200000 cycles at cycle %0d", cycle);
      $display("top_smoke: %0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // register port
  // Handshakes are judged at the falling edge, where every signal is settled for the next rising edge, and
  // driven just after the rising edge.
  task automatic reg_access(input logic write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    int edges;
    @(posedge cfg_clk);
    reg_req <= #0.1 1'b1;
    reg_write <= #0.1 write;
    reg_addr <= #0.1 addr;
    reg_wdata <= #0.1 data;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
    end while (!reg_ack && edges < 20);
    check(edges == 2, $sformatf("access to %02h acknowledged on edge %0d after the request", addr, edges));
    value = reg_rdata;
    @(posedge cfg_clk);
    reg_req <= #0.1 1'b0;
    @(negedge cfg_clk);
    check(!reg_ack, $sformatf("acknowledge of %02h longer than one cycle", addr));
  endtask

  task automatic reg_write_value(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_value(input logic [5:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read_value(addr, value);
    check(value == want, $sformatf("%s: read %08h from %02h, expected %08h", what, value, addr, want));
  endtask

  task automatic wait_status(input int bit_index, input logic level, input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read_value(STATUS, value);
      tries++;
    end while (value[bit_index] != level && tries < 100000);
    check(value[bit_index] == level, what);
  endtask

  task automatic commit(input string what);
    reg_write_value(CTRL, 32'd1);
    wait_commit_idle(what);
  endtask

  task automatic wait_commit_idle(input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read_value(CTRL, value);
      tries++;
    end while (value[0] && tries < 100000);
    check(!value[0], {what, ": commit handshake returns to idle"});
  endtask

  // case files
  string       case_dir;
  bit          use_case;
  logic [31:0] case_config [0:4];
  logic [31:0] case_counts [0:2];
  logic [127:0] case_weights [0:13311];
  logic [259:0] case_input [0:8191];
  logic [259:0] case_expected [0:8191];

  task automatic load_case();
    $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/counts.hex"}, case_counts);
    $readmemh({case_dir, "/weights.hex"}, case_weights);
    $readmemh({case_dir, "/input.hex"}, case_input, 0, case_counts[0] - 1);
    $readmemh({case_dir, "/expected.hex"}, case_expected, 0, case_counts[1] - 1);
  endtask

  // weight stream
  function automatic logic [127:0] own_weight(input int beat);
    logic [31:0] seed;
    seed = beat * 32'h9e37_79b1;
    return {seed ^ 32'h1234_5678, seed, ~seed, seed ^ 32'h0f0f_0f0f};
  endfunction

  task automatic send_weights(input int last_beat);
    @(posedge core_clk);
    for (int beat = 0; beat < 13312; beat++) begin
      wt_valid <= #0.1 1'b1;
      wt_data <= #0.1 use_case ? case_weights[beat] : own_weight(beat);
      wt_last <= #0.1 beat == last_beat;
      do @(negedge core_clk); while (!wt_ready);
      @(posedge core_clk);
      last_progress = cycle;
    end
    wt_valid <= #0.1 1'b0;
    wt_last <= #0.1 1'b0;
    @(negedge core_clk);
    check(!wt_ready, "wt_ready low after the last weight beat");
    @(posedge core_clk);
  endtask

  // input stream
  task automatic send_beat(input logic [1:0] pass, input logic last, input logic [255:0] data);
    pair_in_valid <= #0.1 1'b1;
    pair_in_pass <= #0.1 pass;
    pair_in_last <= #0.1 last;
    pair_in_data <= #0.1 data;
    do @(negedge core_clk); while (!pair_in_ready);
    @(posedge core_clk);
    last_progress = cycle;
  endtask

  function automatic logic [255:0] own_activation(input int token, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16*i +: 16] = {token[7:0], 8'(16 * beat + i)};
    return data;
  endfunction

  function automatic logic [255:0] own_residual(input int token, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16*i +: 16] = {token[8:0], 7'(16 * beat + i)};
    return data;
  endfunction

  task automatic send_group(input logic [1:0] pass, input int token, input int wrong_beat);
    logic [1:0] sent_pass;
    for (int beat = 0; beat < 8; beat++) begin
      sent_pass = beat == wrong_beat ? 2'd3 : pass;
      send_beat(sent_pass, beat == 7, pass == 2'd2 ? own_residual(token, beat) : own_activation(token, beat));
    end
  endtask

  // order: 0 statistics first, 1 residual first, 2 alternating by slot
  task automatic send_layer(input int tiles, input int order, input int wrong_slot);
    for (int slot = 0; slot < 32 * (tiles + 1); slot++) begin
      bit up;
      bit down;
      bit residual_first;
      int wrong_beat;
      up = slot < 32 * tiles;
      down = slot >= 32;
      residual_first = order == 1 || (order == 2 && slot[0]);
      wrong_beat = slot == wrong_slot ? 3 : -1;
      if (down && residual_first)
        send_group(2'd2, slot - 32, -1);
      if (up) begin
        send_group(2'd0, slot, wrong_beat);
        send_group(2'd1, slot, -1);
      end
      if (down && !residual_first)
        send_group(2'd2, slot - 32, -1);
    end
    pair_in_valid <= #0.1 1'b0;
  endtask

  task automatic send_case();
    for (int beat = 0; beat < case_counts[0]; beat++)
      send_beat(case_input[beat][257:256], case_input[beat][258], case_input[beat][255:0]);
    pair_in_valid <= #0.1 1'b0;
  endtask

  // output monitor
  int     out_beats = 0;
  bit     realign = 1'b0;
  int     out_tokens = 0;
  longint token_cycle [$];
  bit     random_stall = 1'b0;

  // a core reset drops a token part sent, so the count starts again at a token
  always @(negedge core_clk) begin
    if (realign) begin
      out_beats <= (out_beats + 7) / 8 * 8;
      realign <= 1'b0;
    end
    if (pair_out_valid && pair_out_ready) begin
      last_progress <= cycle;
      check(pair_out_last == (out_beats % 8 == 7), $sformatf("pair_out_last on output beat %0d", out_beats));
      if (use_case && out_beats < case_counts[1])
        check(pair_out_data == case_expected[out_beats][255:0],
              $sformatf("output beat %0d: %064h, expected %064h", out_beats, pair_out_data,
                        case_expected[out_beats][255:0]));
      out_beats <= out_beats + 1;
      if (pair_out_last) begin
        out_tokens <= out_tokens + 1;
        token_cycle.push_back(cycle);
      end
    end
  end

  always @(posedge core_clk)
    pair_out_ready <= #0.1 random_stall ? ($urandom_range(0, 3) != 0) : 1'b1;

  task automatic wait_tokens(input int count);
    while (out_tokens < count)
      @(posedge core_clk);
  endtask

  task automatic check_interval(input int first, input int last, input string what);
    longint worst;
    longint best;
    worst = 0;
    best = 1 << 30;
    for (int token = first; token <= last; token++) begin
      longint gap;
      gap = token_cycle[token] - token_cycle[token - 1];
      if (gap > worst)
        worst = gap;
      if (gap < best)
        best = gap;
    end
    $display("%s: tokens %0d to %0d left %0d to %0d cycles apart", what, first, last, best, worst);
    check(worst == 768 && best == 768, {what, ": one token every 768 cycles"});
  endtask

  // latency from the first partial sum at the partition port to its output beat
  longint psum_cycle [$];
  longint valid_cycle [$];
  logic   psum_seen = 1'b0;
  logic   out_seen = 1'b0;

  always @(negedge core_clk) begin
    psum_seen <= dut.u_part0.psum_valid;
    out_seen <= pair_out_valid;
    if (dut.u_part0.psum_valid && !psum_seen)
      psum_cycle.push_back(cycle);
    if (pair_out_valid && !out_seen)
      valid_cycle.push_back(cycle);
  end

  // stimulus
  logic [31:0] value;
  int          order;
  int          tokens_before;

  initial begin
    use_case = $value$plusargs("case=%s", case_dir);
    if (!$value$plusargs("order=%d", order))
      order = 0;

    // resets longer than their minimum
    repeat (8) @(posedge core_clk);
    core_rst_n <= #0.1 1'b1;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    cfg_rst_n <= #0.1 1'b1;
    repeat (6) @(posedge cfg_clk);

    // register reset values and masks
    expect_reg(CTRL, 32'h0, "CTRL at reset");
    expect_reg(STATUS, 32'h0, "STATUS at reset");
    expect_reg(IN_SCALE, 32'h3f80_0000, "IN_SCALE at reset");
    expect_reg(OUT_SCALE, 32'h3f80_0000, "OUT_SCALE at reset");
    expect_reg(EPSILON, 32'h3727_c5ac, "EPSILON at reset");
    expect_reg(TILES, 32'h1, "TILES at reset");
    expect_reg(LAYER, 32'h0, "LAYER at reset");
    expect_reg(6'h1c, 32'h0, "unmapped offset");
    reg_write_value(TILES, 32'hffff_0003);
    expect_reg(TILES, 32'h3, "TILES keeps bits 15 to 0");
    reg_write_value(LAYER, 32'hffff_ffff);
    expect_reg(LAYER, 32'h1ff, "LAYER keeps bits 8 to 0");
    reg_write_value(STATUS, 32'hffff_ffff);
    expect_reg(STATUS, 32'h0, "STATUS ignores writes");
    reg_write_value(6'h3c, 32'hffff_ffff);
    expect_reg(6'h3c, 32'h0, "unmapped offset ignores writes");
    reg_write_value(CTRL, 32'hffff_fffe);
    expect_reg(CTRL, 32'h0, "CTRL bit 0 clear starts no commit");

    // back-to-back accesses with the request held
    begin
      int edges;
      reg_req <= #0.1 1'b1;
      reg_write <= #0.1 1'b0;
      reg_addr <= #0.1 IN_SCALE;
      do @(negedge cfg_clk); while (!reg_ack);
      @(posedge cfg_clk);
      reg_addr <= #0.1 EPSILON;
      edges = 0;
      do begin
        @(negedge cfg_clk);
        edges++;
      end while (!reg_ack && edges < 20);
      check(edges == 2 && reg_rdata == 32'h3727_c5ac, "back-to-back read two cycles apart");
      @(posedge cfg_clk);
      reg_req <= #0.1 1'b0;
      @(posedge cfg_clk);
    end

    if (use_case) begin
      load_case();
      reg_write_value(IN_SCALE, case_config[0]);
      reg_write_value(OUT_SCALE, case_config[1]);
      reg_write_value(EPSILON, case_config[2]);
      reg_write_value(TILES, case_config[3]);
      reg_write_value(LAYER, case_config[4]);
      commit("case layer");
      fork
        begin
          @(posedge core_clk);
          send_case();
        end
      join_none
      send_weights(13311);
      wait_status(LOADED, 1'b1, "case layer: LOADED");
      wait_tokens(case_counts[2]);
      wait_status(ACTIVE, 1'b0, "case layer: ACTIVE clears at the end");
      check(out_beats == case_counts[1], $sformatf("case layer: %0d output beats", out_beats));
      if (case_config[3] > 1)
        check_interval(2, out_tokens - 1, "case layer");
      expect_reg(STATUS, 32'h2, "case layer: no error flag");
    end else begin
      // layer 1: two tiles, weights loaded
      reg_write_value(IN_SCALE, 32'h41f0_0000);
      reg_write_value(TILES, 32'd2);
      reg_write_value(LAYER, 32'h001);
      commit("layer 1");
      expect_reg(STATUS, 32'h1, "layer 1: ACTIVE and not LOADED");
      fork
        begin
          @(posedge core_clk);
          send_layer(2, order, -1);
          send_layer(2, 1, -1);
          send_layer(1, 0, 5);
        end
      join_none
      send_weights(13311);
      wait_status(LOADED, 1'b1, "layer 1: LOADED after the load");

      // layer 2 is captured while layer 1 runs, and a write in flight is ignored
      reg_write_value(LAYER, 32'h102);
      reg_write_value(CTRL, 32'd1);
      reg_write_value(IN_SCALE, 32'h4000_0000);
      wait_commit_idle("layer 2");
      expect_reg(IN_SCALE, 32'h41f0_0000, "write while the commit is in flight is ignored");
      expect_reg(STATUS, 32'h7, "layer 2 pending behind layer 1");

      wait_tokens(64);
      check_interval(1, 63, "layer 1");
      for (int i = 0; i < psum_cycle.size() && i < valid_cycle.size() && i < 4; i++)
        check(valid_cycle[i] - psum_cycle[i] <= 12,
              $sformatf("partial sum to pair_out_valid in %0d cycles", valid_cycle[i] - psum_cycle[i]));
      if (valid_cycle.size() > 0 && psum_cycle.size() > 0)
        $display("layer 1: partial sum to pair_out_valid in %0d cycles", valid_cycle[0] - psum_cycle[0]);

      // layer 2: weights reused, residual first, output stalls
      wait_status(PENDING, 1'b0, "layer 2 applied");
      expect_reg(STATUS, 32'h3, "layer 2: ACTIVE and LOADED kept");
      random_stall = 1'b1;
      reg_write_value(TILES, 32'd1);
      reg_write_value(LAYER, 32'h003);
      commit("layer 3");
      wait_tokens(128);
      random_stall = 1'b0;

      // layer 3: fresh load with an early wt_last, a misordered beat
      wait_status(PENDING, 1'b0, "layer 3 applied");
      expect_reg(STATUS, 32'h1, "layer 3: ACTIVE, LOADED cleared");
      send_weights(13000);
      wait_tokens(160);
      wait_status(ACTIVE, 1'b0, "layer 3 ends");
      expect_reg(STATUS, 32'h1a, "layer 3: LOADED, ORDER_ERR and WT_ERR");

      // layer 4: no tiles and reused weights end at once and clear the flags
      reg_write_value(TILES, 32'd0);
      reg_write_value(LAYER, 32'h104);
      commit("layer 4");
      wait_status(ACTIVE, 1'b0, "layer 4 ends");
      expect_reg(STATUS, 32'h2, "layer 4: flags cleared, LOADED kept");
      check(out_beats == 160 * 8, $sformatf("%0d output beats in all", out_beats));

      // layer 5: a register reset alone in mid-layer leaves the layer running
      reg_write_value(TILES, 32'd1);
      commit("layer 5");
      fork
        begin
          @(posedge core_clk);
          send_layer(1, 0, -1);
        end
      join_none
      wait_tokens(170);
      @(posedge cfg_clk);
      cfg_rst_n <= #0.1 1'b0;
      repeat (3) @(posedge cfg_clk);
      cfg_rst_n <= #0.1 1'b1;
      repeat (4) @(posedge cfg_clk);
      expect_reg(TILES, 32'h1, "TILES back at reset value after the register reset");
      expect_reg(LAYER, 32'h0, "LAYER back at reset value after the register reset");
      expect_reg(STATUS, 32'h3, "layer 5 still running after the register reset");
      wait_tokens(192);
      wait_status(ACTIVE, 1'b0, "layer 5 ends after the register reset");

      // layer 6: a core reset alone in mid-layer abandons it and drops the weights
      reg_write_value(TILES, 32'd2);
      reg_write_value(LAYER, 32'h100);
      commit("layer 6");
      fork : layer6_input
        begin
          @(posedge core_clk);
          send_layer(2, 0, -1);
        end
      join_none
      wait_tokens(200);
      repeat (300) @(posedge core_clk);
      core_rst_n <= #0.1 1'b0;
      repeat (5) @(posedge core_clk);
      core_rst_n <= #0.1 1'b1;
      disable layer6_input;
      pair_in_valid <= #0.1 1'b0;
      realign = 1'b1;
      repeat (5) @(posedge core_clk);
      check(!pair_out_valid && !pair_in_ready && !wt_ready, "core reset clears the stores and the load");
      repeat (3) @(posedge cfg_clk);
      expect_reg(STATUS, 32'h0, "core reset clears ACTIVE and LOADED");
      expect_reg(TILES, 32'h2, "core reset keeps the registers");

      // layer 7: no tiles, a fresh load, then the end
      reg_write_value(TILES, 32'd0);
      reg_write_value(LAYER, 32'h107);
      commit("layer 7");
      expect_reg(STATUS, 32'h1, "layer 7 loads the weights dropped by the core reset");
      send_weights(13311);
      wait_status(ACTIVE, 1'b0, "layer 7 ends once its weights are loaded");
      expect_reg(STATUS, 32'h2, "layer 7: LOADED");
    end

    repeat (20) @(posedge core_clk);
    check(!pair_out_valid && !pair_in_ready && !wt_ready, "idle after the last layer");
    $display("top_smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // no weight beat is asked for while the weights are reused
  always @(negedge core_clk)
    if (wt_ready && out_tokens >= 64 && out_tokens < 128 && !use_case)
      check(1'b0, "wt_ready while layer 2 reuses the weights");

endmodule
