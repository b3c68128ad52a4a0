// Register decode, counters and table access of one member.
module fxi_member_regs #(
  parameter int RULES_PER_MEMBER = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic         bus_err,
  output logic [31:0]  bus_rdata,
  output logic [6:0]   delay,
  output logic [9:0]   spacing,
  output logic         spacing_write,
  output logic         rule_write,
  output logic [RULES_PER_MEMBER-1:0] rule_select,
  output logic [4:0]   word_select,
  output logic [31:0]  rule_write_data,
  input  logic [31:0]  rule_read_data,
  input  logic         frame_lock,
  input  logic         multiframe_lock,
  input  logic         c_bit,
  input  logic         rpf_bit,
  input  logic [19:0]  group_number,
  input  logic [7:0]   phy_number,
  input  logic [255:0] phy_map,
  input  logic         crc_error,
  input  logic         mismatch,
  input  logic         lock_loss,
  input  logic         slot_break,
  input  logic         framer_cal_write,
  input  logic [5:0]   framer_cal_address,
  input  logic [27:0]  framer_cal_data,
  input  logic         engine_sub_read,
  input  logic [5:0]   engine_sub_address,
  output logic         cal_enable,
  output logic         cal_write,
  output logic [5:0]   cal_address,
  output logic [27:0]  cal_data,
  input  logic [27:0]  cal_read_data,
  output logic         sub_enable,
  output logic         sub_write,
  output logic [5:0]   sub_address,
  output logic [27:0]  sub_data,
  input  logic [27:0]  sub_read_data
);

  // REQUEST REGISTER
  // The request is held here until the next one, which comes only after the response, so table accesses wait on these fields.
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [RULES_PER_MEMBER-1:0] request_rule;   // one-hot, empty beyond the last rule
  logic [4:0]  request_word;                    // one-hot, empty for offsets 5 to 7
  logic        request_clock;

  fxi_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (bus_req | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (rst) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_rule <= '0;
      request_word <= '0;
    end else begin
      request_write <= bus_write;
      request_address <= bus_addr;
      request_data <= bus_wdata;
      for (int r = 0; r < RULES_PER_MEMBER; r++) begin
        request_rule[r] <= bus_addr[7:3] == 5'(r);
      end
      for (int w = 0; w < 5; w++) begin
        request_word[w] <= bus_addr[2:0] == 3'(w);
      end
    end
  end

  // DECODE
  logic is_basic;
  logic is_rule;
  logic is_cal;
  logic is_sub;
  logic is_slot;
  logic is_table;
  logic mapped;
  logic immediate;

  assign is_basic = request_address[11:4] == 8'h00;
  assign is_rule = (request_address[11:8] == 4'h1) & (|request_rule) & (|request_word);
  assign is_cal = request_address[11:6] == 6'h08;
  assign is_sub = request_address[11:6] == 6'h0C;
  assign is_slot = request_address == 12'h010;
  assign is_table = is_sub | (is_cal & ~request_write);
  assign mapped = is_basic | is_rule | is_cal | is_sub | is_slot;
  assign immediate = is_basic | is_rule | is_slot | (is_cal & request_write);

  logic delay_write;

  assign delay_write = request & request_write & is_basic & (request_address[3:0] == 4'd0);
  assign spacing_write = request & request_write & is_basic & (request_address[3:0] == 4'd1);
  assign rule_write = request & request_write & is_rule;
  assign rule_select = request_rule;
  assign word_select = request_word;
  assign rule_write_data = request_data;

  // DELAY AND SPACING
  always_ff @(posedge clk) begin
    if (rst) begin
      delay <= 7'd0;
      spacing <= 10'd1023;
    end else begin
      if (delay_write) begin
        delay <= request_data[6:0];
      end
      if (spacing_write) begin
        spacing <= (request_data[9:1] == 9'd0) ? 10'd2 : request_data[9:0];
      end
    end
  end

  // COUNTERS
  logic [15:0] crc_errors;
  logic [15:0] mismatches;
  logic [15:0] lock_losses;
  logic        crc_errors_clock;
  logic        mismatches_clock;
  logic        lock_losses_clock;

  fxi_clock_gate u_crc_errors_gate (
    .clk         (clk),
    .enable      (crc_error | rst),
    .test_enable (scan_en),
    .gated_clk   (crc_errors_clock)
  );

  fxi_clock_gate u_mismatches_gate (
    .clk         (clk),
    .enable      (mismatch | rst),
    .test_enable (scan_en),
    .gated_clk   (mismatches_clock)
  );

  fxi_clock_gate u_lock_losses_gate (
    .clk         (clk),
    .enable      (lock_loss | rst),
    .test_enable (scan_en),
    .gated_clk   (lock_losses_clock)
  );

  always_ff @(posedge crc_errors_clock) begin
    if (rst) begin
      crc_errors <= '0;
    end else begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge mismatches_clock) begin
    if (rst) begin
      mismatches <= '0;
    end else begin
      mismatches <= mismatches + 16'd1;
    end
  end

  always_ff @(posedge lock_losses_clock) begin
    if (rst) begin
      lock_losses <= '0;
    end else begin
      lock_losses <= lock_losses + 16'd1;
    end
  end

  // Unlike the other counters, SLOT_BREAKS saturates, so that a reading of zero always means that no break was seen.
  logic [15:0] slot_breaks;
  logic        slot_breaks_clock;

  fxi_clock_gate u_slot_breaks_gate (
    .clk         (clk),
    .enable      (slot_break | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_breaks_clock)
  );

  always_ff @(posedge slot_breaks_clock) begin
    if (rst) begin
      slot_breaks <= '0;
    end else begin
      slot_breaks <= slot_breaks + {15'd0, ~&slot_breaks};
    end
  end

  // TABLE ACCESS
  // The framer's writes and the engine's reads go first, and a register access waits for a free cycle.
  logic pending;
  logic returning;
  logic cal_access;
  logic sub_access;

  assign cal_access = pending & ~is_sub & ~framer_cal_write;
  assign sub_access = pending & is_sub & ~engine_sub_read;

  assign cal_enable = framer_cal_write | cal_access;
  assign cal_write = framer_cal_write;
  assign cal_address = framer_cal_write ? framer_cal_address : request_address[5:0];
  assign cal_data = framer_cal_data;

  assign sub_enable = engine_sub_read | sub_access;
  assign sub_write = sub_access & request_write;
  assign sub_address = engine_sub_read ? engine_sub_address : request_address[5:0];
  assign sub_data = request_data[27:0];

  // RESPONSE
  // Register reads answer one cycle after decode, so that the rule bank can register its read data.
  logic [31:0] register_data;
  logic        decoded;

  always_comb begin
    case (request_address[3:0])
      4'd0:    register_data = {25'd0, delay};
      4'd1:    register_data = {22'd0, spacing};
      4'd2:    register_data = {28'd0, rpf_bit, c_bit, multiframe_lock, frame_lock};
      4'd3:    register_data = {12'd0, group_number};
      4'd4:    register_data = {24'd0, phy_number};
      4'd5:    register_data = {16'd0, crc_errors};
      4'd6:    register_data = {16'd0, mismatches};
      4'd7:    register_data = {16'd0, lock_losses};
      default: register_data = phy_map[32*request_address[2:0] +: 32];
    endcase
    if (is_rule) begin
      register_data = rule_read_data;
    end
    if (is_slot) begin
      register_data = {16'd0, slot_breaks};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      decoded <= 1'b0;
      pending <= 1'b0;
      returning <= 1'b0;
      bus_ack <= 1'b0;
      bus_err <= 1'b0;
      bus_rdata <= '0;
    end else begin
      request <= bus_req;
      decoded <= request;
      pending <= (request & is_table) | (pending & ~cal_access & ~sub_access);
      returning <= (cal_access | sub_access) & ~request_write;
      bus_ack <= (decoded & immediate) | ((cal_access | sub_access) & request_write) | returning;
      bus_err <= decoded & ~mapped;
      if (returning) begin
        bus_rdata <= {4'd0, is_sub ? sub_read_data : cal_read_data};
      end else begin
        bus_rdata <= register_data;
      end
    end
  end

endmodule
