`timescale 1ns/1ps

module ptu_tb;

  localparam int WEIGHT_BEATS = 13312;
  localparam int MAX_IN = 6144;
  localparam int MAX_OUT = 2048;
  localparam int MAX_SEND = 2 * MAX_IN;
  localparam int MAX_SLOTS = 288;
  localparam int MAX_LAYERS = 8;

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] IN_SCALE = 6'h08;
  localparam logic [5:0] OUT_SCALE = 6'h0C;
  localparam logic [5:0] EPSILON = 6'h10;
  localparam logic [5:0] TILES = 6'h14;
  localparam logic [5:0] LAYER = 6'h18;

  localparam logic [31:0] ACTIVE = 32'h01;
  localparam logic [31:0] LOADED = 32'h02;
  localparam logic [31:0] PENDING = 32'h04;
  localparam logic [31:0] ORDER_ERR = 32'h08;
  localparam logic [31:0] WT_ERR = 32'h10;
  localparam logic [31:0] REUSE = 32'h100;

  // clocks
  real core_period = 1.0;
  real cfg_period = 10.0;
  real cfg_phase = 3.217;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    int phase_ps;
    int period_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("cfg_phase_ps=%d", phase_ps)) cfg_phase = phase_ps / 1000.0;
    if ($value$plusargs("cfg_period_ps=%d", period_ps)) cfg_period = period_ps / 1000.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  // device under test
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic pair_in_valid = 1'b0;
  logic pair_in_ready;
  logic [255:0] pair_in_data = '0;
  logic [1:0] pair_in_pass = '0;
  logic pair_in_last = 1'b0;
  logic pair_out_valid;
  logic pair_out_ready = 1'b0;
  logic [255:0] pair_out_data;
  logic pair_out_last;
  logic wt_valid = 1'b0;
  logic wt_ready;
  logic [127:0] wt_data = '0;
  logic wt_last = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  ptu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .pair_in_valid(pair_in_valid),
    .pair_in_ready(pair_in_ready),
    .pair_in_data(pair_in_data),
    .pair_in_pass(pair_in_pass),
    .pair_in_last(pair_in_last),
    .pair_out_valid(pair_out_valid),
    .pair_out_ready(pair_out_ready),
    .pair_out_data(pair_out_data),
    .pair_out_last(pair_out_last),
    .wt_valid(wt_valid),
    .wt_ready(wt_ready),
    .wt_data(wt_data),
    .wt_last(wt_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  string test_name = "workload";
  int failures = 0;
  int core_cycle = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("BENCH FAIL cycle %0d: %s", core_cycle, text);
    if (failures == 20) begin
      $display("BENCH FAIL stopped after 20 errors");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", failures, test_name);
    $finish;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // case files
  logic [131:0] weight_file [WEIGHT_BEATS];
  logic [259:0] input_file [MAX_IN];
  logic [259:0] expect_file [MAX_OUT];
  logic [35:0] config_file [5];
  logic [35:0] count_file [3];

  logic [127:0] weight_mem [2][WEIGHT_BEATS];
  logic [259:0] input_mem [2][MAX_IN];
  logic [259:0] expect_mem [2][MAX_OUT];
  logic [31:0] case_config [2][5];
  int case_tiles [2];
  int case_inputs [2];
  int case_outputs [2];
  string case_name [2];

  function automatic bit file_ok(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(int which, string name);
    string dir;
    bit ok;
    dir = {"tests/cases/", name, "/"};
    case_name[which] = name;
    ok = 1'b1;
    foreach (weight_file[i]) weight_file[i] = {4'hF, 128'd0};
    foreach (input_file[i]) input_file[i] = {1'b1, 259'd0};
    foreach (expect_file[i]) expect_file[i] = {1'b1, 259'd0};
    foreach (config_file[i]) config_file[i] = {4'hF, 32'd0};
    foreach (count_file[i]) count_file[i] = {4'hF, 32'd0};
    if (!file_ok({dir, "config.hex"}) || !file_ok({dir, "counts.hex"}) || !file_ok({dir, "weights.hex"})
        || !file_ok({dir, "input.hex"}) || !file_ok({dir, "expected.hex"})) begin
      fail($sformatf("case %s: a case file is missing in %s", name, dir));
      finish_bench();
    end
    $readmemh({dir, "config.hex"}, config_file);
    $readmemh({dir, "counts.hex"}, count_file);
    $readmemh({dir, "weights.hex"}, weight_file);
    $readmemh({dir, "input.hex"}, input_file);
    $readmemh({dir, "expected.hex"}, expect_file);

    foreach (config_file[i]) if (config_file[i][35:32] != 0) ok = 1'b0;
    foreach (count_file[i]) if (count_file[i][35:32] != 0) ok = 1'b0;
    if (!ok) begin
      fail($sformatf("case %s: config.hex or counts.hex is short or unreadable", name));
      finish_bench();
    end
    foreach (config_file[i]) case_config[which][i] = config_file[i][31:0];
    case_tiles[which] = int'(config_file[3][15:0]);
    case_inputs[which] = int'(count_file[0][31:0]);
    case_outputs[which] = int'(count_file[1][31:0]);
    if (case_inputs[which] != 768 * case_tiles[which] || case_outputs[which] != 256 * case_tiles[which]
        || count_file[2][31:0] != 32 * case_tiles[which] || case_inputs[which] > MAX_IN
        || case_outputs[which] > MAX_OUT) begin
      fail($sformatf("case %s: counts %0d %0d %0d do not fit TILES = %0d", name, case_inputs[which],
                     case_outputs[which], count_file[2][31:0], case_tiles[which]));
      finish_bench();
    end

    // every line present, none extra
    foreach (weight_file[i]) if (weight_file[i][131:128] != 0) ok = 1'b0;
    for (int i = 0; i < MAX_IN; i++) if (input_file[i][259] != (i >= case_inputs[which])) ok = 1'b0;
    for (int i = 0; i < MAX_OUT; i++)
      if ((i < case_outputs[which] && expect_file[i][259:257] != 0)
          || (i >= case_outputs[which] && !expect_file[i][259])) ok = 1'b0;
    if (!ok) begin
      fail($sformatf("case %s: weights.hex, input.hex or expected.hex does not match counts.hex", name));
      finish_bench();
    end
    foreach (weight_file[i]) weight_mem[which][i] = weight_file[i][127:0];
    foreach (input_file[i]) input_mem[which][i] = input_file[i];
    foreach (expect_file[i]) expect_mem[which][i] = expect_file[i];
    $display("case %s: TILES %0d, %0d input beats, %0d output beats", name, case_tiles[which],
             case_inputs[which], case_outputs[which]);
  endtask

  // input stream in the buffer's order
  logic [259:0] send_mem [MAX_SEND];
  logic [1:0] send_pass [MAX_SEND];
  int gap_before [MAX_SEND];
  int pace_after [MAX_SEND];
  int send_slot_end [MAX_SEND];
  bit send_layer_end [MAX_SEND];
  int send_total = 0;
  int slot_stats_at [MAX_SLOTS];
  int slot_res_at [MAX_SLOTS];
  int res_first_slots = 0;

  function automatic bit beat_is(logic [259:0] beat, int pass, bit last);
    return beat[257:256] == 2'(pass) && beat[258] == last;
  endfunction

  // appends one layer of a stored case to send_mem and returns its first index
  task automatic build_stream(int which, output int first);
    int tiles;
    int beat;
    int slots;
    bit up;
    bit down;
    bit res_first;
    int stats_src;
    int res_src;
    first = send_total;
    for (int i = first; i < MAX_SEND; i++) begin
      send_slot_end[i] = -1;
      send_layer_end[i] = 1'b0;
    end
    tiles = case_tiles[which];
    slots = tiles == 0 ? 0 : 32 * (tiles + 1);
    beat = 0;
    res_first_slots = 0;
    for (int k = 0; k < slots; k++) begin
      up = k < 32 * tiles;
      down = k >= 32;
      res_first = up && down && input_mem[which][beat][257:256] == 2'd2;
      if (res_first) begin
        res_src = beat;
        stats_src = beat + 8;
      end else begin
        stats_src = beat;
        res_src = up ? beat + 16 : beat;
      end
      for (int i = 0; i < 8; i++) begin
        if ((up && (!beat_is(input_mem[which][stats_src + i], 0, i == 7)
                    || !beat_is(input_mem[which][stats_src + 8 + i], 1, i == 7)))
            || (down && !beat_is(input_mem[which][res_src + i], 2, i == 7))) begin
          fail($sformatf("case %s: input.hex breaks the input order in slot %0d", case_name[which], k));
          finish_bench();
        end
      end
      if (res_first) res_first_slots++;
      slot_stats_at[k] = -1;
      slot_res_at[k] = -1;
      if (down && res_first) begin
        slot_res_at[k] = send_total;
        for (int i = 0; i < 8; i++) send_mem[send_total++] = input_mem[which][res_src + i];
      end
      if (up) begin
        slot_stats_at[k] = send_total;
        for (int i = 0; i < 16; i++) send_mem[send_total++] = input_mem[which][stats_src + i];
      end
      if (down && !res_first) begin
        slot_res_at[k] = send_total;
        for (int i = 0; i < 8; i++) send_mem[send_total++] = input_mem[which][res_src + i];
      end
      send_slot_end[send_total - 1] = k;
      send_layer_end[send_total - 1] = k == slots - 1;
      beat += (up ? 16 : 0) + (down ? 8 : 0);
    end
    for (int i = first; i < send_total; i++) begin
      gap_before[i] = 0;
      pace_after[i] = -1;
      send_pass[i] = send_mem[i][257:256];
    end
  endtask

  // the outputs of a layer with OUT_SCALE = NaN, which enters as zero, so each output is its residual
  // beat with infinities saturated and NaN, subnormals and zeros as +0
  function automatic logic [15:0] residual_only(logic [15:0] x);
    if (x[14:7] == 8'hFF) return x[6:0] != 0 ? 16'h0000 : {x[15], 15'h7F7F};
    if (x[14:7] == 8'h00) return 16'h0000;
    return x;
  endfunction

  task automatic expect_residual_only(int from, int which);
    int first;
    send_total = 0;
    build_stream(from, first);
    for (int t = 0; t < case_outputs[from] / 8; t++)
      for (int b = 0; b < 8; b++) begin
        logic [259:0] beat;
        beat = send_mem[slot_res_at[t + 32] + b];
        expect_mem[which][8 * t + b] = {3'b0, b == 7, 256'd0};
        for (int c = 0; c < 16; c++) expect_mem[which][8 * t + b][16 * c +: 16] = residual_only(beat[16 * c +: 16]);
      end
    case_tiles[which] = case_tiles[from];
    case_inputs[which] = case_inputs[from];
    case_outputs[which] = case_outputs[from];
    case_name[which] = {case_name[from], " with OUT_SCALE NaN"};
    send_total = 0;
  endtask

  // random gaps on pair_in_valid, the long ones inside the residual beats of down slots
  task automatic add_input_gaps(int first, int count, int permille, int longest, int slots, int long_permille,
                                int long_min, int long_max);
    for (int i = first; i < first + count; i++)
      if ($urandom_range(999) < permille) gap_before[i] += $urandom_range(longest, 1);
    for (int k = 32; k < slots; k++) begin
      int at;
      at = slot_res_at[k] + int'($urandom_range(7, 1));
      if (slot_res_at[k] >= 0 && $urandom_range(999) < long_permille)
        gap_before[at] += int'($urandom_range(long_max, long_min));
    end
  endtask

  // output plan, one entry for each layer that produces beats
  int plan_layers = 0;
  int plan_case [MAX_LAYERS];
  int plan_beats [MAX_LAYERS];
  int plan_inputs [MAX_LAYERS];
  int plan_weights [MAX_LAYERS];
  int plan_check [MAX_LAYERS];
  int out_layer = 0;
  int out_index = 0;
  int in_count = 0;
  int in_limit = 0;
  int wt_count = 0;
  int wt_limit = 0;
  int token_done [MAX_OUT / 8];
  logic [256:0] got_mem [MAX_OUT];
  int first_bad_input = -1;
  int stream_epoch = 0;

  task automatic plan_clear();
    plan_layers = 0;
    out_layer = 0;
    out_index = 0;
    in_count = 0;
    in_limit = 0;
    first_bad_input = -1;
  endtask

  task automatic plan_add(int which, int weights);
    plan_case[plan_layers] = which;
    plan_beats[plan_layers] = case_outputs[which];
    plan_inputs[plan_layers] = case_inputs[which];
    plan_weights[plan_layers] = weights;
    plan_check[plan_layers] = case_outputs[which];
    if (plan_layers == out_layer) begin
      in_limit += case_inputs[which];
      wt_limit += weights;
    end
    plan_layers++;
  endtask

  // Drivers change inputs on the falling edge and learn of a transfer from the flags that the monitors
  // sample on the rising edge, because a process resumed by the rising edge may already see the design's
  // new register values there.
  bit in_taken = 1'b0;
  bit wt_taken = 1'b0;
  bit ack_taken = 1'b0;
  logic [31:0] rdata_taken;

  // pair_out sink
  int out_gap_permille = 0;
  int out_gap_max = 1;
  bit out_hold_low = 1'b0;

  initial begin
    int stall;
    stall = 0;
    forever begin
      @(negedge core_clk);
      if (stall > 0) stall--;
      else if ($urandom_range(999) < out_gap_permille) stall = $urandom_range(out_gap_max, 1);
      pair_out_ready = stall == 0 && !out_hold_low;
    end
  end

  // input and weight drivers, ended by a falling core reset
  always @(negedge core_rst_n) stream_epoch++;

  task automatic drive_inputs(int first, int count, bit presented);
    int epoch;
    epoch = stream_epoch;
    if (!presented) @(negedge core_clk);
    for (int i = first; i < first + count; i++) begin
      if (i > first || !presented) begin
        if (gap_before[i] > 0 || pace_after[i] >= 0) begin
          pair_in_valid = 1'b0;
          pair_in_data = {8{$urandom}};
          repeat (gap_before[i]) @(negedge core_clk);
          while (pace_after[i] >= 0 && core_cycle + 1 < slot_end_edge + 768 + pace_after[i] && epoch == stream_epoch)
            @(negedge core_clk);
        end
        if (epoch != stream_epoch) break;
        pair_in_valid = 1'b1;
        pair_in_data = send_mem[i][255:0];
        pair_in_pass = send_mem[i][257:256];
        pair_in_last = send_mem[i][258];
      end
      do @(negedge core_clk); while (!in_taken && epoch == stream_epoch);
      if (epoch != stream_epoch) break;
    end
    pair_in_valid = 1'b0;
    pair_in_data = {8{$urandom}};
  endtask

  int wt_gap_permille = 0;
  int wt_gap_max = 1;
  int wt_last_at = WEIGHT_BEATS - 1;

  task automatic drive_weights(int which, bit presented);
    int epoch;
    epoch = stream_epoch;
    if (!presented) @(negedge core_clk);
    for (int i = 0; i < WEIGHT_BEATS; i++) begin
      if (i > 0 || !presented) begin
        if ($urandom_range(999) < wt_gap_permille) begin
          wt_valid = 1'b0;
          wt_data = {4{$urandom}};
          repeat ($urandom_range(wt_gap_max, 1)) @(negedge core_clk);
        end
        if (epoch != stream_epoch) break;
        wt_valid = 1'b1;
        wt_data = weight_mem[which][i];
        wt_last = i == wt_last_at;
      end
      do @(negedge core_clk); while (!wt_taken && epoch == stream_epoch);
      if (epoch != stream_epoch) break;
    end
    wt_valid = 1'b0;
    wt_last = 1'b0;
    wt_data = {4{$urandom}};
  endtask

  // core monitor: reset gating, pair_out protocol, scoreboard and transfer limits
  int core_up = 0;
  bit core_checks = 1'b0;
  bit out_waiting = 1'b0;
  logic [255:0] out_held_data;
  logic out_held_last;
  int wt_first_edge = -1;
  int in_at_load = -1;
  int serial_left = 0;
  bit serial = 1'b0;
  int in_first_edge = -1;
  int slot_bound = 0;
  int slot_end_edge = 0;
  int last_slot_bound = -1;
  bit wt_ready_seen = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    in_taken = pair_in_valid && pair_in_ready;
    wt_taken = wt_valid && wt_ready;
    if (!core_rst_n) core_up = 0;
    else if (core_up < 1000000) core_up++;

    if (core_checks) begin
      // design review row 3: no handshake output while the reset pin is low or before the logic leaves
      // reset on the fourth edge after it rises
      assert (core_up > 4 || !(pair_in_ready || pair_out_valid || wt_ready))
      else fail($sformatf("core handshake output high %0d edges after the reset pin rose (ready %b %b, valid %b)",
                          core_up, pair_in_ready, wt_ready, pair_out_valid));

      assert (!out_waiting || (pair_out_valid && pair_out_data == out_held_data && pair_out_last == out_held_last))
      else fail("pair_out_valid fell or pair_out data changed before the transfer");
      out_waiting = pair_out_valid && !pair_out_ready;
      out_held_data = pair_out_data;
      out_held_last = pair_out_last;

      if (pair_out_valid && pair_out_ready) begin
        if (out_layer >= plan_layers) begin
          fail("output beat with no layer running");
        end else begin
          logic [259:0] expected;
          expected = expect_mem[plan_case[out_layer]][out_index];
          if (out_index < plan_check[out_layer]
              && (pair_out_data != expected[255:0] || pair_out_last != expected[256]))
            fail($sformatf("layer %0d token %0d beat %0d: got %b %h, expected %b %h", out_layer,
                           out_index / 8, out_index % 8, pair_out_last, pair_out_data, expected[256],
                           expected[255:0]));
          if (out_layer == 0 && out_index % 8 == 7) token_done[out_index / 8] = core_cycle;
          got_mem[out_index] = {pair_out_last, pair_out_data};
          out_index++;
          if (out_index == plan_beats[out_layer]) begin
            out_layer++;
            out_index = 0;
            if (out_layer < plan_layers) begin
              in_limit += plan_inputs[out_layer];
              wt_limit += plan_weights[out_layer];
            end
          end
        end
      end

      // A slot starts no earlier than the edge that takes its last input beat, nor within 768 cycles of the
      // slot before, which bounds the start of a layer's last slot from below.
      if (pair_in_valid && pair_in_ready && in_count < send_total && send_slot_end[in_count] >= 0) begin
        if (send_slot_end[in_count] == 0 || slot_bound + 768 < core_cycle) slot_bound = core_cycle;
        else slot_bound += 768;
        if (send_layer_end[in_count]) last_slot_bound = slot_bound;
        slot_end_edge = core_cycle;
      end

      if (wt_ready && !wt_ready_seen && last_slot_bound >= 0) begin
        if (core_cycle - last_slot_bound < 768)
          fail($sformatf("wt_ready rose %0d cycles after the earliest start of the last slot of the layer before",
                         core_cycle - last_slot_bound));
        else
          $display("wt_ready rose %0d cycles after the earliest start of the last slot of the layer before",
                   core_cycle - last_slot_bound);
        last_slot_bound = -1;
      end
      wt_ready_seen = wt_ready;

      // Statistics and normalization beats are taken one channel a cycle, so none of them is taken in the
      // 15 cycles after another. A residual beat may be taken in between.
      if (pair_in_valid && pair_in_ready) begin
        serial = in_count < MAX_SEND && send_pass[in_count] != 2'd2;
        assert (!serial || serial_left == 0)
        else fail($sformatf("statistics or normalization beat %0d taken %0d cycles after the one before", in_count,
                            16 - serial_left));
      end
      if (serial_left > 0) serial_left--;
      if (pair_in_valid && pair_in_ready) begin
        if (serial) serial_left = 15;
        if (in_first_edge < 0) in_first_edge = core_up;
        if (in_count >= in_limit) fail($sformatf("input beat %0d taken while no layer wants it", in_count));
        if (in_count == first_bad_input && out_layer < plan_layers) plan_check[out_layer] = out_index;
        in_count++;
      end

      if (wt_valid && wt_ready) begin
        if (wt_first_edge < 0) wt_first_edge = core_up;
        if (wt_count >= wt_limit) fail($sformatf("weight beat %0d taken while no load is due", wt_count));
        wt_count++;
        if (wt_count == WEIGHT_BEATS) in_at_load = in_count;
      end
    end
  end

  // design review row 3: handshake outputs fall with the reset pin, not on a later edge
  always @(negedge core_rst_n) begin
    core_checks = 1'b1;
    out_waiting = 1'b0;
    serial_left = 0;
    last_slot_bound = -1;
    #0.001;
    assert (!(pair_in_ready || pair_out_valid || wt_ready))
    else fail("core handshake output still high after the reset pin fell");
  end

  always @(posedge pair_in_ready or posedge pair_out_valid or posedge wt_ready)
    assert (!core_checks || core_rst_n) else fail("core handshake output rose while the reset pin is low");

  // register port monitor
  int cfg_up = 0;
  bit cfg_checks = 1'b0;
  bit ack_due = 1'b0;
  bit rdata_known = 1'b0;
  logic [31:0] rdata_last;
  int cfg_cycle = 0;

  int ack_edge = 0;
  realtime cfg_edge_at = 0;
  realtime access_at = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (reg_ack) access_at = cfg_edge_at;
    cfg_edge_at = $realtime;
    if (!cfg_rst_n) cfg_up = 0;
    else if (cfg_up < 1000000) cfg_up++;
    ack_taken = reg_ack;
    rdata_taken = reg_rdata;
    if (reg_ack) ack_edge = cfg_up;
    if (cfg_checks) begin
      assert (reg_ack == ack_due)
      else fail($sformatf("reg_ack is %b %0d edges after the cfg reset, expected %b", reg_ack, cfg_up, ack_due));
      // the block leaves reset on the fifth edge, so the first access is made on the sixth
      ack_due = cfg_up >= 6 && reg_req && !reg_ack;
      assert (reg_ack || !rdata_known || reg_rdata == rdata_last) else fail("reg_rdata changed between acknowledges");
      if (reg_ack) begin
        rdata_last = reg_rdata;
        rdata_known = 1'b1;
      end
    end
  end

  always @(negedge cfg_rst_n) begin
    cfg_checks = 1'b1;
    ack_due = 1'b0;
    rdata_known = 1'b0;
    #0.001;
    assert (!reg_ack) else fail("reg_ack still high after the cfg reset pin fell");
  end

  always @(posedge reg_ack) assert (!cfg_checks || cfg_rst_n) else fail("reg_ack rose while the cfg reset pin is low");

  // register access
  int reg_edges = 0;

  task automatic reg_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_edges = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge cfg_clk);
      reg_edges++;
    end while (!ack_taken && cfg_rst_n && reg_edges < 12);
    rdata = rdata_taken;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
    if (!ack_taken && cfg_rst_n) fail($sformatf("no acknowledge for the access to 0x%02h", addr));
  endtask

  logic burst_write [8];
  logic [5:0] burst_addr [8];
  logic [31:0] burst_wdata [8];
  logic [31:0] burst_rdata [8];

  // back-to-back accesses with reg_req held high
  task automatic reg_burst(int count);
    @(negedge cfg_clk);
    for (int i = 0; i < count; i++) begin
      reg_req = 1'b1;
      reg_write = burst_write[i];
      reg_addr = burst_addr[i];
      reg_wdata = burst_wdata[i];
      reg_edges = 0;
      do begin
        @(negedge cfg_clk);
        reg_edges++;
      end while (!ack_taken && reg_edges < 12);
      burst_rdata[i] = rdata_taken;
      if (reg_edges != 2) fail($sformatf("burst access %0d acknowledged after %0d edges", i, reg_edges));
    end
    reg_req = 1'b0;
  endtask

  task automatic burst_set(int i, logic write, logic [5:0] addr, logic [31:0] wdata);
    burst_write[i] = write;
    burst_addr[i] = addr;
    burst_wdata[i] = wdata;
  endtask

  task automatic reg_write_word(logic [5:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(logic [5:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, $urandom, data);
  endtask

  task automatic expect_reg(logic [5:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== value) fail($sformatf("%s: offset 0x%02h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(STATUS, status);
    if (status[31:5] != 0) fail($sformatf("STATUS reserved bits read %h", status));
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int max_cycles, string what);
    logic [31:0] status;
    int start;
    start = cfg_cycle;
    do read_status(status);
    while ((status & mask) != value && cfg_cycle - start < max_cycles);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS reads %h after %0d cfg cycles, expected %h under mask %h", what, status,
                     cfg_cycle - start, value, mask));
  endtask

  task automatic wait_commit_done(int max_cycles, string what);
    logic [31:0] ctrl;
    int start;
    start = cfg_cycle;
    do reg_read_word(CTRL, ctrl);
    while (ctrl[0] && cfg_cycle - start < max_cycles);
    if (ctrl != 0) fail($sformatf("%s: CTRL reads %h after %0d cfg cycles", what, ctrl, cfg_cycle - start));
  endtask

  task automatic write_values(logic [31:0] in_scale, logic [31:0] out_scale, logic [31:0] epsilon,
                              logic [31:0] tiles, logic [31:0] layer);
    reg_write_word(IN_SCALE, in_scale);
    reg_write_word(OUT_SCALE, out_scale);
    reg_write_word(EPSILON, epsilon);
    reg_write_word(TILES, tiles);
    reg_write_word(LAYER, layer);
  endtask

  task automatic write_case_values(int which, logic [31:0] tiles, logic [31:0] flags);
    write_values(case_config[which][0], case_config[which][1], case_config[which][2], tiles,
                 (case_config[which][4] & ~REUSE) | flags);
  endtask

  task automatic commit();
    reg_write_word(CTRL, 32'h1);
  endtask

  // A write two cycles after the commit must be ignored, and CTRL must still read 1 two cycles later,
  // because even the shortest handshake through two-flop synchronizers each way lasts longer.
  task automatic commit_with_write(logic [5:0] addr, logic [31:0] staged);
    burst_set(0, 1'b1, CTRL, 32'h1);
    burst_set(1, 1'b1, addr, ~staged);
    burst_set(2, 1'b0, CTRL, 32'h0);
    burst_set(3, 1'b0, addr, 32'h0);
    reg_burst(4);
    if (burst_rdata[2] != 32'h1) fail($sformatf("CTRL reads %h while the commit is in flight", burst_rdata[2]));
    if (burst_rdata[3] != staged)
      fail($sformatf("a write to 0x%02h landed while the commit was in flight: %h", addr, burst_rdata[3]));
  endtask

  // resets
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles);
    @(posedge cfg_clk);
    #(0.41 * cfg_period);
    cfg_rst_n = 1'b0;
    #(cycles * cfg_period);
    cfg_rst_n = 1'b1;
  endtask

  // both resets fall together and overlap, as at power-up, so that a commit left raised by a random start
  // is withdrawn before the core leaves reset
  task automatic start_clean();
    @(posedge core_clk);
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(5 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        #(3 * cfg_period);
        cfg_rst_n = 1'b1;
      end
    join
    wait_cfg(6);
  endtask

  // from $urandom garbage on every input, then both resets at their minimum lengths
  task automatic start_random();
    repeat ($urandom_range(40, 10)) begin
      @(negedge core_clk);
      pair_in_valid = 1'($urandom);
      pair_in_data = {8{$urandom}};
      pair_in_pass = 2'($urandom);
      pair_in_last = 1'($urandom);
      wt_valid = 1'($urandom);
      wt_data = {4{$urandom}};
      wt_last = 1'($urandom);
      reg_req = 1'($urandom);
      reg_write = 1'($urandom);
      reg_addr = 6'($urandom);
      reg_wdata = $urandom;
    end
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_core($urandom_range(30, 5));
    #(0.29 * core_period);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(5 * core_period);
        pair_in_valid = 1'b0;
        wt_valid = 1'b0;
        wt_last = 1'b0;
        core_rst_n = 1'b1;
      end
      begin
        #(3 * cfg_period);
        reg_req = 1'b0;
        cfg_rst_n = 1'b1;
      end
    join
    wait_cfg(6);
    check_idle("after both resets from a random start");
  endtask

  task automatic check_reset_values(string what);
    expect_reg(CTRL, 32'h0, what);
    expect_reg(IN_SCALE, 32'h3F800000, what);
    expect_reg(OUT_SCALE, 32'h3F800000, what);
    expect_reg(EPSILON, 32'h3727C5AC, what);
    expect_reg(TILES, 32'h1, what);
    expect_reg(LAYER, 32'h0, what);
  endtask

  task automatic check_idle(string what);
    check_reset_values(what);
    expect_status(32'hFFFFFFFF, 32'h0, what);
    if (pair_in_ready || wt_ready || pair_out_valid) fail($sformatf("%s: a core handshake output is high", what));
  endtask

  // one layer of a case from commit to the last output beat
  task automatic run_layer(int max_cycles);
    int first;
    int start;
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    wt_count = 0;
    wt_limit = 0;
    write_case_values(0, case_tiles[0], 32'h0);
    plan_add(0, WEIGHT_BEATS);
    commit();
    wait_status(ACTIVE, ACTIVE, 40, "layer applied");
    start = core_cycle;
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    wait_layer(0, max_cycles);
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED, "after the layer");
    $display("layer %s: %0d cycles from commit to last output beat", case_name[0], core_cycle - start);
  endtask

  task automatic wait_beats(int beats, int max_cycles);
    int start;
    start = core_cycle;
    while (out_layer == 0 && out_index < beats && core_cycle - start < max_cycles) @(posedge core_clk);
    if (out_layer == 0 && out_index < beats)
      fail($sformatf("layer stopped at output beat %0d, input beat %0d, weight beat %0d", out_index, in_count,
                     wt_count));
  endtask

  task automatic wait_layer(int layer, int max_cycles);
    int start;
    start = core_cycle;
    while (out_layer <= layer && core_cycle - start < max_cycles) @(posedge core_clk);
    if (out_layer <= layer)
      fail($sformatf("layer %0d stopped at output beat %0d of %0d, input beat %0d, weight beat %0d", layer,
                     out_index, plan_beats[layer], in_count, wt_count));
  endtask

  // runs
  task automatic test_workload();
    int steady;
    load_case(0, "layer_sfirst");
    if (case_tiles[0] < 2) fail("the workload case needs two tiles for a steady state");
    start_clean();
    // design review rows 2 and 9: the statistics-first order, and every P word takes part in the outputs
    // checked here
    run_layer(200000);

    // middle tile: output tokens 0 to 31 leave in slots that have both phases
    steady = (token_done[31] - token_done[0] + 15) / 31;
    $display("FIGURE token_cycles %0d", steady);
    $display("FIGURE steady_from_ns %0d", int'(token_done[0] * core_period));
    $display("FIGURE steady_to_ns %0d", int'(token_done[31] * core_period));
    if (steady > 768) fail($sformatf("steady state takes %0d cycles per token, above 768", steady));
  endtask

  task automatic test_gaps();
    int first;
    load_case(0, "layer_mixed");
    start_clean();
    // design review row 1: gaps on pair_in_valid inside the residual beats of down slots and on
    // pair_out_ready
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    add_input_gaps(first, send_total, 60, 12, 32 * (case_tiles[0] + 1), 250, 300, 700);
    wt_gap_permille = 50;
    wt_gap_max = 6;
    out_gap_permille = 4;
    out_gap_max = 400;
    wt_count = 0;
    wt_limit = 0;
    write_case_values(0, case_tiles[0], 32'h0);
    plan_add(0, WEIGHT_BEATS);
    commit();
    wait_status(ACTIVE, ACTIVE, 40, "layer applied");
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    wait_layer(0, 400000);
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED, "after the layer");
  endtask

  task automatic test_rfirst();
    int first;
    load_case(0, "layer_rfirst");
    start_clean();
    out_gap_permille = 20;
    out_gap_max = 8;
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    // design review row 2: the run means nothing unless the case really sends residual beats first
    if (res_first_slots == 0) fail("case layer_rfirst has no slot in the residual-first order");
    // Slot k from 32 to 63 gets its last beat 768 + k - 32 cycles after the last beat of the slot before, so
    // the tail of each up phase meets the down phase of the next slot at every offset.
    for (int i = first; i < send_total; i++)
      if (send_slot_end[i] >= 32 && send_slot_end[i] < 64) pace_after[i] = send_slot_end[i] - 32;
    wt_count = 0;
    wt_limit = 0;
    write_case_values(0, case_tiles[0], 32'h0);
    plan_add(0, WEIGHT_BEATS);
    commit();
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    // the order matters only in slots with both phases, which end with the middle tile's outputs
    wait_beats(256, 100000);
    expect_status(32'hFFFFFFFF, ACTIVE | LOADED, "after the slots with both phases");
    // the up phases of those slots show in the last tile's outputs
    wait_layer(0, 100000);
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED, "after the layer");
  endtask

  // design review row 2: misordered beats set ORDER_ERR and the layer still ends
  task automatic test_misorder();
    int first;
    int bad_up;
    int bad_pass;
    int bad_last;
    load_case(0, "tiny");
    start_clean();
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    bad_up = slot_stats_at[30] + 3;
    bad_pass = slot_res_at[40] + 2;
    bad_last = slot_res_at[50] + 5;
    send_mem[bad_up][257:256] = 2'd2;
    send_mem[bad_pass][257:256] = 2'd0;
    send_mem[bad_last][258] = 1'b1;
    first_bad_input = bad_up;
    wt_count = 0;
    wt_limit = 0;
    write_case_values(0, case_tiles[0], 32'h0);
    plan_add(0, WEIGHT_BEATS);
    commit();
    wait_status(ACTIVE, ACTIVE, 40, "layer applied");
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    while (in_count < bad_up - 16) @(posedge core_clk);
    expect_status(ORDER_ERR, 32'h0, "before the misordered beat");
    while (in_count <= bad_up) @(posedge core_clk);
    wait_cfg(3);
    expect_status(ORDER_ERR | ACTIVE, ORDER_ERR | ACTIVE, "after a statistics beat tagged as residual");
    wait_layer(0, 200000);
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED | ORDER_ERR, "after the misordered layer");

    // the next commit clears the flag
    write_case_values(0, 0, REUSE);
    commit_with_write(LAYER, (case_config[0][4] & 32'hFF) | REUSE);
    wait_commit_done(40, "commit after the misordered layer");
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED, "TILES = 0 with REUSE after the misordered layer");
    if (wt_ready) fail("wt_ready high for a layer with REUSE and loaded weights");
  endtask

  task automatic test_regs();
    logic [31:0] patterns [4];
    logic [5:0] scales [3];
    int first;
    load_case(0, "tiny");
    load_case(1, "corners");
    start_clean();

    // reset values, reserved bits, unmapped offsets, ignored address bits
    check_idle("after reset");
    for (int a = 7; a < 16; a++) expect_reg(6'(4 * a), 32'h0, "unmapped offset after reset");
    expect_reg(IN_SCALE | 6'h3, 32'h3F800000, "address bits 1 and 0");
    patterns = '{32'hA5A5A5A5, 32'h5A5A5A5A, 32'h0, 32'h3F000001};
    scales = '{IN_SCALE, OUT_SCALE, EPSILON};
    foreach (patterns[p]) begin
      foreach (scales[r]) reg_write_word(scales[r], patterns[p] ^ (32'h00010000 << r));
      foreach (scales[r]) expect_reg(scales[r], patterns[p] ^ (32'h00010000 << r), "scale read back");
    end
    reg_write_word(TILES, 32'hFFFFFFFF);
    expect_reg(TILES, 32'h0000FFFF, "TILES upper bits");
    reg_write_word(TILES, 32'hA5A50000);
    expect_reg(TILES, 32'h0, "TILES upper bits");
    reg_write_word(LAYER, 32'hFFFFFFFF);
    expect_reg(LAYER, 32'h000001FF, "LAYER upper bits");
    reg_write_word(LAYER, 32'h5A5A5A5A);
    expect_reg(LAYER, 32'h0000005A, "LAYER upper bits");
    reg_write_word(CTRL, 32'hFFFFFFFE);
    expect_reg(CTRL, 32'h0, "CTRL bits other than 0");
    reg_write_word(STATUS, 32'hFFFFFFFF);
    for (int a = 7; a < 16; a++) reg_write_word(6'(4 * a), 32'hFFFFFFFF);
    for (int a = 7; a < 16; a++) expect_reg(6'(4 * a), 32'h0, "unmapped offset after a write");
    expect_reg(IN_SCALE, 32'h3F010001, "IN_SCALE after writes elsewhere");
    expect_reg(LAYER, 32'h0000005A, "LAYER after writes elsewhere");
    expect_status(32'hFFFFFFFF, 32'h0, "after writes to CTRL and STATUS");

    // TILES = 0 loads and ends, and every staged register ignores writes while a commit is in flight
    write_case_values(0, 0, 32'h0);
    commit_with_write(IN_SCALE, case_config[0][0]);
    wait_commit_done(40, "commit of TILES = 0");
    expect_reg(IN_SCALE, case_config[0][0], "ignored write after the commit");
    wait_status(32'hFFFFFFFF, ACTIVE, 10, "TILES = 0 layer loading");

    // WT_ERR: wt_last on beat 100 and not on the last beat
    wt_count = 0;
    wt_limit = WEIGHT_BEATS;
    wt_last_at = 100;
    drive_weights(0, 1'b0);
    wt_last_at = WEIGHT_BEATS - 1;
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED | WT_ERR, "TILES = 0 ends after its load with wt_last misplaced");

    // design review row 13: a commit with 20 tokens left waits, and the next layer's beats wait for it
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    build_stream(1, first);
    wt_count = 0;
    wt_limit = 0;
    plan_add(0, 0);
    plan_add(1, WEIGHT_BEATS);
    write_case_values(0, case_tiles[0], REUSE);
    commit_with_write(OUT_SCALE, case_config[0][1]);
    wait_status(ACTIVE | WT_ERR, ACTIVE, 40, "REUSE layer applied, WT_ERR cleared");
    expect_status(LOADED | PENDING, LOADED, "REUSE keeps LOADED");
    fork
      drive_inputs(0, send_total, 1'b0);
    join_none
    while (out_layer == 0 && out_index < plan_beats[0] - 20 * 8) @(posedge core_clk);
    write_case_values(1, case_tiles[1], 32'h0);
    commit_with_write(EPSILON, case_config[1][2]);
    wait_commit_done(40, "commit captured during a layer");
    wait_cfg(3);
    expect_status(ACTIVE | PENDING, ACTIVE | PENDING, "captured commit waits for the layer");
    // the next layer's weights are offered at once and must wait
    fork
      drive_weights(1, 1'b0);
    join_none
    // a second commit stays in flight while PENDING is set
    write_values(32'h40000000, 32'h40000000, 32'h0, 32'h0, REUSE);
    expect_reg(TILES, 32'h0, "staged values after a capture");
    expect_reg(LAYER, REUSE, "staged values after a capture");
    commit_with_write(TILES, 32'h0);
    wait_cfg(20);
    expect_reg(CTRL, 32'h1, "second commit while PENDING");
    expect_status(PENDING, PENDING, "second commit while PENDING");
    wait_layer(0, 100000);
    wait_status(PENDING | LOADED, PENDING, 40, "next layer applied, second commit captured");
    wait_commit_done(40, "second commit captured");
    wait_layer(1, 150000);
    wait_commit_done(40, "second commit after the layer");
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED, "TILES = 0 with REUSE after two layers");
    expect_reg(IN_SCALE, 32'h40000000, "staged values kept");
  endtask

  // design review row 12: weight load interlocks
  // Infinity, NaN and subnormal values where they enter: each even token carries them in its statistics,
  // normalization and residual beats, and the odd token after it carries what they must read as, so the
  // two tokens' outputs must be equal.
  function automatic logic [15:0] special_value(int kind, bit replaced);
    case (kind)
      0: return replaced ? 16'h7F7F : 16'h7F80;
      1: return replaced ? 16'hFF7F : 16'hFF80;
      2: return replaced ? 16'h0000 : 16'h7FC3;
      default: return replaced ? 16'h0000 : 16'h8005;
    endcase
  endfunction

  task automatic test_specials();
    int first;
    int differ;
    load_case(0, "tiny");
    start_clean();
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    for (int t = 0; t < 32; t++)
      for (int b = 0; b < 8; b++) begin
        int pair;
        int stats;
        int norm;
        int residual;
        pair = t / 2;
        stats = slot_stats_at[t] + b;
        norm = slot_stats_at[t] + 8 + b;
        residual = slot_res_at[t + 32] + b;
        if (t % 2 == 1) begin
          send_mem[stats][255:0] = send_mem[slot_stats_at[t - 1] + b][255:0];
          send_mem[norm][255:0] = send_mem[slot_stats_at[t - 1] + 8 + b][255:0];
        end
        send_mem[residual][255:0] = '0;
        for (int kind = 0; kind < 4; kind++) begin
          int channel;
          channel = 16 * ((pair + b + 5 * kind) % 16);
          send_mem[stats][channel +: 16] = special_value(kind, t % 2);
          send_mem[norm][channel +: 16] = special_value(kind, t % 2);
          send_mem[residual][channel +: 16] = special_value(3 - kind, t % 2);
        end
      end
    wt_count = 0;
    wt_limit = 0;
    plan_add(0, WEIGHT_BEATS);
    plan_check[0] = 0;
    // IN_SCALE infinite and EPSILON NaN enter as the largest finite value and zero
    write_values(32'h7F800000, 32'h3F800000, 32'hFFC00000, 32'h1, 32'h0);
    commit();
    wait_status(ACTIVE, ACTIVE, 40, "layer with special scales applied");
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    // eight pairs of tokens are enough
    wait_beats(128, 120000);
    expect_status(32'hFFFFFFFF, ACTIVE | LOADED, "in the layer with special values");

    differ = 0;
    for (int t = 0; t < 16; t += 2) begin
      bit same_as_first;
      same_as_first = 1'b1;
      for (int b = 0; b < 8; b++) begin
        logic [256:0] even;
        logic [256:0] odd;
        even = got_mem[8 * t + b];
        odd = got_mem[8 * t + 8 + b];
        if (even[256] != (b == 7) || odd[256] != (b == 7))
          fail($sformatf("tokens %0d and %0d beat %0d: last flags %b %b", t, t + 1, b, even[256], odd[256]));
        if (even != odd)
          fail($sformatf("tokens %0d and %0d beat %0d differ: %h and %h", t, t + 1, b, even[255:0], odd[255:0]));
        // a residual at the largest finite value swamps any partial sum at OUT_SCALE = 1.0
        for (int kind = 2; kind < 4; kind++) begin
          int channel;
          channel = 16 * ((t / 2 + b + 5 * kind) % 16);
          if (odd[channel +: 16] != special_value(3 - kind, 1'b1))
            fail($sformatf("token %0d beat %0d: infinite residual gives %h", t + 1, b, odd[channel +: 16]));
        end
        if (even[255:0] != got_mem[b][255:0]) same_as_first = 1'b0;
      end
      if (!same_as_first) differ++;
    end
    // equal pairs mean nothing if every token gives the same beats
    if (differ < 4) fail($sformatf("only %0d token pairs differ from the first", differ));
  endtask

  task automatic test_interlock();
    int first;
    load_case(0, "tiny");
    start_clean();
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    wt_count = 0;
    wt_limit = 0;
    plan_add(0, WEIGHT_BEATS);
    write_case_values(0, case_tiles[0], 32'h0);
    commit();
    // a slow DMA and the buffer start together, and the DMA sends the next load at once
    wt_gap_permille = 200;
    wt_gap_max = 2;
    fork
      begin
        drive_weights(0, 1'b0);
        drive_weights(0, 1'b0);
      end
      drive_inputs(first, send_total, 1'b0);
    join_none
    // the first five output tokens show that no slot started before the last weight beat
    wait_beats(40, 60000);
    // only the statistics and normalization beats of slots 0 and 1 and the statistics of slot 2 fit
    if (in_at_load > 40) fail($sformatf("%0d input beats taken before the last weight beat", in_at_load));
    $display("input beats taken before the last weight beat: %0d", in_at_load);
    expect_status(32'hFFFFFFFF, ACTIVE | LOADED, "five tokens into the layer, with the DMA still offering");
  endtask

  // design review rows 3 and 7: a core reset alone abandons the layer
  task automatic test_resets_core();
    int first;
    int bad;
    int next_token;
    load_case(0, "tiny");
    start_random();

    // in mid-transfer on the weight port
    wt_count = 0;
    wt_limit = WEIGHT_BEATS;
    write_case_values(0, case_tiles[0], 32'h0);
    commit();
    wait_status(ACTIVE, ACTIVE, 40, "layer applied");
    fork
      drive_weights(0, 1'b0);
    join_none
    while (wt_count < 3000) @(posedge core_clk);
    core_reset(5);
    wait_cfg(4);
    expect_status(32'hFFFFFFFF, 32'h0, "core reset during the load");
    expect_reg(IN_SCALE, case_config[0][0], "register kept over a core reset");
    expect_reg(TILES, case_tiles[0], "register kept over a core reset");
    wait_core(300);
    expect_status(ACTIVE, 32'h0, "no layer without a new commit");

    // In mid-traffic on every core port with ORDER_ERR set, after a REUSE commit that must still load.
    // OUT_SCALE is NaN, so the outputs up to the misordered beat are their residuals.
    expect_residual_only(0, 1);
    plan_clear();
    build_stream(0, first);
    bad = slot_res_at[34] + 1;
    send_mem[bad][257:256] = 2'd0;
    first_bad_input = bad;
    wt_count = 0;
    wt_limit = 0;
    plan_add(1, WEIGHT_BEATS);
    write_values(case_config[0][0], 32'h7FC00000, case_config[0][2], case_tiles[0], REUSE);
    commit();
    wait_status(ACTIVE | LOADED, ACTIVE, 40, "REUSE after a core reset loads");
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    while (in_count <= bad + 8 || out_index < 20) @(posedge core_clk);
    expect_status(ORDER_ERR, ORDER_ERR, "misordered beat before the reset");
    // The next round drains 64 cycles after the one that fed beat 0, and that beat leaves at most 12
    // cycles after its drain began, so a reset 58 cycles after it falls inside a drain.
    next_token = out_index - out_index % 8 + 8;
    while (out_index <= next_token) @(posedge core_clk);
    out_hold_low = 1'b1;
    wait_core(57);
    if (!pair_out_valid) fail("no output beat waiting before the reset in mid-layer");
    core_reset(5);
    out_hold_low = 1'b0;
    plan_clear();
    wait_cfg(4);
    expect_status(32'hFFFFFFFF, 32'h0, "core reset in mid-layer");
    wait_core(500);

    // commit raised through the reset, beats offered from the release
    @(posedge core_clk);
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    wt_count = 0;
    wt_limit = 0;
    plan_add(0, WEIGHT_BEATS);
    write_case_values(0, case_tiles[0], 32'h0);
    commit();
    wait_cfg(6);
    expect_reg(CTRL, 32'h1, "commit held while the core is in reset");
    @(posedge core_clk);
    #(0.37 * core_period);
    wt_valid = 1'b1;
    wt_data = weight_mem[0][0];
    wt_last = 1'b0;
    pair_in_valid = 1'b1;
    pair_in_data = send_mem[first][255:0];
    pair_in_pass = send_mem[first][257:256];
    pair_in_last = send_mem[first][258];
    wt_first_edge = -1;
    in_first_edge = -1;
    core_rst_n = 1'b1;
    fork
      drive_weights(0, 1'b1);
      drive_inputs(first, send_total, 1'b1);
    join_none
    wait_layer(0, 100000);
    if (wt_first_edge != 9)
      fail($sformatf("weight beat offered from the release taken on edge %0d, expected 9", wt_first_edge));
    if (in_first_edge != 8)
      fail($sformatf("input beat offered from the release taken on edge %0d, expected 8", in_first_edge));
    $display("first transfers after the core reset: weight on edge %0d, input on edge %0d", wt_first_edge,
             in_first_edge);
    wait_cfg(3);
    expect_status(32'hFFFFFFFF, LOADED, "full layer after the core resets");
  endtask

  // design review rows 3 and 7: a cfg reset alone under a running layer
  task automatic test_resets_cfg();
    int first;
    logic [31:0] data;
    load_case(0, "tiny");
    start_random();

    // cfg alone under a running layer, with a captured commit and a second one in flight
    plan_clear();
    send_total = 0;
    build_stream(0, first);
    wt_count = 0;
    wt_limit = 0;
    plan_add(0, WEIGHT_BEATS);
    write_case_values(0, case_tiles[0], 32'h0);
    commit();
    fork
      drive_weights(0, 1'b0);
      drive_inputs(first, send_total, 1'b0);
    join_none
    while (in_count < 20 * 16) @(posedge core_clk);
    write_case_values(0, 0, 32'h0);
    commit();
    wait_commit_done(40, "commit captured during the layer");
    wait_cfg(3);
    expect_status(ACTIVE | LOADED | PENDING, ACTIVE | LOADED | PENDING, "captured commit before the cfg reset");
    write_values(32'h40000000, 32'h40000000, 32'h0, 32'h0, 32'h0);
    commit();
    wait_cfg(4);
    expect_reg(CTRL, 32'h1, "second commit in flight before the cfg reset");

    // reset in mid-access, then an access offered from the release
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = IN_SCALE;
    @(posedge cfg_clk);
    #(0.41 * cfg_period);
    cfg_rst_n = 1'b0;
    #(3 * cfg_period);
    reg_addr = OUT_SCALE;
    cfg_rst_n = 1'b1;
    reg_edges = 0;
    do begin
      @(negedge cfg_clk);
      reg_edges++;
    end while (!ack_taken && reg_edges < 12);
    data = rdata_taken;
    reg_req = 1'b0;
    if (ack_edge != 7) fail($sformatf("access offered from the cfg release acknowledged on edge %0d, expected 7",
                                      ack_edge));
    if (data != 32'h3F800000) fail($sformatf("OUT_SCALE reads %h right after the cfg reset", data));
    check_reset_values("after a cfg reset under a running layer");
    wait_cfg(3);
    expect_status(ACTIVE | LOADED | PENDING, ACTIVE | LOADED | PENDING, "core flags after the cfg reset");

    // the running layer completes with its own values, then the captured commit loads once
    wt_limit += WEIGHT_BEATS;
    fork
      drive_weights(0, 1'b0);
    join_none
    wait_layer(0, 100000);
    wait_status(32'hFFFFFFFF, LOADED, 4000, "captured TILES = 0 commit applied after the layer");
    wait_core(200);
    expect_status(32'hFFFFFFFF, LOADED, "withdrawn commit never applied");

    // Design review row 14: a cfg reset in every third core cycle of a commit of TILES = 0 with REUSE over
    // loaded weights. Applied and withdrawn look alike, and a capture of reset values would start a load.
    for (int k = 0; k < 90; k += 3) begin
      write_case_values(0, 0, REUSE);
      fork
        commit();
        begin
          @(posedge core_clk);
          #((k + 0.37) * core_period);
          cfg_rst_n = 1'b0;
          #(3 * cfg_period);
          cfg_rst_n = 1'b1;
        end
      join
      wait_cfg(6);
      check_reset_values($sformatf("cfg reset at offset %0d of a commit", k));
      expect_status(32'hFFFFFFFF, LOADED, $sformatf("cfg reset at offset %0d of a commit", k));
      if (wt_ready) fail($sformatf("cfg reset at offset %0d of a commit started a load", k));
    end
  endtask

  // design review row 3: both resets in either order and together, from a random start
  task automatic test_resets_both();
    load_case(0, "tiny");
    start_random();
    // cfg first with the core inside, core first, and both at once at the minimum lengths with a commit in
    // flight, each during a load and a register access
    for (int order = 0; order < 3; order++) begin
      wt_count = 0;
      wt_limit = WEIGHT_BEATS;
      write_case_values(0, 0, 32'h0);
      commit();
      wait_commit_done(40, "commit before both resets");
      fork
        drive_weights(0, 1'b0);
      join_none
      while (wt_count < 2000) @(posedge core_clk);
      if (order == 2) write_values(32'h40000000, 32'h40000000, 32'h0, 32'h0, 32'h0);
      fork
        begin
          logic [31:0] unused;
          reg_access(order == 2, order == 2 ? CTRL : STATUS, 32'h1, unused);
        end
        begin
          if (order == 2) begin
            @(posedge reg_req);
            wait_cfg(2);
            #(0.41 * cfg_period);
            core_rst_n = 1'b0;
            cfg_rst_n = 1'b0;
            #(5 * core_period);
            core_rst_n = 1'b1;
            #(3 * cfg_period - 5 * core_period);
            cfg_rst_n = 1'b1;
          end else if (order == 0) begin
            @(posedge cfg_clk);
            #(0.41 * cfg_period);
            cfg_rst_n = 1'b0;
            #(7.3 * core_period);
            core_rst_n = 1'b0;
            #(5 * core_period);
            core_rst_n = 1'b1;
            #(3 * cfg_period - 12.3 * core_period);
            cfg_rst_n = 1'b1;
          end else begin
            @(posedge core_clk);
            #(0.37 * core_period);
            core_rst_n = 1'b0;
            #(2.6 * core_period);
            cfg_rst_n = 1'b0;
            #(2.4 * core_period);
            core_rst_n = 1'b1;
            #(3 * cfg_period - 2.4 * core_period);
            cfg_rst_n = 1'b1;
          end
        end
      join
      wait_cfg(6);
      check_idle($sformatf("after both resets, order %0d", order));
      if (pair_in_ready || wt_ready || pair_out_valid) begin
        core_reset(5);
        wait_cfg(4);
      end
    end

    // A commit raised while the core is held in reset is withdrawn by a register reset that falls before the
    // core reset ends, first with the core released 0.6 cycles after the cfg pin falls, then with the whole
    // cfg pulse inside the core reset.
    for (int order = 3; order < 5; order++) begin
      @(posedge core_clk);
      #(0.37 * core_period);
      core_rst_n = 1'b0;
      write_case_values(0, 0, 32'h0);
      commit();
      wait_cfg(2);
      expect_reg(CTRL, 32'h1, $sformatf("commit held in a core reset, order %0d", order));
      @(posedge cfg_clk);
      #(0.41 * cfg_period);
      cfg_rst_n = 1'b0;
      if (order == 3) begin
        #(0.6 * core_period);
        core_rst_n = 1'b1;
        #(3 * cfg_period - 0.6 * core_period);
        cfg_rst_n = 1'b1;
      end else begin
        #(3 * cfg_period);
        cfg_rst_n = 1'b1;
        #(2.3 * core_period);
        core_rst_n = 1'b1;
      end
      wait_cfg(6);
      check_idle($sformatf("after both resets, order %0d", order));
      repeat (200) begin
        @(posedge core_clk);
        if (wt_ready) fail($sformatf("withdrawn commit started a load after both resets, order %0d", order));
      end
      expect_status(32'hFFFFFFFF, 32'h0, $sformatf("withdrawn commit after both resets, order %0d", order));
    end
  endtask

  // design review row 14: a reset in each cycle of a commit handshake
  task automatic test_resets_sweep();
    int length;
    int start;
    int taken;
    int dropped;
    int held;
    realtime fall_at;
    realtime rise_at;
    realtime commit_at;
    logic [31:0] status;
    load_case(0, "tiny");
    start_random();
    wt_limit = 1000000;
    write_case_values(0, 0, 32'h0);
    start = core_cycle;
    commit();
    wait_commit_done(40, "first commit");
    length = core_cycle - start + 10;
    core_reset(5);
    wait_cfg(4);
    $display("commit handshake about %0d core cycles", length - 10);

    taken = 0;
    dropped = 0;
    held = 0;
    for (int k = 0; k < length; k++) begin
      fork
        commit();
        begin
          @(posedge core_clk);
          #((k + 0.37) * core_period);
          core_rst_n = 1'b0;
          fall_at = $realtime;
          #(5 * core_period);
          core_rst_n = 1'b1;
          rise_at = $realtime;
        end
      join
      commit_at = access_at;
      wait_commit_done(40, $sformatf("commit with a core reset at offset %0d", k));
      wait_cfg(3);
      read_status(status);
      // a commit written while the core is in reset is still raised when the reset ends, so it applies
      if (commit_at > fall_at && commit_at < rise_at) begin
        held++;
        if (status != ACTIVE)
          fail($sformatf("offset %0d: commit written inside the core reset not applied, STATUS %h", k, status));
      end
      if (status == ACTIVE) begin
        taken++;
        if (!wt_ready) fail($sformatf("offset %0d: layer active but wt_ready low", k));
      end else if (status == 32'h0) begin
        dropped++;
        if (wt_ready) fail($sformatf("offset %0d: no layer but wt_ready high", k));
        commit();
        wait_commit_done(40, "commit again after a dropped one");
        wait_cfg(3);
        expect_status(32'hFFFFFFFF, ACTIVE, $sformatf("offset %0d: commit again", k));
      end else begin
        fail($sformatf("offset %0d: STATUS reads %h after a core reset in a commit", k, status));
      end
      core_reset(5);
      wait_cfg(4);
      expect_status(32'hFFFFFFFF, 32'h0, "core reset abandons the load");
    end
    $display("core reset sweep: %0d commits taken at release, %0d to be repeated, %0d written inside the reset",
             taken, dropped, held);
    if (taken == 0 || dropped == 0 || held == 0)
      fail("the core reset sweep did not reach every part of the handshake");
  endtask

  initial begin
    int seed;
    int watchdog;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    watchdog = 600000;
    void'($value$plusargs("watchdog=%d", watchdog));
    fork
      begin
        wait_core(watchdog);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog));
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "rfirst": test_rfirst();
      "misorder": test_misorder();
      "regs": test_regs();
      "interlock": test_interlock();
      "resets_core": test_resets_core();
      "resets_cfg": test_resets_cfg();
      "resets_both": test_resets_both();
      "resets_sweep": test_resets_sweep();
      "specials": test_specials();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_core(20);
    finish_bench();
  end

endmodule
