module rule_gates (
  input        core_clk,
  input        rst_n,
  input        commit_req,
  input [31:0] staged_in_scale,
  input [31:0] staged_out_scale,
  input [31:0] staged_epsilon,
  input [15:0] staged_tiles,
  input        staged_reuse,
  input        loaded,
  input        token_out
);

  // the layer control as written, behind its clock gates, and the copy with enables
  wire [119:0] gated;
  wire [119:0] enabled;

  ptu_layer_ctl u_gated (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .commit_req       (commit_req),
    .commit_ack       (gated[0]),
    .staged_in_scale  (staged_in_scale),
    .staged_out_scale (staged_out_scale),
    .staged_epsilon   (staged_epsilon),
    .staged_tiles     (staged_tiles),
    .staged_reuse     (staged_reuse),
    .loaded           (loaded),
    .token_out        (token_out),
    .active           (gated[1]),
    .pending          (gated[2]),
    .layer_start      (gated[3]),
    .layer_reuse      (gated[4]),
    .in_scale         (gated[36:5]),
    .out_scale        (gated[68:37]),
    .epsilon          (gated[100:69]),
    .tiles            (gated[116:101])
  );

  ptu_layer_ctl_enable u_enabled (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .commit_req       (commit_req),
    .commit_ack       (enabled[0]),
    .staged_in_scale  (staged_in_scale),
    .staged_out_scale (staged_out_scale),
    .staged_epsilon   (staged_epsilon),
    .staged_tiles     (staged_tiles),
    .staged_reuse     (staged_reuse),
    .loaded           (loaded),
    .token_out        (token_out),
    .active           (enabled[1]),
    .pending          (enabled[2]),
    .layer_start      (enabled[3]),
    .layer_reuse      (enabled[4]),
    .in_scale         (enabled[36:5]),
    .out_scale        (enabled[68:37]),
    .epsilon          (enabled[100:69]),
    .tiles            (enabled[116:101])
  );

  assign gated[119:117] = 3'd0;
  assign enabled[119:117] = 3'd0;

  always @*
    assert(gated == enabled);

endmodule
