// One member PHY of the group: framer, delay line, corruption engine, tables and registers.
module fxi_member #(
  parameter int RULES_PER_MEMBER = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [131:0] rx_data,
  input  logic [1:0]   rx_valid,
  output logic [131:0] tx_data,
  output logic [1:0]   tx_valid,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic         bus_err,
  output logic [31:0]  bus_rdata,
  output logic         mf_start
);

  // FRAMER
  logic [6:0]   delay;
  logic [9:0]   spacing;
  logic         spacing_write;
  logic         write_next;
  logic [131:0] entry_data;
  logic [1:0]   entry_valid;
  logic [9:0]   entry_slot;
  logic [1:0]   entry_overhead;
  logic [5:0]   entry_block;
  logic [9:0]   entry_frame;
  logic         frame_lock;
  logic         multiframe_lock;
  logic         c_bit;
  logic         rpf_bit;
  logic [19:0]  group_number;
  logic [7:0]   phy_number;
  logic [255:0] phy_map;
  logic         crc_error;
  logic         lock_loss;
  logic         framer_cal_write;
  logic [5:0]   framer_cal_address;
  logic [27:0]  framer_cal_data;

  fxi_framer u_framer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .spacing          (spacing),
    .spacing_write    (spacing_write),
    .write_next       (write_next),
    .entry_data       (entry_data),
    .entry_valid      (entry_valid),
    .entry_slot       (entry_slot),
    .entry_overhead   (entry_overhead),
    .entry_block      (entry_block),
    .entry_frame      (entry_frame),
    .frame_lock       (frame_lock),
    .multiframe_lock  (multiframe_lock),
    .c_bit            (c_bit),
    .rpf_bit          (rpf_bit),
    .group_number     (group_number),
    .phy_number       (phy_number),
    .phy_map          (phy_map),
    .crc_error        (crc_error),
    .lock_loss        (lock_loss),
    .multiframe_start (mf_start),
    .cal_write        (framer_cal_write),
    .cal_address      (framer_cal_address),
    .cal_data         (framer_cal_data)
  );

  // DELAY LINE
  logic [131:0] line_data;
  logic [1:0]   line_valid;
  logic [1:0]   line_overhead;
  logic [5:0]   line_block;
  logic [9:0]   line_frame;
  logic         slot_break;

  fxi_delay_line u_delay_line (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .delay          (delay),
    .write_next     (write_next),
    .entry_data     (entry_data),
    .entry_valid    (entry_valid),
    .entry_slot     (entry_slot),
    .entry_overhead (entry_overhead),
    .entry_block    (entry_block),
    .entry_frame    (entry_frame),
    .out_data       (line_data),
    .out_valid      (line_valid),
    .out_overhead   (line_overhead),
    .out_block      (line_block),
    .out_frame      (line_frame),
    .slot_break     (slot_break)
  );

  // CORRUPTION ENGINE
  logic        rule_write;
  logic [RULES_PER_MEMBER-1:0] rule_select;
  logic [4:0]  word_select;
  logic [31:0] rule_write_data;
  logic [31:0] rule_read_data;
  logic        mismatch;
  logic        engine_sub_read;
  logic [5:0]  engine_sub_address;
  logic [27:0] sub_read_data;

  fxi_corrupt #(
    .RULES_PER_MEMBER (RULES_PER_MEMBER)
  ) u_corrupt (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_data            (line_data),
    .in_valid           (line_valid),
    .in_overhead        (line_overhead),
    .in_block           (line_block),
    .in_frame           (line_frame),
    .tx_data            (tx_data),
    .tx_valid           (tx_valid),
    .rule_write         (rule_write),
    .rule_select        (rule_select),
    .word_select        (word_select),
    .rule_write_data    (rule_write_data),
    .rule_read_data     (rule_read_data),
    .mismatch           (mismatch),
    .substitute_read    (engine_sub_read),
    .substitute_address (engine_sub_address),
    .substitute_client  (sub_read_data[15:0])
  );

  // REGISTERS
  logic        cal_enable;
  logic        cal_write;
  logic [5:0]  cal_address;
  logic [27:0] cal_data;
  logic [27:0] cal_read_data;
  logic        sub_enable;
  logic        sub_write;
  logic [5:0]  sub_address;
  logic [27:0] sub_data;

  fxi_member_regs #(
    .RULES_PER_MEMBER (RULES_PER_MEMBER)
  ) u_registers (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_err            (bus_err),
    .bus_rdata          (bus_rdata),
    .delay              (delay),
    .spacing            (spacing),
    .spacing_write      (spacing_write),
    .rule_write         (rule_write),
    .rule_select        (rule_select),
    .word_select        (word_select),
    .rule_write_data    (rule_write_data),
    .rule_read_data     (rule_read_data),
    .frame_lock         (frame_lock),
    .multiframe_lock    (multiframe_lock),
    .c_bit              (c_bit),
    .rpf_bit            (rpf_bit),
    .group_number       (group_number),
    .phy_number         (phy_number),
    .phy_map            (phy_map),
    .crc_error          (crc_error),
    .mismatch           (mismatch),
    .lock_loss          (lock_loss),
    .slot_break         (slot_break),
    .framer_cal_write   (framer_cal_write),
    .framer_cal_address (framer_cal_address),
    .framer_cal_data    (framer_cal_data),
    .engine_sub_read    (engine_sub_read),
    .engine_sub_address (engine_sub_address),
    .cal_enable         (cal_enable),
    .cal_write          (cal_write),
    .cal_address        (cal_address),
    .cal_data           (cal_data),
    .cal_read_data      (cal_read_data),
    .sub_enable         (sub_enable),
    .sub_write          (sub_write),
    .sub_address        (sub_address),
    .sub_data           (sub_data),
    .sub_read_data      (sub_read_data)
  );

  // TABLES
  fxi_table_64x28 u_cal_table (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (cal_enable),
    .write       (cal_write),
    .address     (cal_address),
    .write_data  (cal_data),
    .read_data   (cal_read_data)
  );

  fxi_table_64x28 u_sub_table (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sub_enable),
    .write       (sub_write),
    .address     (sub_address),
    .write_data  (sub_data),
    .read_data   (sub_read_data)
  );

endmodule
