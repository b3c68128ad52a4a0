// Overhead framer of one member: frame and multiframe lock, block tags and overhead decoding.
module fxi_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [131:0] rx_data,
  input  logic [1:0]   rx_valid,
  input  logic [9:0]   spacing,
  input  logic         spacing_write,
  output logic         write_next,
  output logic [131:0] entry_data,
  output logic [1:0]   entry_valid,
  output logic [9:0]   entry_slot,
  output logic [1:0]   entry_overhead,
  output logic [5:0]   entry_block,
  output logic [9:0]   entry_frame,
  output logic         frame_lock,
  output logic         multiframe_lock,
  output logic         c_bit,
  output logic         rpf_bit,
  output logic [19:0]  group_number,
  output logic [7:0]   phy_number,
  output logic [255:0] phy_map,
  output logic         crc_error,
  output logic         lock_loss,
  output logic         multiframe_start,
  output logic         cal_write,
  output logic [5:0]   cal_address,
  output logic [27:0]  cal_data
);

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } mode_t;

  // Position fields describe the next valid block.
  typedef struct packed {
    mode_t      mode;
    logic       overhead;        // position is an overhead block
    logic [2:0] block;           // overhead block of the frame, 0 to 7
    logic [9:0] repetition;      // calendar repetition after the overhead block, 1 to spacing
    logic [4:0] slot;            // calendar slot, 0 to 19
    logic       missed;          // the last frame missed its pattern
    logic       frame_tagged;    // the current frame is tagged
    logic       multiframe;      // multiframe lock
    logic       omf_reference;
    logic [4:0] frame;
  } state_t;

  typedef struct packed {
    state_t     state;
    logic       overhead;
    logic [2:0] block;
    logic [4:0] frame;
    logic [4:0] slot;
    logic       lock_loss;
    logic       dropped;         // a held SPACING write dropped the locks at this block
  } step_t;

  // POSITION COUNT
  function automatic state_t advance(input state_t current, input logic [9:0] spacing_value);
    state_t next;
    next = current;
    if (current.overhead) begin
      next.overhead = 1'b0;
      next.slot = 5'd0;
      next.repetition = 10'd1;
    end else if (current.slot != 5'd19) begin
      next.slot = current.slot + 5'd1;
    end else if (current.repetition != spacing_value) begin
      next.slot = 5'd0;
      next.repetition = current.repetition + 10'd1;
    end else begin
      next.overhead = 1'b1;
      next.block = current.block + 3'd1;
    end
    return next;
  endfunction

  // ONE VALID BLOCK
  // A held SPACING write (drop) takes effect at the next block 0 position: the locks drop there
  // and the search restarts at that block.
  function automatic step_t step(input state_t current, input logic valid, input logic pattern, input logic omf, input logic [9:0] spacing_value, input logic drop);
    step_t      result;
    logic       frame_start;
    logic [4:0] next_frame;
    frame_start = current.overhead & (current.block == 3'd0);
    next_frame = current.frame + 5'd1;
    result.state = current;
    result.overhead = 1'b0;
    result.block = current.block;
    result.frame = current.frame;
    result.slot = 5'd31;
    result.lock_loss = 1'b0;
    result.dropped = 1'b0;
    if (valid) begin
      case (current.mode)
        SEARCH: begin
          if (pattern) begin
            result.state.mode = CONFIRM;
            result.state.overhead = 1'b0;
            result.state.block = 3'd0;
            result.state.slot = 5'd0;
            result.state.repetition = 10'd1;
          end
        end
        CONFIRM: begin
          result.state = advance(current, spacing_value);
          if (frame_start) begin
            if (pattern) begin
              result.state.mode = LOCKED;
              result.state.missed = 1'b0;
              result.state.frame_tagged = 1'b0;
              result.state.multiframe = 1'b0;
              result.state.omf_reference = omf;
            end else begin
              result.state.mode = SEARCH;
            end
          end
        end
        default: begin
          result.state = advance(current, spacing_value);
          if (frame_start & drop) begin
            result.dropped = 1'b1;
            result.state.mode = SEARCH;
            result.state.multiframe = 1'b0;
            result.state.frame_tagged = 1'b0;
            if (pattern) begin
              result.state.mode = CONFIRM;
              result.state.overhead = 1'b0;
              result.state.block = 3'd0;
              result.state.slot = 5'd0;
              result.state.repetition = 10'd1;
            end
          end else if (frame_start) begin
            result.state.frame = next_frame;
            if (!pattern) begin
              result.state.missed = 1'b1;
              result.state.frame_tagged = 1'b0;
              if (current.missed) begin
                result.state.mode = SEARCH;
                result.state.multiframe = 1'b0;
                result.lock_loss = 1'b1;
              end
            end else begin
              result.state.missed = 1'b0;
              if (!current.multiframe) begin
                result.state.multiframe = omf != current.omf_reference;
                result.state.frame_tagged = omf != current.omf_reference;
                result.state.frame = {omf, 4'd0};
              end else if (omf == next_frame[4]) begin
                result.state.frame_tagged = 1'b1;
              end else begin
                result.state.multiframe = 1'b0;
                result.state.frame_tagged = 1'b0;
                result.state.omf_reference = omf;
              end
            end
          end
          result.overhead = current.overhead & result.state.frame_tagged;
          result.frame = result.state.frame;
          result.slot = (current.overhead | result.dropped) ? 5'd31 : current.slot;
        end
      endcase
    end
    return result;
  endfunction

  // STAGE 1: RECEIVE
  logic [131:0] receive_data;
  logic [1:0]   receive_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      receive_data <= '0;
      receive_valid <= 2'd0;
    end else begin
      receive_data <= rx_data;
      receive_valid <= rx_valid;
    end
  end

  // STAGE 2: DETECT
  // The pattern is a control header, block type 0x4B and O code 0x5.
  logic [131:0] detect_data;
  logic [1:0]   detect_valid;
  logic [1:0]   detect_pattern;

  always_ff @(posedge clk) begin
    if (rst) begin
      detect_data <= '0;
      detect_valid <= 2'd0;
      detect_pattern <= 2'd0;
    end else begin
      detect_data <= receive_data;
      detect_valid <= receive_valid;
      for (int l = 0; l < 2; l++) begin
        detect_pattern[l] <= (receive_data[66*l +: 2] == 2'b01) & (receive_data[66*l+2 +: 8] == 8'h4B) & (receive_data[66*l+34 +: 4] == 4'h5);
      end
    end
  end

  assign write_next = |detect_valid;

  // STAGE 3: TAG
  state_t     state;
  step_t      lane0;
  step_t      lane1;
  state_t     state_next;
  logic       spacing_pending;     // a SPACING write taken under frame lock waits for the next block 0 position
  logic       spacing_pending_next;
  logic [9:0] spacing_held;        // the spacing of the frame in flight while a write waits
  logic [9:0] spacing_lane0;
  logic [9:0] spacing_lane1;
  logic       lane1_drop;

  assign spacing_lane0 = spacing_pending ? spacing_held : spacing;
  assign lane0 = step(state, detect_valid[0], detect_pattern[0], detect_data[11], spacing_lane0, spacing_pending);
  assign lane1_drop = spacing_pending & ~lane0.dropped;
  assign spacing_lane1 = lane1_drop ? spacing_held : spacing;
  assign lane1 = step(lane0.state, detect_valid[1], detect_pattern[1], detect_data[77], spacing_lane1, lane1_drop);

  // A SPACING write under frame lock is held until the next block 0 position, so the frame in flight
  // keeps its spacing and its tags; without frame lock it restarts the search at once.
  always_comb begin
    state_next = lane1.state;
    spacing_pending_next = lane1_drop & ~lane1.dropped;
    if (spacing_write) begin
      if (lane1.state.mode == LOCKED) begin
        spacing_pending_next = 1'b1;
      end else begin
        state_next.mode = SEARCH;
        state_next.multiframe = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_pending <= 1'b0;
      spacing_held <= '0;
    end else begin
      spacing_pending <= spacing_pending_next;
      if (!(lane1_drop & ~lane1.dropped)) begin
        spacing_held <= spacing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      entry_data <= '0;
      entry_valid <= 2'd0;
      entry_slot <= '0;
      entry_overhead <= 2'd0;
      entry_block <= '0;
      entry_frame <= '0;
    end else begin
      state <= state_next;
      entry_data <= detect_data;
      entry_valid <= detect_valid;
      entry_slot <= {lane1.slot, lane0.slot};
      entry_overhead <= {lane1.overhead, lane0.overhead};
      entry_block <= {lane1.block, lane0.block};
      entry_frame <= {lane1.frame, lane0.frame};
    end
  end

  assign frame_lock = state.mode == LOCKED;
  assign multiframe_lock = state.multiframe;

  // DECODE REGISTER
  // The tagged lane is selected into a register of its own, so the decoding below starts from flops.
  // A cycle holds at most one tagged block, since overhead blocks are at least 41 blocks apart.
  logic        tag_present;
  logic [2:0]  tag_block;
  logic [4:0]  tag_frame;
  logic [63:0] tagged_payload;
  logic [4:0]  tagged_frame;
  logic        tagged_block0;
  logic        tagged_block1;
  logic        tagged_block2;

  assign tag_present = |entry_overhead;
  assign tag_block = entry_overhead[1] ? entry_block[5:3] : entry_block[2:0];
  assign tag_frame = entry_overhead[1] ? entry_frame[9:5] : entry_frame[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tagged_payload <= '0;
      tagged_frame <= '0;
      tagged_block0 <= 1'b0;
      tagged_block1 <= 1'b0;
      tagged_block2 <= 1'b0;
      multiframe_start <= 1'b0;
    end else begin
      tagged_payload <= entry_overhead[1] ? entry_data[131:68] : entry_data[65:2];
      tagged_frame <= tag_frame;
      tagged_block0 <= tag_present & (tag_block == 3'd0);
      tagged_block1 <= tag_present & (tag_block == 3'd1);
      tagged_block2 <= tag_present & (tag_block == 3'd2);
      multiframe_start <= tag_present & (tag_block == 3'd0) & (tag_frame == 5'd0);
    end
  end

  logic block0_clock;
  logic block1_clock;

  fxi_clock_gate u_block0_gate (
    .clk         (clk),
    .enable      (tagged_block0 | rst),
    .test_enable (scan_en),
    .gated_clk   (block0_clock)
  );

  fxi_clock_gate u_block1_gate (
    .clk         (clk),
    .enable      (tagged_block1 | rst),
    .test_enable (scan_en),
    .gated_clk   (block1_clock)
  );

  always_ff @(posedge block0_clock) begin
    if (rst) begin
      c_bit <= 1'b0;
      rpf_bit <= 1'b0;
      group_number <= '0;
    end else begin
      c_bit <= tagged_payload[8];
      rpf_bit <= tagged_payload[10];
      group_number <= tagged_payload[31:12];
    end
  end

  always_ff @(posedge block1_clock) begin
    if (rst) begin
      phy_number <= '0;
    end else begin
      phy_number <= tagged_payload[15:8];
    end
  end

  // PHY MAP
  for (genvar f = 0; f < 32; f++) begin : g_phy_map
    logic       byte_clock;
    logic [7:0] map_byte;

    fxi_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tagged_block1 & (tagged_frame == 5'(f))) | rst),
      .test_enable (scan_en),
      .gated_clk   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      if (rst) begin
        map_byte <= '0;
      end else begin
        map_byte <= tagged_payload[7:0];
      end
    end

    assign phy_map[8*f +: 8] = map_byte;
  end

  // DECODED CALENDAR
  // Entry 2f is written from block 1 as it passes, and entry 2f+1 one cycle later from the held fields.
  logic        second_pending;
  logic [4:0]  second_frame;
  logic [23:0] second_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= tagged_block1;
    end
  end

  always_ff @(posedge block1_clock) begin
    if (rst) begin
      second_frame <= '0;
      second_entry <= '0;
    end else begin
      second_frame <= tagged_frame;
      second_entry <= {tagged_payload[7:0], tagged_payload[47:32]};
    end
  end

  assign cal_write = tagged_block1 | second_pending;
  assign cal_address = second_pending ? {second_frame, 1'b1} : {tagged_frame, 1'b0};
  assign cal_data = second_pending ? {4'd0, second_entry} : {4'd0, tagged_payload[7:0], tagged_payload[31:16]};

  // CRC CHECK
  logic [15:0] crc_state;
  logic [15:0] crc_after_block;
  logic [15:0] crc_after_field;
  logic        crc_state_clock;

  fxi_crc16 #(
    .WIDTH (64)
  ) u_crc_block (
    .crc_in  (tagged_block0 ? 16'd0 : crc_state),
    .data    (tagged_payload),
    .crc_out (crc_after_block)
  );

  fxi_crc16 #(
    .WIDTH (48)
  ) u_crc_field (
    .crc_in  (crc_state),
    .data    (tagged_payload[47:0]),
    .crc_out (crc_after_field)
  );

  fxi_clock_gate u_crc_state_gate (
    .clk         (clk),
    .enable      (tagged_block0 | tagged_block1 | rst),
    .test_enable (scan_en),
    .gated_clk   (crc_state_clock)
  );

  always_ff @(posedge crc_state_clock) begin
    if (rst) begin
      crc_state <= '0;
    end else begin
      crc_state <= crc_after_block;
    end
  end

  // EVENTS
  // The event strobes come from registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_error <= 1'b0;
      lock_loss <= 1'b0;
    end else begin
      crc_error <= tagged_block2 & (crc_after_field != tagged_payload[63:48]);
      lock_loss <= lane0.lock_loss | lane1.lock_loss;
    end
  end

endmodule
