module ptu_regs (
  input             cfg_clk,
  input             rst_async_n,
  input             rst_n,
  input             stage_rst_n,

  input             reg_req,
  input             reg_write,
  input      [5:0]  reg_addr,
  input      [31:0] reg_wdata,
  output            reg_ack,
  output reg [31:0] reg_rdata,

  output            commit_req,
  input             commit_ack,
  input      [4:0]  core_status,

  output reg [31:0] in_scale,
  output reg [31:0] out_scale,
  output reg [31:0] epsilon,
  output reg [15:0] tiles,
  output reg        reuse
);

  localparam CTRL      = 4'd0;
  localparam STATUS    = 4'd1;
  localparam IN_SCALE  = 4'd2;
  localparam OUT_SCALE = 4'd3;
  localparam EPSILON   = 4'd4;
  localparam TILES     = 4'd5;
  localparam LAYER     = 4'd6;

  // crossings from the core
  wire       ack_seen;
  wire [4:0] status;

  ptu_sync2 u_ack_sync (
    .clk (cfg_clk),
    .d   (commit_ack),
    .q   (ack_seen)
  );

  ptu_sync2 #(.WIDTH(5)) u_status_sync (
    .clk (cfg_clk),
    .d   (core_status),
    .q   (status)
  );

  // access handshake
  // accesses also wait for the reset stage of the staged values, which is released one edge after the rest,
  // so that a write in the first cycle after reset is not lost
  reg        ack;
  wire       access = reg_req & ~ack & stage_rst_n;
  wire       write = access & reg_write;
  wire [3:0] index = reg_addr[5:2];
  reg        request;
  wire       in_flight = request | ack_seen;
  wire       stage_write = write & ~in_flight;

  always @(posedge cfg_clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= access;
  end

  assign reg_ack = ack & rst_async_n & rst_n;

  // commit request, four-phase with the core
  always @(posedge cfg_clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (ack_seen)
      request <= 1'b0;
    else if (write && index == CTRL && reg_wdata[0] && !in_flight)
      request <= 1'b1;
  end

  // the asynchronous stage withdraws the request as the reset pin falls, so that a core reset that ends
  // first cannot capture a commit that the register reset is about to clear
  assign commit_req = request & rst_async_n;

  // staged values
  reg [7:0] layer_number;

  always @(posedge cfg_clk) begin
    if (!stage_rst_n) begin
      in_scale <= 32'h3f80_0000;
      out_scale <= 32'h3f80_0000;
      epsilon <= 32'h3727_c5ac;
      tiles <= 16'd1;
      layer_number <= 8'd0;
      reuse <= 1'b0;
    end else if (stage_write) begin
      if (index == IN_SCALE)
        in_scale <= reg_wdata;
      if (index == OUT_SCALE)
        out_scale <= reg_wdata;
      if (index == EPSILON)
        epsilon <= reg_wdata;
      if (index == TILES)
        tiles <= reg_wdata[15:0];
      if (index == LAYER) begin
        layer_number <= reg_wdata[7:0];
        reuse <= reg_wdata[8];
      end
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (index)
      CTRL:      read_value = {31'd0, in_flight};
      STATUS:    read_value = {27'd0, status};
      IN_SCALE:  read_value = in_scale;
      OUT_SCALE: read_value = out_scale;
      EPSILON:   read_value = epsilon;
      TILES:     read_value = {16'd0, tiles};
      LAYER:     read_value = {23'd0, reuse, layer_number};
      default:   read_value = 32'd0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (!rst_n)
      reg_rdata <= 32'd0;
    else if (access && !reg_write)
      reg_rdata <= read_value;
  end

endmodule
