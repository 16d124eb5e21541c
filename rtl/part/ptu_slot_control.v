module ptu_slot_control (
  input            core_clk,
  input            rst_n,
  input            start,
  input            up,
  input            down,
  input            hidden_select,
  input            first,
  input            token_valid,

  output           up_read_0,
  output           up_read_1,
  output     [7:0] up_address,
  output           down_read,
  output     [7:0] down_address,
  output           hidden_read,
  output           hidden_read_select,
  output     [7:0] hidden_read_address,

  output reg       capture_up_0,
  output reg       capture_up_1,
  output reg       capture_down,
  output reg       capture_hidden_0,
  output reg       capture_hidden_1,
  output reg [2:0] hidden_byte_index,

  output reg       select_down_next,
  output reg       select_bank_next,
  output reg       first_next,
  output reg       hold_next,

  output reg       drain_valid,
  output reg [2:0] drain_group,

  output           parameter_read,
  output     [5:0] parameter_address,
  output reg       capture_parameter,
  output reg [3:0] feed_unit,
  output reg       feed_valid,

  output reg [4:0] write_token,
  output reg       write_select,
  output reg [1:0] write_round
);

  // slot state
  reg [4:0] token;
  reg       slot_select;

  always @(posedge core_clk) begin
    if (start) begin
      token <= first ? 5'd0 : token + 5'd1;
      slot_select <= hidden_select;
    end
  end

  // down phase, one element a cycle from slot cycle 1
  reg       down_run;
  reg [7:0] down_count;

  always @(posedge core_clk) begin
    if (!rst_n)
      down_run <= 1'b0;
    else if (start)
      down_run <= down;
    else if (down_count == 8'd255)
      down_run <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (start)
      down_count <= 8'd0;
    else if (down_run)
      down_count <= down_count + 8'd1;
  end

  assign down_read = down_run;
  assign down_address = down_count;
  assign hidden_read = down_run && down_count[2:0] == 3'd0;
  assign hidden_read_select = !slot_select;
  assign hidden_read_address = {token, down_count[5:3]};

  // up phase, one element for each token byte after an up start
  reg       up_armed;
  reg [8:0] up_count;
  wire      up_strobe = up_armed && token_valid;
  reg       up_read;
  reg       up_bank;
  reg [7:0] up_element;

  always @(posedge core_clk) begin
    if (!rst_n)
      up_armed <= 1'b0;
    else if (start)
      up_armed <= up;
    else if (up_strobe && up_count == 9'd511)
      up_armed <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (start)
      up_count <= 9'd0;
    else if (up_strobe)
      up_count <= up_count + 9'd1;
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      up_read <= 1'b0;
    else
      up_read <= up_strobe;
  end

  always @(posedge core_clk) begin
    up_bank <= up_count[8];
    up_element <= up_count[7:0];
  end

  assign up_read_0 = up_read && !up_bank;
  assign up_read_1 = up_read && up_bank;
  assign up_address = up_element;

  // the round's hidden words go where the slot of its last byte says,
  // because the last round of a slot finishes inside the next one
  always @(posedge core_clk) begin
    if (up_strobe && up_count[6:0] == 7'd127) begin
      write_token <= token;
      write_select <= slot_select;
      write_round <= up_count[8:7];
    end
  end

  // element flags from the address cycle to the accumulator
  wire       address_valid = up_read || down_run;
  wire       address_first = down_run ? down_count[5:0] == 6'd0 : up_element[6:0] == 7'd0;
  wire       address_last = down_run ? down_count[5:0] == 6'd63 : up_element[6:0] == 7'd127;
  reg        read_last;
  reg        read_down;
  reg        read_first;
  reg  [2:0] read_byte;
  reg        macro_last;
  reg        macro_down;
  reg        macro_first;
  reg        lane_last;
  reg        lane_down;
  reg        product_down;
  reg        sum_last;
  reg        sum_down;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      macro_last <= 1'b0;
      lane_last <= 1'b0;
      hold_next <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      read_last <= address_valid && address_last;
      macro_last <= read_last;
      lane_last <= macro_last;
      hold_next <= lane_last;
      sum_last <= hold_next;
    end
  end

  always @(posedge core_clk) begin
    read_down <= down_run;
    read_first <= address_first;
    read_byte <= down_count[2:0];
    macro_down <= read_down;
    macro_first <= read_first;
    hidden_byte_index <= read_byte;
    lane_down <= macro_down;
    first_next <= macro_first;
    product_down <= lane_down;
    sum_down <= product_down;
  end

  always @(posedge core_clk) begin
    select_down_next <= down_run;
    select_bank_next <= up_bank;
  end

  always @(posedge core_clk) begin
    capture_up_0 <= up_read_0;
    capture_up_1 <= up_read_1;
    capture_down <= down_read;
    capture_hidden_0 <= hidden_read && !hidden_read_select;
    capture_hidden_1 <= hidden_read && hidden_read_select;
  end

  // drain of a down round, four sums a cycle
  always @(posedge core_clk) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else if (sum_last && sum_down)
      drain_valid <= 1'b1;
    else if (drain_group == 3'd7)
      drain_valid <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (sum_last && sum_down)
      drain_group <= 3'd0;
    else if (drain_valid)
      drain_group <= drain_group + 3'd1;
  end

  // feed of an up round, one unit every two cycles so that a finished
  // hidden word can wait one cycle for a read
  reg       feed_run;
  reg [4:0] feed_count;

  always @(posedge core_clk) begin
    if (!rst_n)
      feed_run <= 1'b0;
    else if (sum_last && !sum_down)
      feed_run <= 1'b1;
    else if (feed_count == 5'd31)
      feed_run <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (sum_last && !sum_down)
      feed_count <= 5'd0;
    else if (feed_run)
      feed_count <= feed_count + 5'd1;
  end

  assign parameter_read = feed_run && !feed_count[0];
  assign parameter_address = {write_round, feed_count[4:1]};

  reg feed_read;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      feed_read <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      feed_read <= parameter_read;
      feed_valid <= feed_read;
    end
  end

  always @(posedge core_clk) begin
    capture_parameter <= parameter_read;
    feed_unit <= feed_count[4:1];
  end

endmodule
