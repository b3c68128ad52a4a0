package fxi_model_pkg;

  // CONSTANTS
  localparam bit [31:0] ID_VALUE = 32'h4658_4901;
  localparam int PIPELINE_CYCLES = 8;
  localparam int FOLD_CYCLES = 8;
  localparam int MEMBERS = 4;
  localparam int TABLE_ENTRIES = 64;
  localparam int MAX_RULES = 12;
  localparam int SPACING_RESET = 1023;
  localparam int PLL_DIV_RESET = 10;
  localparam bit [63:0] SUBSTITUTE_BITS = 64'h0000_FFFF_FFFF_0000;
  localparam bit [4:0] NO_SLOT = 5'd31;

  typedef bit [65:0] block_t;
  typedef bit [63:0] payload_t;

  typedef struct packed {
    bit       overhead;
    bit [2:0] blk;
    bit [4:0] frame;
    bit [4:0] slot;
  } tag_t;

  // One delay line entry: both lanes of one input cycle with at least one valid
  typedef struct packed {
    longint       cycle;
    bit [1:0]     valid;
    tag_t [1:0]   tag;
    block_t [1:0] data;
  } entry_t;

  typedef struct packed {
    bit        enable;
    bit [4:0]  frame;
    bit        any_frame;
    bit [2:0]  blk;
    bit        xor_op;
    bit        bad_crc;
    bit        substitute;
    bit [63:0] mask;
    bit [63:0] value;
  } rule_t;

  typedef struct packed {
    bit        has_last;
    bit [2:0]  last_blk;
    bit [4:0]  last_frame;
    longint    last_cycle;
    bit        touched;
    bit        bad;
    bit [1:0]  chain;       // tagged blocks of the current frame in the CRC: 1 after block 0, 2 after block 1
    payload_t  sent0;
    payload_t  sent1;
    bit [15:0] mismatches;
  } engine_state_t;

  // REGISTER MAP
  typedef enum int {
    REG_UNMAPPED,
    REG_ID,
    REG_PLL_DIV,
    REG_PLL_STATUS,
    REG_BRIDGE_STATUS,
    REG_SCRATCH,
    REG_CORE_SCRATCH,
    REG_TIME_NOW,
    REG_MF_TIME,
    REG_RULE_COUNT,
    REG_DELAY,
    REG_SPACING,
    REG_STATUS,
    REG_GROUP,
    REG_PHY_NUMBER,
    REG_CRC_ERRORS,
    REG_MISMATCHES,
    REG_LOCK_LOSSES,
    REG_SLOT_BREAKS,
    REG_PHY_MAP,
    REG_RULE_CTRL,
    REG_RULE_MASK_LO,
    REG_RULE_MASK_HI,
    REG_RULE_VALUE_LO,
    REG_RULE_VALUE_HI,
    REG_CAL_TABLE,
    REG_SUB_TABLE
  } reg_kind_e;

  typedef struct packed {
    reg_kind_e kind;
    int        member;
    int        index;
    bit        core;
    bit        writable;
  } reg_decode_t;

  function automatic reg_decode_t decode_address(bit [15:0] address, int rules_per_member);
    reg_decode_t result;
    bit [11:0] offset;
    result = '{kind: REG_UNMAPPED, member: 0, index: 0, core: 1'b0, writable: 1'b0};
    offset = address[11:0];
    if (address < 16'h1000) begin
      case (address)
        16'h0000: result.kind = REG_ID;
        16'h0001: begin result.kind = REG_PLL_DIV; result.writable = 1'b1; end
        16'h0002: result.kind = REG_PLL_STATUS;
        16'h0003: result.kind = REG_BRIDGE_STATUS;
        16'h0004: begin result.kind = REG_SCRATCH; result.writable = 1'b1; end
        default: result.kind = REG_UNMAPPED;
      endcase
      return result;
    end
    result.core = 1'b1;
    if (address < 16'h2000) begin
      if (offset == 12'h000) begin
        result.kind = REG_CORE_SCRATCH;
        result.writable = 1'b1;
      end else if (offset == 12'h001) begin
        result.kind = REG_TIME_NOW;
      end else if (offset >= 12'h002 && offset <= 12'h005) begin
        result.kind = REG_MF_TIME;
        result.index = offset - 12'h002;
      end else if (offset == 12'h006) begin
        result.kind = REG_RULE_COUNT;
      end
      return result;
    end
    if (address >= 16'h6000) begin
      return result;
    end
    result.member = (address - 16'h2000) >> 12;
    if (offset == 12'h000) begin
      result.kind = REG_DELAY;
      result.writable = 1'b1;
    end else if (offset == 12'h001) begin
      result.kind = REG_SPACING;
      result.writable = 1'b1;
    end else if (offset == 12'h002) begin
      result.kind = REG_STATUS;
    end else if (offset == 12'h003) begin
      result.kind = REG_GROUP;
    end else if (offset == 12'h004) begin
      result.kind = REG_PHY_NUMBER;
    end else if (offset == 12'h005) begin
      result.kind = REG_CRC_ERRORS;
    end else if (offset == 12'h006) begin
      result.kind = REG_MISMATCHES;
    end else if (offset == 12'h007) begin
      result.kind = REG_LOCK_LOSSES;
    end else if (offset >= 12'h008 && offset <= 12'h00F) begin
      result.kind = REG_PHY_MAP;
      result.index = offset - 12'h008;
    end else if (offset == 12'h010) begin
      result.kind = REG_SLOT_BREAKS;
    end else if (offset >= 12'h100 && offset < 12'h100 + 8 * rules_per_member && offset[2:0] <= 3'd4) begin
      result.index = (offset - 12'h100) >> 3;
      result.writable = 1'b1;
      case (offset[2:0])
        3'd0: result.kind = REG_RULE_CTRL;
        3'd1: result.kind = REG_RULE_MASK_LO;
        3'd2: result.kind = REG_RULE_MASK_HI;
        3'd3: result.kind = REG_RULE_VALUE_LO;
        default: result.kind = REG_RULE_VALUE_HI;
      endcase
    end else if (offset >= 12'h200 && offset < 12'h240) begin
      result.kind = REG_CAL_TABLE;
      result.index = offset - 12'h200;
    end else if (offset >= 12'h300 && offset < 12'h340) begin
      result.kind = REG_SUB_TABLE;
      result.index = offset - 12'h300;
      result.writable = 1'b1;
    end
    return result;
  endfunction

  function automatic bit [9:0] spacing_stored(bit [31:0] data);
    return (data[9:0] < 10'd2) ? 10'd2 : data[9:0];
  endfunction

  // RULE WORDS
  function automatic rule_t rule_write(rule_t rule, reg_kind_e kind, bit [31:0] data);
    rule_t result;
    result = rule;
    case (kind)
      REG_RULE_CTRL: begin
        result.enable = data[0];
        result.frame = data[5:1];
        result.any_frame = data[6];
        result.blk = data[9:7];
        result.xor_op = data[10];
        result.bad_crc = data[11];
        result.substitute = data[12] && (data[9:7] == 3'd1);
      end
      REG_RULE_MASK_LO: result.mask[31:0] = data;
      REG_RULE_MASK_HI: result.mask[63:32] = data;
      REG_RULE_VALUE_LO: result.value[31:0] = data;
      REG_RULE_VALUE_HI: result.value[63:32] = data;
      default: ;
    endcase
    return result;
  endfunction

  function automatic bit [31:0] rule_read(rule_t rule, reg_kind_e kind);
    case (kind)
      REG_RULE_CTRL: return {19'd0, rule.substitute, rule.bad_crc, rule.xor_op, rule.blk,
                             rule.any_frame, rule.frame, rule.enable};
      REG_RULE_MASK_LO: return rule.mask[31:0];
      REG_RULE_MASK_HI: return rule.mask[63:32];
      REG_RULE_VALUE_LO: return rule.value[31:0];
      REG_RULE_VALUE_HI: return rule.value[63:32];
      default: return 32'd0;
    endcase
  endfunction

  // BLOCK FIELDS
  function automatic bit is_pattern(block_t block);
    return block[1:0] == 2'b01 && block[9:2] == 8'h4B && block[37:34] == 4'h5;
  endfunction

  // Bits enter in transmission order, payload bit 0 of block 0 first
  function automatic bit [15:0] crc16(payload_t block0, payload_t block1, bit [47:0] block2);
    bit [175:0] bits;
    bit [15:0] crc;
    bit feedback;
    bits = {block2, block1, block0};
    crc = 16'h0000;
    for (int i = 0; i < 176; i++) begin
      feedback = bits[i] ^ crc[15];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000);
    end
    return crc;
  endfunction

  // FRAMER
  class fxi_framer_model;
    localparam int SEARCH = 0;
    localparam int CONFIRM = 1;
    localparam int LOCKED = 2;

    int unsigned spacing;           // the spacing that the position count uses
    int unsigned spacing_written;   // the SPACING register
    bit          spacing_pending;   // a write under frame lock waits for the next block 0 position
    int unsigned segment;
    int unsigned frame_blocks;
    int          state;
    int unsigned count;
    int          miss_run;
    bit          mf_lock;
    bit          omf_reference;
    int          frame;
    bit          frame_tagged;

    bit          c_bit;
    bit          rpf;
    bit [19:0]   group;
    bit [7:0]    phy_number;
    bit [255:0]  phy_map;
    bit [15:0]   crc_errors;
    bit [15:0]   lock_losses;
    payload_t    received0;
    payload_t    received1;

    bit          table_write;       // set by push for the block that writes the decoded table
    int          table_frame;
    bit [27:0]   table_a;
    bit [27:0]   table_b;
    bit          multiframe_start;  // set by push for a tagged block 0 of frame 0

    function new();
      reset();
    endfunction

    function void reset();
      spacing = SPACING_RESET;
      spacing_written = SPACING_RESET;
      spacing_pending = 1'b0;
      segment = 20 * spacing + 1;
      frame_blocks = 8 * segment;
      state = SEARCH;
      count = 0;
      miss_run = 0;
      mf_lock = 1'b0;
      omf_reference = 1'b0;
      frame = 0;
      frame_tagged = 1'b0;
      c_bit = 1'b0;
      rpf = 1'b0;
      group = '0;
      phy_number = '0;
      phy_map = '0;
      crc_errors = '0;
      lock_losses = '0;
      received0 = '0;
      received1 = '0;
      table_write = 1'b0;
      table_frame = 0;
      table_a = '0;
      table_b = '0;
      multiframe_start = 1'b0;
    endfunction

    // Under frame lock the write waits for the next block 0 position; otherwise the search restarts.
    function void write_spacing(bit [31:0] data);
      spacing_written = spacing_stored(data);
      if (state == LOCKED) begin
        spacing_pending = 1'b1;
      end else begin
        use_written_spacing();
        state = SEARCH;
      end
    endfunction

    function void use_written_spacing();
      spacing = spacing_written;
      segment = 20 * spacing + 1;
      frame_blocks = 8 * segment;
      spacing_pending = 1'b0;
      mf_lock = 1'b0;
      frame_tagged = 1'b0;
    endfunction

    function bit frame_lock();
      return state == LOCKED;
    endfunction

    function bit [31:0] status();
      return {28'd0, rpf, c_bit, mf_lock, frame_lock()};
    endfunction

    function void start_frame(bit pattern, payload_t payload);
      if (pattern) begin
        miss_run = 0;
        if (!mf_lock) begin
          if (payload[9] != omf_reference) begin
            mf_lock = 1'b1;
            frame = payload[9] ? 16 : 0;
            frame_tagged = 1'b1;
          end else begin
            frame_tagged = 1'b0;
          end
        end else begin
          frame = (frame + 1) % 32;
          if (payload[9] != (frame >= 16)) begin
            mf_lock = 1'b0;
            omf_reference = payload[9];
            frame_tagged = 1'b0;
          end else begin
            frame_tagged = 1'b1;
          end
        end
      end else begin
        frame_tagged = 1'b0;
        if (mf_lock) begin
          frame = (frame + 1) % 32;
        end
        miss_run++;
        if (miss_run == 2) begin
          state = SEARCH;
          mf_lock = 1'b0;
          lock_losses++;
        end
      end
    endfunction

    function void decode(int blk, payload_t payload);
      case (blk)
        0: begin
          c_bit = payload[8];
          rpf = payload[10];
          group = payload[31:12];
          received0 = payload;
          multiframe_start = (frame == 0);
        end
        1: begin
          phy_number = payload[15:8];
          phy_map[8 * frame +: 8] = payload[7:0];
          received1 = payload;
          table_write = 1'b1;
          table_frame = frame;
          table_a = {4'h0, payload[7:0], payload[31:16]};
          table_b = {4'h0, payload[7:0], payload[47:32]};
        end
        2: begin
          if (crc16(received0, received1, payload[47:0]) != payload[63:48]) begin
            crc_errors++;
          end
        end
        default: ;
      endcase
    endfunction

    // One valid block in stream order; returns its overhead and slot tags
    function tag_t push(block_t block);
      tag_t result;
      bit pattern;
      payload_t payload;
      result = '0;
      result.slot = NO_SLOT;
      pattern = is_pattern(block);
      payload = block[65:2];
      table_write = 1'b0;
      multiframe_start = 1'b0;
      case (state)
        SEARCH: begin
          if (pattern) begin
            state = CONFIRM;
            count = 0;
          end
        end
        CONFIRM: begin
          count++;
          if (count == frame_blocks) begin
            if (pattern) begin
              state = LOCKED;
              count = 0;
              miss_run = 0;
              mf_lock = 1'b0;
              omf_reference = payload[9];
              frame_tagged = 1'b0;
            end else begin
              state = SEARCH;
            end
          end
        end
        default: begin
          count++;
          if (count == frame_blocks) begin
            count = 0;
          end
          if (count == 0 && spacing_pending) begin
            // The held write: both locks drop and the search restarts at this block.
            use_written_spacing();
            state = pattern ? CONFIRM : SEARCH;
            return result;
          end
          if (count == 0) begin
            start_frame(pattern, payload);
          end
          if (state == LOCKED && frame_tagged && (count % segment) == 0) begin
            // Decode first: under Verilator 5.046 the call cleared a tag assigned before it.
            decode(count / segment, payload);
            result = '{overhead: 1'b1, blk: 3'(count / segment), frame: 5'(frame), slot: NO_SLOT};
          end
          if (state == LOCKED && (count % segment) != 0) begin
            result.slot = 5'(((count % segment) - 1) % 20);
          end
        end
      endcase
      return result;
    endfunction
  endclass

  // DELAY LINE
  // Entries are numbered in write order; the fill count is next_write - oldest.
  class fxi_delay_model;
    longint next_write;
    longint oldest;
    int     delay;

    function new();
      next_write = 0;
      oldest = 0;
      delay = 0;
    endfunction

    function fxi_delay_model copy();
      fxi_delay_model result;
      result = new();
      result.next_write = next_write;
      result.oldest = oldest;
      result.delay = delay;
      return result;
    endfunction

    function int fill();
      return int'(next_write - oldest);
    endfunction

    // A write cycle; returns the index of the entry sent, or -1
    function longint write();
      longint sent;
      sent = -1;
      if (fill() == delay) begin
        sent = oldest;
        oldest++;
      end
      next_write++;
      return sent;
    endfunction

    function void set_delay(int value);
      delay = value;
      if (fill() > value) begin
        oldest = next_write - value;
      end
    endfunction

    function void restart();
      oldest = next_write;
      delay = 0;
    endfunction
  endclass

  // SLOT CHECK
  // Sent entries in order, lane 0 first. A block without a slot counts as slot 19, so the next
  // slot is 0. An entry counts at most one break.
  function automatic bit [4:0] slot_after(bit [4:0] slot);
    return (slot < 5'd19) ? slot + 5'd1 : 5'd0;
  endfunction

  class fxi_slot_model;
    bit [4:0]  expected;
    bit [15:0] breaks;

    function new();
      expected = 5'd0;
      breaks = '0;
    endfunction

    function void push(bit [1:0] valid, bit [4:0] slot [2]);
      bit broken;
      broken = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        if (valid[lane]) begin
          if (slot[lane] != NO_SLOT && slot[lane] != expected) broken = 1'b1;
          expected = slot_after(slot[lane]);
        end
      end
      if (broken && breaks != 16'hFFFF) breaks++;
    endfunction
  endclass

  // ENGINE CONFIGURATION
  class fxi_config;
    int        rules_per_member;
    rule_t     rule [MAX_RULES];
    bit [27:0] substitute [TABLE_ENTRIES];
    bit        substitute_known [TABLE_ENTRIES];
    longint    first_cycle;   // core cycles in which this version may take effect
    longint    last_cycle;

    function new(int rules);
      rules_per_member = rules;
      foreach (rule[r]) rule[r] = '0;
      foreach (substitute[e]) begin
        substitute[e] = '0;
        substitute_known[e] = 1'b0;
      end
      first_cycle = 0;
      last_cycle = 0;
    endfunction

    function fxi_config copy();
      fxi_config result;
      result = new(rules_per_member);
      result.rule = rule;
      result.substitute = substitute;
      result.substitute_known = substitute_known;
      result.first_cycle = first_cycle;
      result.last_cycle = last_cycle;
      return result;
    endfunction

    function void clear_rules();
      foreach (rule[r]) rule[r] = '0;
    endfunction
  endclass

  function automatic engine_state_t engine_reset_state();
    engine_state_t state;
    state = '0;
    return state;
  endfunction

  // ENGINE
  // One tagged block leaving at the given cycle; data blocks never come here
  function automatic block_t engine_apply(inout engine_state_t state, input block_t block,
                                          input tag_t tag, input longint cycle,
                                          input fxi_config settings, output bit expected);
    bit [2:0] next_blk;
    bit [4:0] next_frame;
    payload_t payload;
    payload_t force_mask;
    payload_t force_value;
    payload_t xor_mask;
    payload_t cover_overwrite;
    payload_t value_overwrite;
    payload_t cover_xor;
    payload_t covered;
    bit matched;
    bit matched_bad;
    rule_t rule;
    bit [15:0] crc;
    bit follows;
    bit [1:0] chain;

    next_blk = (state.last_blk == 3'd7) ? 3'd0 : state.last_blk + 3'd1;
    next_frame = (state.last_blk == 3'd7) ? state.last_frame + 5'd1 : state.last_frame;
    follows = state.has_last && tag.blk == next_blk && tag.frame == next_frame;
    expected = follows && (cycle - state.last_cycle) >= FOLD_CYCLES;
    state.has_last = 1'b1;
    state.last_blk = tag.blk;
    state.last_frame = tag.frame;
    state.last_cycle = cycle;
    chain = state.chain;
    if (tag.blk == 3'd0) begin
      state.touched = 1'b0;
      state.bad = 1'b0;
      state.chain = 2'd1;
    end else if (tag.blk == 3'd1 && follows && chain == 2'd1) begin
      state.chain = 2'd2;
    end else begin
      state.chain = 2'd0;
    end
    payload = block[65:2];
    if (!expected) begin
      state.mismatches++;
    end else begin
      // FOLD
      force_mask = '0;
      force_value = '0;
      xor_mask = '0;
      matched = 1'b0;
      matched_bad = 1'b0;
      for (int r = 0; r < settings.rules_per_member; r++) begin
        rule = settings.rule[r];
        if (rule.enable && rule.blk == tag.blk && (rule.any_frame || rule.frame == tag.frame)) begin
          matched = 1'b1;
          matched_bad |= rule.bad_crc;
          if (rule.xor_op) begin
            cover_overwrite = '0;
            value_overwrite = '0;
            cover_xor = rule.mask;
          end else begin
            cover_overwrite = rule.mask;
            value_overwrite = rule.value;
            cover_xor = '0;
          end
          if (rule.substitute && tag.blk == 3'd1) begin
            cover_overwrite |= SUBSTITUTE_BITS;
            cover_xor &= ~SUBSTITUTE_BITS;
            value_overwrite[31:16] = settings.substitute[2 * tag.frame][15:0];
            value_overwrite[47:32] = settings.substitute[2 * tag.frame + 1][15:0];
          end
          covered = cover_overwrite | cover_xor;
          force_mask = (force_mask & ~covered) | cover_overwrite;
          force_value = (force_value & ~covered) | (value_overwrite & cover_overwrite);
          xor_mask = (xor_mask & ~covered) | (rule.value & cover_xor);
        end
      end
      payload = ((payload & ~force_mask) | force_value) ^ xor_mask;
    end

    // CRC
    if (expected && tag.blk <= 3'd2 && matched) begin
      state.touched = 1'b1;
      state.bad |= matched_bad;
    end
    if (tag.blk == 3'd0) state.sent0 = payload;
    if (tag.blk == 3'd1) state.sent1 = payload;
    if (tag.blk == 3'd2 && follows && chain == 2'd2 && state.touched) begin
      crc = crc16(state.sent0, state.sent1, payload[47:0]);
      payload[63:48] = state.bad ? ~crc : crc;
    end
    return {payload, block[1:0]};
  endfunction

endpackage
