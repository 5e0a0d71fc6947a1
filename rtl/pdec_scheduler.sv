// Pass scheduler

module pdec_scheduler #(
  parameter int LPG = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [1:0]      mode,
  input  logic [3:0]      code_stages,
  input  logic            half,
  output logic            pass_end,
  input  logic            leaf_ready,
  input  logic            surv_valid,
  input  logic [3:0][1:0] surv_parent,
  input  logic [3:0]      surv_bit,
  output logic [1:0]      sc_valid,
  output logic [1:0]      sc_info,
  output logic [1:0]      sc_bit,
  output logic            leaf_valid,
  output logic            leaf_frozen,
  output logic            chan_read_enable,
  output logic [6:0]      chan_read_addr,
  input  logic [63:0]     chan_read_data,
  output logic            bank_read_enable,
  output logic [5:0]      bank_read_addr,
  output logic [7:0]      bank_write_enable,
  output logic [5:0]      bank_write_addr,
  output logic            bank_write_offset,
  output logic [3:0]      pointer_stage,
  input  logic [3:0][1:0] pointer,
  output logic            bank_source,
  output logic            channel_source,
  output logic [3:0][1:0] group_column,
  output logic [3:0]      load_a,
  output logic [3:0]      load_b,
  output logic [2:0]      cross_stage,
  output logic [1:0]      cross_chunk,
  output logic [3:0]      compute,
  output logic            local_select,
  output logic            operand_offset,
  output logic [2:0]      local_stage,
  output logic [1:0]      local_chunk,
  output logic            g_select,
  output logic            stage_write,
  output logic [2:0]      write_stage,
  output logic [2:0]      write_chunk,
  output logic            leaf_write,
  output logic            own_write,
  output logic [3:0]      own_stage,
  output logic [3:0]      psum_read_stage,
  output logic [3:0]      psum_read_word,
  output logic [3:0][1:0] psum_column,
  output logic [3:0][1:0] psum_copy,
  output logic            psum_update,
  output logic [8:0]      psum_leaf,
  output logic [3:0][1:0] psum_decision,
  output logic [3:0][1:0] psum_source,
  output logic [1:0]      pair_frozen,
  input  logic [1:0]      pair_decision
);

  localparam int LOG_LPG = $clog2(LPG);
  localparam int LOG_CPW = 3 - LOG_LPG;

  localparam logic [2:0] KIND_TOP = 3'd0;
  localparam logic [2:0] KIND_BANK = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_STAGE = 3'd3;
  localparam logic [2:0] KIND_LEAF = 3'd4;

  // Word offset of a bank-held stage
  function automatic logic [5:0] stage_base(input logic [3:0] stage);
    case (stage)
      4'd8: stage_base = 6'd0;
      4'd7: stage_base = 6'd16;
      default: stage_base = 6'd24;
    endcase
  endfunction

  // Lowest set bit of a leaf index
  function automatic logic [3:0] trailing_zeros(input logic [9:0] value);
    trailing_zeros = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (value[b]) begin
        trailing_zeros = 4'(b);
      end
    end
  endfunction

  // Pass settings
  logic       running;
  logic       started;
  logic       list_mode;
  logic [1:0] log_width;
  logic [3:0] stages;
  logic       half_reg;

  // Walker
  logic       drain;
  logic [3:0] drain_count;
  logic [3:0] op_stage;
  logic       op_g;
  logic [8:0] leaf_index;
  logic [6:0] beat;
  logic [6:0] beat_last;
  logic [2:0] wait_count;

  logic [2:0] op_kind;
  logic       frozen_ready;
  logic [1:0] frozen_now;
  logic       issue;
  logic       op_last;
  logic [9:0] leaf_after;
  logic       pass_last;
  logic [3:0] next_stage;
  logic [6:0] next_beat_last;
  logic [2:0] wait_after;

  // Frozen-bit buffer, one entry per word parity
  logic [1:0][7:0] frozen_bits;
  logic [1:0]      frozen_valid;
  logic [1:0]      frozen_pending;
  logic [5:0]      word_now;
  logic            need_now;
  logic            need_next;
  logic            prefetch;
  logic [5:0]      prefetch_word;
  logic            consume;

  // Pipeline registers, read, crossbar, execute and write stages
  logic       r_valid;
  logic [2:0] r_kind;
  logic [3:0] r_stage;
  logic       r_g;
  logic [6:0] r_beat;
  logic [8:0] r_leaf;
  logic [1:0] r_frozen;
  logic       r_prefetch;
  logic       r_prefetch_parity;
  logic       x_valid;
  logic [2:0] x_kind;
  logic [3:0] x_stage;
  logic       x_g;
  logic [6:0] x_beat;
  logic [8:0] x_leaf;
  logic [1:0] x_frozen;
  logic       x_prefetch;
  logic       x_prefetch_parity;
  logic       e_valid;
  logic [2:0] e_kind;
  logic [3:0] e_stage;
  logic       e_g;
  logic [6:0] e_beat;
  logic [8:0] e_leaf;
  logic [1:0] e_frozen;
  logic [8:0] sort_leaf;

  logic [1:0] width_mask;
  logic [5:0] x_chunk_top;
  logic [1:0] x_target;
  logic [5:0] e_chunk_top;
  logic [1:0] e_target;
  logic [6:0] e_chunk_common;
  logic [7:0] write_enable_next;
  logic [5:0] write_addr_next;
  logic       write_offset_next;

  assign width_mask = 2'((1 << log_width) - 1);

  // Classify the current operation
  always_comb begin
    if (op_stage == stages - 4'd1) begin
      op_kind = KIND_TOP;
    end else if (op_stage >= 4'd6) begin
      op_kind = KIND_BANK;
    end else if (op_stage == 4'd5) begin
      op_kind = KIND_FILL;
    end else if (op_stage != 4'd0) begin
      op_kind = KIND_STAGE;
    end else begin
      op_kind = KIND_LEAF;
    end
  end

  // Look up the frozen bits of the next leaf
  assign word_now = leaf_index[8:3];
  assign frozen_ready = frozen_valid[leaf_index[3]];
  assign frozen_now[0] = frozen_bits[leaf_index[3]][leaf_index[2:0]];
  assign frozen_now[1] = frozen_bits[leaf_index[3]][leaf_index[2:0] | 3'd1];

  // Decide whether a beat goes out this cycle
  assign issue = running && started && !drain && wait_count == 3'd0 && (op_kind != KIND_LEAF || frozen_ready);
  assign op_last = beat == beat_last;
  assign consume = issue && op_kind == KIND_LEAF && leaf_index[2:0] == (list_mode ? 3'd7 : 3'd6);

  // Find the operation that follows this one
  assign leaf_after = 10'(leaf_index) + (list_mode ? 10'd1 : 10'd2);
  assign pass_last = op_stage == 4'd0 && leaf_after == 10'(1 << stages);
  assign next_stage = (op_stage != 4'd0) ? op_stage - 4'd1 : trailing_zeros(leaf_after);

  always_comb begin
    if (next_stage == stages - 4'd1) begin
      next_beat_last = 7'((1 << (stages - 4'(LOG_LPG))) - 1);
    end else if (next_stage >= 4'd6) begin
      next_beat_last = 7'((1 << (next_stage - 4'(LOG_LPG) - 4'(log_width))) - 1);
    end else if (next_stage == 4'd5) begin
      next_beat_last = 7'(32 / LPG - 1);
    end else if (32'(1 << next_stage) > LPG) begin
      next_beat_last = 7'((1 << (next_stage - 4'(LOG_LPG))) - 1);
    end else begin
      next_beat_last = 7'd0;
    end
  end

  // Wait for bank writes, or for the sorter after an information leaf
  always_comb begin
    if (op_stage >= 4'd6) begin
      wait_after = 3'd3;
    end else if (op_kind == KIND_LEAF && list_mode && !frozen_now[0]) begin
      wait_after = 3'd5;
    end else begin
      wait_after = 3'd0;
    end
  end

  // Step the walker
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      started <= 1'b0;
      drain <= 1'b0;
      drain_count <= 4'd0;
      list_mode <= 1'b0;
      log_width <= 2'd2;
      stages <= 4'd9;
      half_reg <= 1'b0;
      op_stage <= 4'd0;
      op_g <= 1'b0;
      leaf_index <= 9'd0;
      beat <= 7'd0;
      beat_last <= 7'd0;
      wait_count <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      started <= 1'b0;
      drain <= 1'b0;
      drain_count <= 4'd0;
      list_mode <= mode != 2'd0;
      log_width <= 2'd2 - mode;
      stages <= code_stages;
      half_reg <= half;
      op_stage <= code_stages - 4'd1;
      op_g <= 1'b0;
      leaf_index <= 9'd0;
      beat <= 7'd0;
      beat_last <= 7'((1 << (code_stages - 4'(LOG_LPG))) - 1);
      wait_count <= 3'd0;
    end else begin
      if (running && leaf_ready) begin
        started <= 1'b1;
      end
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      if (issue && !op_last) begin
        beat <= beat + 7'd1;
      end
      if (issue && op_last) begin
        beat <= 7'd0;
        if (pass_last) begin
          drain <= 1'b1;
          drain_count <= (list_mode && !frozen_now[0]) ? 4'd8 : 4'd4;
        end else begin
          op_stage <= next_stage;
          op_g <= op_stage == 4'd0;
          leaf_index <= (op_stage == 4'd0) ? leaf_after[8:0] : leaf_index;
          beat_last <= next_beat_last;
          wait_count <= wait_after;
        end
      end
      if (drain) begin
        if (drain_count == 4'd0) begin
          running <= 1'b0;
          drain <= 1'b0;
        end else begin
          drain_count <= drain_count - 4'd1;
        end
      end
    end
  end

  assign pass_end = drain && drain_count == 4'd0;

  // Prefetch frozen bits while the channel port is free
  assign need_now = !frozen_valid[word_now[0]] && !frozen_pending[word_now[0]];
  assign need_next = !frozen_valid[!word_now[0]] && !frozen_pending[!word_now[0]]
                     && (7'(word_now) + 7'd1 < 7'(1 << (stages - 4'd3)));
  assign prefetch = running && !drain && !(issue && op_kind == KIND_TOP) && (need_now || need_next);
  assign prefetch_word = need_now ? word_now : word_now + 6'd1;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      frozen_valid <= 2'b00;
      frozen_pending <= 2'b00;
    end else begin
      if (prefetch) begin
        frozen_pending[prefetch_word[0]] <= 1'b1;
      end
      if (x_prefetch) begin
        frozen_valid[x_prefetch_parity] <= 1'b1;
        frozen_pending[x_prefetch_parity] <= 1'b0;
      end
      if (consume) begin
        frozen_valid[leaf_index[3]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_prefetch) begin
      frozen_bits[x_prefetch_parity] <= chan_read_data[55:48];
    end
  end

  // Drive the read ports for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_read_enable <= 1'b0;
      chan_read_addr <= 7'd0;
      bank_read_enable <= 1'b0;
      bank_read_addr <= 6'd0;
    end else begin
      chan_read_enable <= (issue && op_kind == KIND_TOP) || prefetch;
      if (issue && op_kind == KIND_TOP) begin
        chan_read_addr <= {half_reg, 6'(beat >> (1 + LOG_CPW)) | (beat[0] ? 6'(1 << (stages - 4'd4)) : 6'd0)};
      end else if (prefetch) begin
        chan_read_addr <= {half_reg, prefetch_word};
      end
      bank_read_enable <= issue && (op_kind == KIND_BANK || op_kind == KIND_FILL);
      if (op_kind == KIND_BANK) begin
        bank_read_addr <= stage_base(op_stage + 4'd1) + 6'(beat >> LOG_CPW);
      end else begin
        bank_read_addr <= stage_base(4'd6) + 6'((beat >> log_width) >> LOG_CPW);
      end
    end
  end

  // Advance the control pipeline
  always_ff @(posedge clk) begin
    if (rst || start) begin
      r_valid <= 1'b0;
      r_prefetch <= 1'b0;
      x_valid <= 1'b0;
      x_prefetch <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      r_valid <= issue;
      r_prefetch <= prefetch;
      x_valid <= r_valid;
      x_prefetch <= r_prefetch;
      e_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_kind <= op_kind;
    r_stage <= op_stage;
    r_g <= op_g;
    r_beat <= beat;
    r_prefetch_parity <= prefetch_word[0];
    x_prefetch_parity <= r_prefetch_parity;
    r_leaf <= leaf_index;
    r_frozen <= frozen_now;
    x_kind <= r_kind;
    x_stage <= r_stage;
    x_g <= r_g;
    x_beat <= r_beat;
    x_leaf <= r_leaf;
    x_frozen <= r_frozen;
    e_kind <= x_kind;
    e_stage <= x_stage;
    e_g <= x_g;
    e_beat <= x_beat;
    e_leaf <= x_leaf;
    e_frozen <= x_frozen;
  end

  // Crossbar stage: operand loads and column selects
  assign x_chunk_top = 6'(x_beat >> 1);
  assign x_target = (x_stage >= 4'd6) ? x_chunk_top[1:0] & width_mask : 2'd0;
  assign pointer_stage = x_stage + 4'd1;
  assign bank_source = x_kind == KIND_BANK || x_kind == KIND_FILL;
  assign channel_source = x_kind == KIND_TOP;
  assign cross_stage = 3'(x_stage + 4'd1);
  assign cross_chunk = x_beat[1:0];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [1:0] path;
      logic [1:0] member;
      logic [1:0] home;
      path = 2'(g >> log_width);
      member = 2'(g) & width_mask;
      home = 2'(pointer[path] << log_width);
      load_a[g] = 1'b0;
      load_b[g] = 1'b0;
      group_column[g] = home;
      case (x_kind)
        KIND_TOP: begin
          load_a[g] = x_valid && !x_beat[0] && member == x_target;
          load_b[g] = x_valid && x_beat[0] && member == x_target;
        end
        KIND_BANK: begin
          load_a[g] = x_valid;
          load_b[g] = x_valid;
          group_column[g] = home | member;
        end
        KIND_FILL: begin
          load_a[g] = x_valid && member == 2'd0;
          load_b[g] = x_valid && member == 2'd0;
          group_column[g] = home | (x_beat[1:0] & width_mask);
        end
        default: begin
          load_a[g] = x_valid && x_g && member == 2'd0;
          load_b[g] = x_valid && x_g && member == 2'd0;
        end
      endcase
    end
  end

  // Execute stage: lane controls and partial-sum reads
  assign e_chunk_top = 6'(e_beat >> 1);
  assign e_target = (e_stage >= 4'd6) ? e_chunk_top[1:0] & width_mask : 2'd0;
  assign local_select = !e_g && (e_kind == KIND_STAGE || e_kind == KIND_LEAF);
  assign local_stage = 3'(e_stage + 4'd1);
  assign local_chunk = e_beat[1:0];
  assign g_select = e_g;
  assign stage_write = (e_kind == KIND_TOP && e_stage == 4'd5) || e_kind == KIND_FILL
                       || (e_kind == KIND_STAGE && e_stage >= 4'd2);
  assign write_stage = 3'(e_stage);
  assign write_chunk = (e_kind == KIND_TOP) ? 3'(e_chunk_top) : 3'(e_beat);
  assign leaf_write = e_kind == KIND_LEAF;
  assign own_write = e_valid && e_kind != KIND_LEAF;
  assign own_stage = e_stage;
  assign psum_read_stage = e_stage;

  always_comb begin
    case (e_kind)
      KIND_TOP: begin
        e_chunk_common = 7'(e_chunk_top);
        operand_offset = LOG_CPW != 0 && e_chunk_top[0];
      end
      KIND_BANK: begin
        e_chunk_common = 7'(e_beat << log_width);
        operand_offset = LOG_CPW != 0 && e_beat[0];
      end
      KIND_FILL: begin
        e_chunk_common = e_beat;
        operand_offset = LOG_CPW != 0 && ((e_beat >> log_width) & 7'd1) != 7'd0;
      end
      default: begin
        e_chunk_common = e_beat;
        operand_offset = 1'b0;
      end
    endcase
  end

  assign psum_read_word = 4'(e_chunk_common >> 2);

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [1:0] member;
      member = 2'(g) & width_mask;
      psum_copy[g] = 2'(g >> log_width);
      psum_column[g] = (e_kind == KIND_BANK) ? e_chunk_common[1:0] | member : e_chunk_common[1:0];
      case (e_kind)
        KIND_TOP: compute[g] = e_valid && e_beat[0] && member == e_target;
        KIND_BANK: compute[g] = e_valid;
        KIND_LEAF: compute[g] = e_valid && list_mode && member == 2'd0;
        default: compute[g] = e_valid && member == 2'd0;
      endcase
    end
  end

  // Decide leaves and update partial sums
  assign pair_frozen = e_frozen;

  always_comb begin
    psum_update = 1'b0;
    psum_leaf = e_leaf;
    for (int q = 0; q < 4; q++) begin
      psum_decision[q] = 2'b00;
      psum_source[q] = 2'(q);
    end
    if (surv_valid) begin
      psum_update = 1'b1;
      psum_leaf = sort_leaf;
      for (int q = 0; q < 4; q++) begin
        psum_decision[q] = {surv_bit[q] && sort_leaf[0], surv_bit[q]};
        psum_source[q] = surv_parent[q];
      end
    end else if (e_valid && e_kind == KIND_LEAF && !list_mode) begin
      psum_update = 1'b1;
      for (int q = 0; q < 4; q++) begin
        psum_decision[q] = {pair_decision[1], pair_decision[0] ^ pair_decision[1]};
      end
    end else if (e_valid && e_kind == KIND_LEAF && e_frozen[0]) begin
      psum_update = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      sc_valid <= 2'b00;
      leaf_valid <= 1'b0;
    end else begin
      sc_valid <= (e_valid && e_kind == KIND_LEAF && !list_mode) ? 2'b11 : 2'b00;
      leaf_valid <= e_valid && e_kind == KIND_LEAF && list_mode;
    end
  end

  always_ff @(posedge clk) begin
    sc_info <= ~e_frozen;
    sc_bit <= pair_decision;
    leaf_frozen <= e_frozen[0];
    if (e_valid && e_kind == KIND_LEAF) begin
      sort_leaf <= e_leaf;
    end
  end

  // Write stage: bank writes of the execute results
  always_comb begin
    logic [3:0] half_log;
    logic [6:0] chunk;
    logic [6:0] half_chunk;
    logic [6:0] column_chunk;
    logic       upper;
    write_enable_next = 8'd0;
    write_addr_next = 6'd0;
    write_offset_next = 1'b0;
    if (e_kind == KIND_TOP) begin
      half_log = e_stage - 4'd1 - 4'(LOG_LPG);
      chunk = 7'(e_chunk_top);
    end else begin
      half_log = e_stage - 4'd1 - 4'(LOG_LPG) - 4'(log_width);
      chunk = e_beat;
    end
    upper = ((chunk >> half_log) & 7'd1) != 7'd0;
    half_chunk = chunk & 7'((1 << half_log) - 1);
    column_chunk = (e_kind == KIND_TOP) ? half_chunk >> log_width : half_chunk;
    write_addr_next = stage_base(e_stage) + 6'(column_chunk >> LOG_CPW);
    write_offset_next = LOG_CPW != 0 && column_chunk[0];
    for (int g = 0; g < 4; g++) begin
      if (e_stage >= 4'd6 && compute[g] && (e_kind == KIND_TOP || e_kind == KIND_BANK)) begin
        write_enable_next[2 * g + (upper ? 1 : 0)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_enable <= 8'd0;
    end else begin
      bank_write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_addr <= write_addr_next;
    bank_write_offset <= write_offset_next;
  end

endmodule
