module ptu_part #(
  parameter LANES = 32
) (
  input          core_clk,
  input          rst_n,
  input          ctl_start,
  input          ctl_up,
  input          ctl_down,
  input          ctl_hsel,
  input          ctl_first,
  input          ctl_wload,
  input          tok_valid,
  input  [7:0]   tok_data,
  input          wt_valid,
  input  [127:0] wt_data,
  output         psum_valid,
  output [95:0]  psum_data,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  localparam GROUPS = LANES / 4;

  // port registers
  reg         reset_n;
  reg         start;
  reg         up;
  reg         down;
  reg         hidden_select;
  reg         first;
  reg         load_start;
  reg         token_valid;
  reg [7:0]   token_byte;
  reg         beat_valid;
  reg [127:0] beat_data;

  always @(posedge core_clk) begin
    reset_n <= rst_n;
    start <= ctl_start;
    up <= ctl_up;
    down <= ctl_down;
    hidden_select <= ctl_hsel;
    first <= ctl_first;
    load_start <= ctl_wload;
    token_valid <= tok_valid;
    token_byte <= tok_data;
    beat_valid <= wt_valid;
    beat_data <= wt_data;
  end

  // chains are stitched in layout
  assign scan_out = 4'd0;

  // control
  wire       up_read_0;
  wire       up_read_1;
  wire [7:0] up_address;
  wire       down_read;
  wire [7:0] down_address;
  wire       hidden_read;
  wire       hidden_read_select;
  wire [7:0] hidden_read_address;
  wire       capture_up_0;
  wire       capture_up_1;
  wire       capture_down;
  wire       capture_hidden_0;
  wire       capture_hidden_1;
  wire [2:0] hidden_byte_index;
  wire       select_down_next;
  wire       select_bank_next;
  wire       first_next;
  wire       hold_next;
  wire       drain_valid;
  wire [2:0] drain_group;
  wire       parameter_read;
  wire [5:0] parameter_address;
  wire       capture_parameter;
  wire [3:0] feed_unit;
  wire       feed_valid;
  wire [4:0] write_token;
  wire       write_select;
  wire [1:0] write_round;

  ptu_slot_control u_control (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .start               (start),
    .up                  (up),
    .down                (down),
    .hidden_select       (hidden_select),
    .first               (first),
    .token_valid         (token_valid),
    .up_read_0           (up_read_0),
    .up_read_1           (up_read_1),
    .up_address          (up_address),
    .down_read           (down_read),
    .down_address        (down_address),
    .hidden_read         (hidden_read),
    .hidden_read_select  (hidden_read_select),
    .hidden_read_address (hidden_read_address),
    .capture_up_0        (capture_up_0),
    .capture_up_1        (capture_up_1),
    .capture_down        (capture_down),
    .capture_hidden_0    (capture_hidden_0),
    .capture_hidden_1    (capture_hidden_1),
    .hidden_byte_index   (hidden_byte_index),
    .select_down_next    (select_down_next),
    .select_bank_next    (select_bank_next),
    .first_next          (first_next),
    .hold_next           (hold_next),
    .drain_valid         (drain_valid),
    .drain_group         (drain_group),
    .parameter_read      (parameter_read),
    .parameter_address   (parameter_address),
    .capture_parameter   (capture_parameter),
    .feed_unit           (feed_unit),
    .feed_valid          (feed_valid),
    .write_token         (write_token),
    .write_select        (write_select),
    .write_round         (write_round)
  );

  // weight load
  wire         write_gate_0;
  wire         write_gate_1;
  wire         write_value_0;
  wire         write_value_1;
  wire         write_down_0;
  wire         write_down_1;
  wire         write_parameter;
  wire [7:0]   write_address;
  wire [5:0]   write_parameter_address;
  wire [255:0] write_parameter_data;

  ptu_weight_loader u_loader (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .load_start        (load_start),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .write_gate_0      (write_gate_0),
    .write_gate_1      (write_gate_1),
    .write_value_0     (write_value_0),
    .write_value_1     (write_value_1),
    .write_down_0      (write_down_0),
    .write_down_1      (write_down_1),
    .write_parameter   (write_parameter),
    .write_address     (write_address),
    .parameter_address (write_parameter_address),
    .parameter_data    (write_parameter_data)
  );

  // weight memories
  wire [127:0] g0_rdata;
  wire [127:0] g1_rdata;
  wire [127:0] v0_rdata;
  wire [127:0] v1_rdata;
  wire [127:0] d0_rdata;
  wire [127:0] d1_rdata;

  ptu_sram_256x128 u_g0 (
    .clk   (core_clk),
    .ce    (up_read_0 || write_gate_0),
    .we    (write_gate_0),
    .addr  (write_gate_0 ? write_address : up_address),
    .wdata (beat_data),
    .rdata (g0_rdata)
  );

  ptu_sram_256x128 u_g1 (
    .clk   (core_clk),
    .ce    (up_read_1 || write_gate_1),
    .we    (write_gate_1),
    .addr  (write_gate_1 ? write_address : up_address),
    .wdata (beat_data),
    .rdata (g1_rdata)
  );

  ptu_sram_256x128 u_v0 (
    .clk   (core_clk),
    .ce    (up_read_0 || write_value_0),
    .we    (write_value_0),
    .addr  (write_value_0 ? write_address : up_address),
    .wdata (beat_data),
    .rdata (v0_rdata)
  );

  ptu_sram_256x128 u_v1 (
    .clk   (core_clk),
    .ce    (up_read_1 || write_value_1),
    .we    (write_value_1),
    .addr  (write_value_1 ? write_address : up_address),
    .wdata (beat_data),
    .rdata (v1_rdata)
  );

  ptu_sram_256x128 u_d0 (
    .clk   (core_clk),
    .ce    (down_read || write_down_0),
    .we    (write_down_0),
    .addr  (write_down_0 ? write_address : down_address),
    .wdata (beat_data),
    .rdata (d0_rdata)
  );

  ptu_sram_256x128 u_d1 (
    .clk   (core_clk),
    .ce    (down_read || write_down_1),
    .we    (write_down_1),
    .addr  (write_down_1 ? write_address : down_address),
    .wdata (beat_data),
    .rdata (d1_rdata)
  );

  // macro output registers, loaded only after a read
  wire         g0_clk;
  wire         g1_clk;
  wire         v0_clk;
  wire         v1_clk;
  wire         d0_clk;
  wire         d1_clk;
  reg  [127:0] g0_word;
  reg  [127:0] g1_word;
  reg  [127:0] v0_word;
  reg  [127:0] v1_word;
  reg  [127:0] d0_word;
  reg  [127:0] d1_word;

  ptu_clock_gate u_g0_gate (.clk(core_clk), .enable(capture_up_0), .test_enable(scan_en), .gated_clk(g0_clk));
  ptu_clock_gate u_g1_gate (.clk(core_clk), .enable(capture_up_1), .test_enable(scan_en), .gated_clk(g1_clk));
  ptu_clock_gate u_v0_gate (.clk(core_clk), .enable(capture_up_0), .test_enable(scan_en), .gated_clk(v0_clk));
  ptu_clock_gate u_v1_gate (.clk(core_clk), .enable(capture_up_1), .test_enable(scan_en), .gated_clk(v1_clk));
  ptu_clock_gate u_d0_gate (.clk(core_clk), .enable(capture_down), .test_enable(scan_en), .gated_clk(d0_clk));
  ptu_clock_gate u_d1_gate (.clk(core_clk), .enable(capture_down), .test_enable(scan_en), .gated_clk(d1_clk));

  always @(posedge g0_clk) begin
    g0_word <= g0_rdata;
  end

  always @(posedge g1_clk) begin
    g1_word <= g1_rdata;
  end

  always @(posedge v0_clk) begin
    v0_word <= v0_rdata;
  end

  always @(posedge v1_clk) begin
    v1_word <= v1_rdata;
  end

  always @(posedge d0_clk) begin
    d0_word <= d0_rdata;
  end

  always @(posedge d1_clk) begin
    d1_word <= d1_rdata;
  end

  // hidden memories
  wire        hidden_write;
  wire        hidden_write_memory;
  wire [7:0]  hidden_write_address;
  wire [63:0] hidden_write_data;
  wire [7:0]  hidden_address = hidden_read ? hidden_read_address : hidden_write_address;
  wire [63:0] h0_rdata;
  wire [63:0] h1_rdata;
  wire        h0_read = hidden_read && !hidden_read_select;
  wire        h1_read = hidden_read && hidden_read_select;
  wire        h0_write = hidden_write && !hidden_write_memory;
  wire        h1_write = hidden_write && hidden_write_memory;

  ptu_sram_256x64 u_h0 (
    .clk   (core_clk),
    .ce    (h0_read || h0_write),
    .we    (h0_write),
    .addr  (hidden_address),
    .wdata (hidden_write_data),
    .rdata (h0_rdata)
  );

  ptu_sram_256x64 u_h1 (
    .clk   (core_clk),
    .ce    (h1_read || h1_write),
    .we    (h1_write),
    .addr  (hidden_address),
    .wdata (hidden_write_data),
    .rdata (h1_rdata)
  );

  wire       h0_clk;
  wire       h1_clk;
  reg [63:0] h0_word;
  reg [63:0] h1_word;

  ptu_clock_gate u_h0_gate (.clk(core_clk), .enable(capture_hidden_0), .test_enable(scan_en), .gated_clk(h0_clk));
  ptu_clock_gate u_h1_gate (.clk(core_clk), .enable(capture_hidden_1), .test_enable(scan_en), .gated_clk(h1_clk));

  always @(posedge h0_clk) begin
    h0_word <= h0_rdata;
  end

  always @(posedge h1_clk) begin
    h1_word <= h1_rdata;
  end

  wire [63:0] hidden_word = hidden_read_select ? h1_word : h0_word;
  wire [7:0]  hidden_byte = hidden_word[8*hidden_byte_index +: 8];

  // parameter memory
  wire [255:0] p_rdata;
  wire         p_clk;
  reg  [111:0] p_word;

  ptu_sram_64x256 u_p (
    .clk   (core_clk),
    .ce    (parameter_read || write_parameter),
    .we    (write_parameter),
    .addr  (write_parameter ? write_parameter_address : parameter_address),
    .wdata (write_parameter_data),
    .rdata (p_rdata)
  );

  ptu_clock_gate u_p_gate (.clk(core_clk), .enable(capture_parameter), .test_enable(scan_en), .gated_clk(p_clk));

  always @(posedge p_clk) begin
    p_word <= p_rdata[111:0];
  end

  // token byte fanout, three stages to meet the lanes with the weights
  (* keep *) reg [7:0]  token_delay;
  (* keep *) reg [15:0] token_fan_2;
  (* keep *) reg [31:0] token_fan_4;

  always @(posedge core_clk) begin
    token_delay <= token_byte;
    token_fan_2 <= {token_delay, token_delay};
    token_fan_4 <= {token_fan_2[15:8], token_fan_2[15:8], token_fan_2[7:0], token_fan_2[7:0]};
  end

  // lanes, the first half on gate and D0 weights, the second on value and D1
  wire [32*LANES-1:0] hold;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam SLICE = 32 * (group % (GROUPS / 2));
      wire [31:0] up_word_0;
      wire [31:0] up_word_1;
      wire [31:0] down_word;

      if (group < GROUPS / 2) begin : g_gate
        assign up_word_0 = g0_word[SLICE +: 32];
        assign up_word_1 = g1_word[SLICE +: 32];
        assign down_word = d0_word[SLICE +: 32];
      end else begin : g_value
        assign up_word_0 = v0_word[SLICE +: 32];
        assign up_word_1 = v1_word[SLICE +: 32];
        assign down_word = d1_word[SLICE +: 32];
      end

      ptu_mac_group u_group (
        .core_clk         (core_clk),
        .scan_en          (scan_en),
        .select_down_next (select_down_next),
        .select_bank_next (select_bank_next),
        .first_next       (first_next),
        .hold_next        (hold_next),
        .up_word_0        (up_word_0),
        .up_word_1        (up_word_1),
        .down_word        (down_word),
        .token_byte       (token_fan_4[8*(group*4/GROUPS) +: 8]),
        .hidden_byte      (hidden_byte),
        .hold             (hold[128*group +: 128])
      );
    end
  endgenerate

  // partial sums, lanes 4m to 4m+3 in drain cycle m
  wire [127:0] drain_hold = hold[128*drain_group +: 128];
  reg          psum_valid_out;
  reg  [95:0]  psum_out;

  always @(posedge core_clk) begin
    if (!reset_n)
      psum_valid_out <= 1'b0;
    else
      psum_valid_out <= drain_valid;
  end

  always @(posedge core_clk) begin
    psum_out <= {drain_hold[119:96], drain_hold[87:64], drain_hold[55:32], drain_hold[23:0]};
  end

  assign psum_valid = psum_valid_out;
  assign psum_data = psum_out;

  // shared pipeline, gate sum of unit i from lane i and value sum from lane i+16
  reg [31:0] gate_sum;
  reg [31:0] value_sum;

  always @(posedge core_clk) begin
    gate_sum <= hold[32*feed_unit +: 32];
    value_sum <= hold[32*(feed_unit + LANES/2) +: 32];
  end

  wire       hidden_valid;
  wire [7:0] hidden_value;

  ptu_requant u_requant (
    .core_clk     (core_clk),
    .rst_n        (reset_n),
    .valid        (feed_valid),
    .gate_sum     (gate_sum),
    .value_sum    (value_sum),
    .gate_scale   (p_word[15:0]),
    .gate_bias    (p_word[47:16]),
    .value_scale  (p_word[63:48]),
    .value_bias   (p_word[95:64]),
    .multiplier   (p_word[111:96]),
    .hidden_valid (hidden_valid),
    .hidden       (hidden_value)
  );

  ptu_hidden_writer u_writer (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .hidden_valid  (hidden_valid),
    .hidden        (hidden_value),
    .write_token   (write_token),
    .write_select  (write_select),
    .write_round   (write_round),
    .hidden_read   (hidden_read),
    .write         (hidden_write),
    .write_memory  (hidden_write_memory),
    .write_address (hidden_write_address),
    .write_data    (hidden_write_data)
  );

endmodule
