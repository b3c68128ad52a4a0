// Corruption engine of one member: prediction, rule masks, CRC replacement and the transmit register.
module fxi_corrupt #(
  parameter int RULES_PER_MEMBER = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [131:0] in_data,
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_overhead,
  input  logic [5:0]   in_block,
  input  logic [9:0]   in_frame,
  output logic [131:0] tx_data,
  output logic [1:0]   tx_valid,
  input  logic         rule_write,
  input  logic [RULES_PER_MEMBER-1:0] rule_select,
  input  logic [4:0]   word_select,
  input  logic [31:0]  rule_write_data,
  output logic [31:0]  rule_read_data,
  output logic         mismatch,
  output logic         substitute_read,
  output logic [5:0]   substitute_address,
  input  logic [15:0]  substitute_client
);

  // PREDICTION
  logic       prediction_valid;
  logic [2:0] predicted_block;
  logic [4:0] predicted_frame;
  logic [2:0] fold_wait;      // cycles until the fold for the prediction is ready
  logic       seen;
  logic [2:0] seen_block;
  logic [4:0] seen_frame;
  logic       ready;
  logic [1:0] hit;
  logic       expected;
  logic       unexpected;

  assign seen = |in_overhead;
  assign seen_block = in_overhead[1] ? in_block[5:3] : in_block[2:0];
  assign seen_frame = in_overhead[1] ? in_frame[9:5] : in_frame[4:0];
  assign ready = prediction_valid & (fold_wait == 3'd0);
  assign hit[0] = in_overhead[0] & ready & (in_block[2:0] == predicted_block) & (in_frame[4:0] == predicted_frame);
  assign hit[1] = in_overhead[1] & ready & (in_block[5:3] == predicted_block) & (in_frame[9:5] == predicted_frame);
  assign expected = |hit;
  assign unexpected = seen & ~expected;

  // A block seen before fold_wait runs out is taken as unexpected, and the prediction restarts from it as from any other.
  always_ff @(posedge clk) begin
    if (rst) begin
      prediction_valid <= 1'b0;
      predicted_block <= 3'd0;
      predicted_frame <= 5'd0;
      fold_wait <= 3'd0;
    end else if (seen) begin
      prediction_valid <= 1'b1;
      predicted_block <= seen_block + 3'd1;
      predicted_frame <= seen_frame + {4'd0, seen_block == 3'd7};
      fold_wait <= 3'd7;
    end else if (fold_wait != 3'd0) begin
      fold_wait <= fold_wait - 3'd1;
    end
  end

  // SUBSTITUTE READ
  // Entries 2f and 2f+1 are read in the two cycles after block 0 of frame f has passed.
  logic [2:0]  substitute_phase;
  logic        substitute_low_clock;
  logic        substitute_high_clock;
  logic [15:0] substitute_low;
  logic [15:0] substitute_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      substitute_phase <= 3'd0;
    end else begin
      substitute_phase <= {substitute_phase[1:0], seen & (seen_block == 3'd0)};
    end
  end

  assign substitute_read = substitute_phase[0] | substitute_phase[1];
  assign substitute_address = {predicted_frame, substitute_phase[1]};

  fxi_clock_gate u_substitute_low_gate (
    .clk         (clk),
    .enable      (substitute_phase[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (substitute_low_clock)
  );

  fxi_clock_gate u_substitute_high_gate (
    .clk         (clk),
    .enable      (substitute_phase[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (substitute_high_clock)
  );

  always_ff @(posedge substitute_low_clock) begin
    if (rst) begin
      substitute_low <= '0;
    end else begin
      substitute_low <= substitute_client;
    end
  end

  always_ff @(posedge substitute_high_clock) begin
    if (rst) begin
      substitute_high <= '0;
    end else begin
      substitute_high <= substitute_client;
    end
  end

  // RULES AND FOLD
  logic [63:0] fold_force;
  logic [63:0] fold_value;
  logic        fold_match;
  logic        fold_bad_crc;

  fxi_rule_bank #(
    .RULES_PER_MEMBER (RULES_PER_MEMBER)
  ) u_rule_bank (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .write_enable       (rule_write),
    .rule_select        (rule_select),
    .word_select        (word_select),
    .write_data         (rule_write_data),
    .read_data          (rule_read_data),
    .predicted_block    (predicted_block),
    .predicted_frame    (predicted_frame),
    .substitute_clients ({substitute_high, substitute_low}),
    .fold_force         (fold_force),
    .fold_value         (fold_value),
    .fold_match         (fold_match),
    .fold_bad_crc       (fold_bad_crc)
  );

  // FRAME STATE FOR THE CRC
  // The CRC starts at every tagged block 0 and goes on through a tagged block 1 and a tagged block 2 that each
  // equal the prediction, expected or not, so the blocks 0 to 2 that it covers are the sent blocks of one frame.
  // A frame is touched by a rule that matched one of those blocks as an expected block, since only those are folded.
  logic follows;
  logic follows_block1;
  logic follows_block2;
  logic folded_match;
  logic folded_bad_crc;
  logic frame_chained;
  logic frame_touched;
  logic frame_bad_crc;

  assign follows = seen & prediction_valid & (seen_block == predicted_block) & (seen_frame == predicted_frame);
  assign follows_block1 = follows & (seen_block == 3'd1);
  assign follows_block2 = follows & (seen_block == 3'd2);
  assign folded_match = expected & fold_match;
  assign folded_bad_crc = expected & fold_bad_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_chained <= 1'b0;
      frame_touched <= 1'b0;
      frame_bad_crc <= 1'b0;
    end else if (seen) begin
      frame_chained <= follows_block1;
      frame_touched <= (follows_block1 & frame_touched) | folded_match;
      frame_bad_crc <= (follows_block1 & frame_bad_crc) | folded_bad_crc;
    end
  end

  // STAGE 6: APPLY
  // A sent entry keeps both blocks as received, the invalid one included, and a cycle that sends nothing carries zeros.
  logic [131:0] apply_data;
  logic [1:0]   apply_valid;
  logic         crc_lane;
  logic         crc_start;
  logic         crc_continue;
  logic         crc_replace;
  logic         crc_invert;

  for (genvar l = 0; l < 2; l++) begin : g_apply
    logic [63:0] payload;
    logic [63:0] corrupted;

    assign payload = in_data[66*l+2 +: 64];
    assign corrupted = (payload & ~fold_force) ^ fold_value;

    always_ff @(posedge clk) begin
      if (rst | ~(|in_valid)) begin
        apply_data[66*l +: 66] <= '0;
      end else begin
        apply_data[66*l +: 66] <= {hit[l] ? corrupted : payload, in_data[66*l +: 2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 2'd0;
      mismatch <= 1'b0;
      crc_lane <= 1'b0;
      crc_start <= 1'b0;
      crc_continue <= 1'b0;
      crc_replace <= 1'b0;
      crc_invert <= 1'b0;
    end else begin
      apply_valid <= in_valid;
      mismatch <= unexpected;
      crc_lane <= in_overhead[1];
      crc_start <= seen & (seen_block == 3'd0);
      crc_continue <= follows_block1;
      crc_replace <= follows_block2 & frame_chained & (frame_touched | folded_match);
      crc_invert <= frame_bad_crc | folded_bad_crc;
    end
  end

  // STAGE 7: CRC
  logic [63:0]  crc_payload;
  logic [15:0]  crc_state;
  logic [15:0]  crc_after_block;
  logic [15:0]  crc_after_field;
  logic [15:0]  crc_field;
  logic         crc_state_clock;
  logic [131:0] crc_data;
  logic [1:0]   crc_valid;

  assign crc_payload = crc_lane ? apply_data[131:68] : apply_data[65:2];

  fxi_crc16 #(
    .WIDTH (64)
  ) u_crc_block (
    .crc_in  (crc_start ? 16'd0 : crc_state),
    .data    (crc_payload),
    .crc_out (crc_after_block)
  );

  fxi_crc16 #(
    .WIDTH (48)
  ) u_crc_field (
    .crc_in  (crc_state),
    .data    (crc_payload[47:0]),
    .crc_out (crc_after_field)
  );

  fxi_clock_gate u_crc_state_gate (
    .clk         (clk),
    .enable      (crc_start | crc_continue | rst),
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

  assign crc_field = crc_after_field ^ {16{crc_invert}};

  for (genvar l = 0; l < 2; l++) begin : g_crc
    logic replace_lane;

    assign replace_lane = crc_replace & (crc_lane == 1'(l));

    always_ff @(posedge clk) begin
      if (rst) begin
        crc_data[66*l +: 66] <= '0;
      end else begin
        crc_data[66*l +: 66] <= {replace_lane ? crc_field : apply_data[66*l+50 +: 16], apply_data[66*l +: 50]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_valid <= 2'd0;
    end else begin
      crc_valid <= apply_valid;
    end
  end

  // STAGE 8: TRANSMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= '0;
      tx_valid <= 2'd0;
    end else begin
      tx_data <= crc_data;
      tx_valid <= crc_valid;
    end
  end

endmodule
