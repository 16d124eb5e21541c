`timescale 1ns/1ps

module ptu_top_xprop_tb;

  localparam int WEIGHT_BEATS = 13312;
  localparam int INPUT_BEATS = 768;
  localparam int OUTPUT_BEATS = 256;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int CFG_RESET_CYCLES = 3;
  localparam int CORE_RELEASE_EDGES = 4;
  localparam int CFG_RELEASE_EDGES = 5;

  // clocks; the register clock runs apart from the core clock at an odd phase
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #0.5 core_clk = ~core_clk;
  initial begin
    #3.217;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // every input but the mode pin starts unknown
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         pair_in_valid;
  logic         pair_in_ready;
  logic [255:0] pair_in_data;
  logic [1:0]   pair_in_pass;
  logic         pair_in_last;
  logic         pair_out_valid;
  logic         pair_out_ready;
  logic [255:0] pair_out_data;
  logic         pair_out_last;
  logic         wt_valid;
  logic         wt_ready;
  logic [127:0] wt_data;
  logic         wt_last;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in;
  logic [36:0]  scan_out;

  ptu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .pair_in_valid  (pair_in_valid),
    .pair_in_ready  (pair_in_ready),
    .pair_in_data   (pair_in_data),
    .pair_in_pass   (pair_in_pass),
    .pair_in_last   (pair_in_last),
    .pair_out_valid (pair_out_valid),
    .pair_out_ready (pair_out_ready),
    .pair_out_data  (pair_out_data),
    .pair_out_last  (pair_out_last),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data),
    .wt_last        (wt_last),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // checks
  int failures = 0;
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  bit core_acted = 1'b0;
  bit cfg_acted = 1'b0;
  int outputs_seen = 0;
  int acks_seen = 0;

  task automatic fail(string text);
    if (failures < 20)
      $display("XPROP FAIL at %0t ps: %s", $time, text);
    failures++;
  endtask

  // handshake outputs are held low from the moment their reset input falls
  always @(negedge core_rst_n) core_in_reset = 1'b1;
  always @(negedge cfg_rst_n) cfg_in_reset = 1'b1;
  always @(core_in_reset or cfg_in_reset or pair_in_ready or pair_out_valid or wt_ready or reg_ack) begin
    #0.001;
    if (core_in_reset && (pair_in_ready !== 1'b0 || pair_out_valid !== 1'b0 || wt_ready !== 1'b0))
      fail($sformatf("in core reset: pair_in_ready %b, pair_out_valid %b, wt_ready %b", pair_in_ready,
                     pair_out_valid, wt_ready));
    if (cfg_in_reset && reg_ack !== 1'b0)
      fail($sformatf("in register reset: reg_ack %b", reg_ack));
  end

  // once the logic has left reset, every control output is known at every edge, and the data buses
  // while their valid or acknowledge is high
  always @(negedge core_clk) begin
    if (core_acted) begin
      if ($isunknown({pair_in_ready, pair_out_valid, pair_out_last, wt_ready, scan_out}))
        fail($sformatf("core outputs: pair_in_ready %b, pair_out_valid %b, pair_out_last %b, wt_ready %b, scan_out %b",
                       pair_in_ready, pair_out_valid, pair_out_last, wt_ready, scan_out));
      if (pair_out_valid === 1'b1 && $isunknown(pair_out_data))
        fail($sformatf("pair_out_data %h with pair_out_valid high", pair_out_data));
      if (pair_out_valid === 1'b1 && pair_out_ready === 1'b1)
        outputs_seen++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_acted) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1) begin
        acks_seen++;
        if ($isunknown(reg_rdata))
          fail($sformatf("reg_rdata %h with reg_ack high", reg_rdata));
      end
    end
  end

  // a layer of one tile takes about 63,000 cycles
  initial begin
    #300000;
    $display("XPROP FAIL at %0t ps: watchdog, %0d of %0d output beats", $time, outputs_seen, OUTPUT_BEATS);
    $display("XPROP FAIL: the layer did not finish, %0d unknown or ungated outputs before", failures);
    $error("watchdog");
    $finish;
  end

  // both resets at their minimum lengths, overlapping, from the unknown start
  initial begin
    repeat (3) @(negedge cfg_clk);

    // a simulator that started registers at a known value would prove nothing here
    if (!$isunknown(pair_out_last)) begin
      $display("XPROP ERROR: registers do not start unknown (pair_out_last %b)", pair_out_last);
      $error("known start");
      $finish;
    end

    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        pair_in_valid = 1'b0;
        wt_valid = 1'b0;
        pair_out_ready = 1'b1;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        repeat (CORE_RELEASE_EDGES) @(posedge core_clk);
        core_acted = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
        repeat (CFG_RELEASE_EDGES) @(posedge cfg_clk);
        cfg_acted = 1'b1;
      end
    join
  end

  // register port: the bus is unknown between accesses
  task automatic reg_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int edges;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 8);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for the access to 0x%02h", addr));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 6'bx;
    reg_wdata = 32'bx;
  endtask

  // case data: a layer of one tile with the registers at their reset values
  logic [127:0] weights [0:WEIGHT_BEATS-1];
  logic [259:0] inputs [0:INPUT_BEATS-1];
  string case_dir = "tests/cases/tiny/";

  initial begin
    logic [31:0] data;
    int timeout;
    void'($value$plusargs("case=%s", case_dir));
    $readmemh({case_dir, "weights.hex"}, weights);
    $readmemh({case_dir, "input.hex"}, inputs);
    if ($isunknown(weights[WEIGHT_BEATS - 1]) || $isunknown(inputs[INPUT_BEATS - 1])) begin
      $display("XPROP ERROR: case files in %s are missing or short", case_dir);
      $error("case files");
      $finish;
    end

    wait (core_acted && cfg_acted);
    repeat (20) @(negedge cfg_clk);
    for (int offset = 0; offset <= 'h1C; offset += 4)
      reg_access(1'b0, 6'(offset), 32'bx, data);
    reg_access(1'b1, 6'h00, 32'h1, data);

    fork
      begin
        for (int beat = 0; beat < WEIGHT_BEATS; beat++) begin
          @(negedge core_clk);
          wt_valid = 1'b1;
          wt_data = weights[beat];
          wt_last = beat == WEIGHT_BEATS - 1;
          do @(posedge core_clk); while (wt_ready !== 1'b1);
        end
        @(negedge core_clk);
        wt_valid = 1'b0;
        wt_data = 128'bx;
        wt_last = 1'bx;
      end
      begin
        for (int beat = 0; beat < INPUT_BEATS; beat++) begin
          @(negedge core_clk);
          pair_in_valid = 1'b1;
          pair_in_data = inputs[beat][255:0];
          pair_in_pass = inputs[beat][257:256];
          pair_in_last = inputs[beat][258];
          do @(posedge core_clk); while (pair_in_ready !== 1'b1);
        end
        @(negedge core_clk);
        pair_in_valid = 1'b0;
        pair_in_data = 256'bx;
        pair_in_pass = 2'bx;
        pair_in_last = 1'bx;
      end
      begin
        timeout = 0;
        while (outputs_seen < OUTPUT_BEATS && timeout < 8000) begin
          reg_access(1'b0, 6'h04, 32'bx, data);
          timeout++;
        end
      end
    join

    for (int offset = 0; offset <= 'h1C; offset += 4)
      reg_access(1'b0, 6'(offset), 32'bx, data);
    repeat (100) @(negedge core_clk);

    if (outputs_seen != OUTPUT_BEATS)
      fail($sformatf("%0d output beats, the layer has %0d", outputs_seen, OUTPUT_BEATS));
    if (failures == 0) begin
      $display("XPROP PASS: control outputs known at every edge after both resets, %0d output beats and %0d acknowledges with known data",
               outputs_seen, acks_seen);
    end else begin
      $display("XPROP FAIL: %0d unknown or ungated outputs", failures);
      $error("unknown outputs");
    end
    $finish;
  end

endmodule
