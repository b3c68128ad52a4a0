// Skew delay line of one member, holding up to 127 entries of one cycle each in three register files.
module fxi_delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [6:0]   delay,
  input  logic         write_next,       // an entry enters the write register at the next edge
  input  logic [131:0] entry_data,
  input  logic [1:0]   entry_valid,
  input  logic [9:0]   entry_slot,
  input  logic [1:0]   entry_overhead,
  input  logic [5:0]   entry_block,
  input  logic [9:0]   entry_frame,
  output logic [131:0] out_data,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_overhead,
  output logic [5:0]   out_block,
  output logic [9:0]   out_frame,
  output logic         slot_break        // a sent entry with a slot tag that does not follow the one before
);

  localparam int KEPT = 152;   // entry bits that leave the line

  // POINTERS AND FILL
  // The fill count is clamped to the delay in every cycle, so a lower delay drops the oldest entries at once.
  logic       write_enable;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [6:0] fill;
  logic       fill_reached;
  logic       send;
  logic       bypass;

  assign write_enable = |entry_valid;
  assign fill_reached = fill >= delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 7'd0;
      read_address <= 7'd0;
      fill <= 7'd0;
      send <= 1'b0;
      bypass <= 1'b1;
    end else begin
      write_address <= write_address + {6'd0, write_enable};
      read_address <= write_address + {6'd0, write_enable} - delay;
      fill <= fill_reached ? delay : fill + {6'd0, write_next};
      send <= write_next & fill_reached;
      bypass <= delay == 7'd0;
    end
  end

  // ENTRY LAYOUT
  // Register file 0 holds the lane 0 payload, register file 1 the lane 1 payload, and register file 2 the rest.
  logic [63:0] write_word [3];
  logic [63:0] read_word  [3];

  assign write_word[0] = entry_data[65:2];
  assign write_word[1] = entry_data[131:68];
  assign write_word[2] = {30'd0, entry_slot, entry_frame, entry_block, entry_overhead, entry_valid, entry_data[67:66], entry_data[1:0]};

  for (genvar m = 0; m < 3; m++) begin : g_regfile
    fxi_regfile_128x64 u_regfile (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word[m]),
      .read_enable   (send & ~bypass),
      .read_address  (read_address),
      .read_data     (read_word[m])
    );
  end

  // BYPASS COPY AND READ REGISTERS
  // These data registers have no reset, because the send flags beside them decide whether they are used.
  logic [KEPT-1:0] bypass_first;
  logic [9:0]      bypass_slot;
  logic [KEPT-1:0] bypass_second;
  logic [KEPT-1:0] read_kept;
  logic [KEPT-1:0] selected;
  logic [1:0]      send_delayed;
  logic [1:0]      bypass_delayed;

  always_ff @(posedge clk) begin
    bypass_first <= {write_word[2][23:0], write_word[1], write_word[0]};
    bypass_slot <= entry_slot;
    bypass_second <= bypass_first;
    read_kept <= {read_word[2][23:0], read_word[1], read_word[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_delayed <= 2'd0;
      bypass_delayed <= 2'b11;
    end else begin
      send_delayed <= {send_delayed[0], send};
      bypass_delayed <= {bypass_delayed[0], bypass};
    end
  end

  // OUTPUT SELECT
  assign selected = bypass_delayed[1] ? bypass_second : read_kept;
  assign out_data = {selected[127:64], selected[131:130], selected[63:0], selected[129:128]};
  assign out_valid = selected[133:132] & {2{send_delayed[1]}};
  assign out_overhead = selected[135:134] & {2{send_delayed[1]}};
  assign out_block = selected[141:136];
  assign out_frame = selected[151:142];

  // SLOT CHECK
  // The slot tags skip the read registers and are taken from the memory word and the bypass copy
  // into a register of their own, so the check adds no load to the path towards the engine.
  logic [1:0] check_valid;
  logic [9:0] check_slot;
  logic [4:0] expected_slot;
  logic [4:0] lane1_expected;

  function automatic logic [4:0] slot_after(input logic [4:0] slot);
    return (slot < 5'd19) ? slot + 5'd1 : 5'd0;
  endfunction

  always_ff @(posedge clk) begin
    check_slot <= bypass_delayed[0] ? bypass_slot : read_word[2][33:24];
  end

  assign lane1_expected = check_valid[0] ? slot_after(check_slot[4:0]) : expected_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 2'd0;
      expected_slot <= 5'd0;
      slot_break <= 1'b0;
    end else begin
      check_valid <= (bypass_delayed[0] ? bypass_first[133:132] : read_word[2][5:4]) & {2{send_delayed[0]}};
      expected_slot <= check_valid[1] ? slot_after(check_slot[9:5]) : lane1_expected;
      slot_break <= (check_valid[0] & (check_slot[4:0] != 5'd31) & (check_slot[4:0] != expected_slot))
                  | (check_valid[1] & (check_slot[9:5] != 5'd31) & (check_slot[9:5] != lane1_expected));
    end
  end

endmodule
