module ptu_weight_loader (
  input          core_clk,
  input          scan_en,
  input          load_start,
  input          beat_valid,
  input  [127:0] beat_data,
  output         write_gate_0,
  output         write_gate_1,
  output         write_value_0,
  output         write_value_1,
  output         write_down_0,
  output         write_down_1,
  output         write_parameter,
  output [7:0]   write_address,
  output [5:0]   parameter_address,
  output [255:0] parameter_data
);

  // a beat that comes with the load start is beat 0
  reg  [10:0] beat_count;
  wire [10:0] beat = load_start ? 11'd0 : beat_count;
  wire        write = beat_valid && beat < 11'd1664;

  always @(posedge core_clk) begin
    if (load_start || write)
      beat_count <= beat + {10'd0, write};
  end

  assign write_gate_0 = write && beat[10:8] == 3'd0;
  assign write_gate_1 = write && beat[10:8] == 3'd1;
  assign write_value_0 = write && beat[10:8] == 3'd2;
  assign write_value_1 = write && beat[10:8] == 3'd3;
  assign write_down_0 = write && beat[10:8] == 3'd4;
  assign write_down_1 = write && beat[10:8] == 3'd5;
  assign write_address = beat[7:0];

  // the parameter macro has no write mask, so the even beat waits for its odd half
  wire        stage = write && beat[10:8] == 3'd6 && !beat[0];
  wire        staging_clk;
  reg [127:0] staging;

  ptu_clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      (stage),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always @(posedge staging_clk) begin
    staging <= beat_data;
  end

  assign write_parameter = write && beat[10:8] == 3'd6 && beat[0];
  assign parameter_address = beat[6:1];
  assign parameter_data = {beat_data, staging};

endmodule
