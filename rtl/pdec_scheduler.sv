// Pass scheduler

module pdec_scheduler #(
  parameter int GROUP_LANES = 8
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
  output logic            pick_local,
  output logic            pick_offset,
  output logic [2:0]      pick_stage,
  output logic [1:0]      pick_chunk,
  output logic [3:0]      compute_next,
  output logic            g_select_next,
  output logic            stage_write_next,
  output logic [2:0]      write_stage_next,
  output logic [2:0]      write_chunk_next,
  output logic            leaf_write_next,
  output logic            own_write,
  output logic [3:0]      own_stage,
  output logic [3:0]      psum_pick_stage,
  output logic [3:0]      psum_pick_word,
  output logic [3:0][1:0] psum_column_next,
  output logic [3:0][1:0] psum_copy_next,
  output logic            psum_update,
  output logic [8:0]      psum_leaf,
  output logic [3:0][1:0] psum_decision,
  output logic [3:0][1:0] psum_source,
  output logic [1:0]      pair_frozen,
  input  logic [1:0]      pair_decision
);

  localparam int LOG_GROUP_LANES = (GROUP_LANES == 4) ? 2 : 3;
  localparam int LOG_WORD_CHUNKS = 3 - LOG_GROUP_LANES;

  localparam logic [2:0] KIND_TOP = 3'd0;
  localparam logic [2:0] KIND_BANK = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_STAGE = 3'd3;
  localparam logic [2:0] KIND_LEAF = 3'd4;

  // Find the first word of a bank-held stage
  function automatic int stage_base(input logic [3:0] stage);
    case (stage)
      4'd8: return 0;
      4'd7: return 16;
      default: return 24;
    endcase
  endfunction

  // Walker
  logic       running;
  logic       list_mode;
  logic [1:0] log_width;
  logic [3:0] stages;
  logic       half_reg;
  logic       issue;
  logic [2:0] op_kind;
  logic [3:0] op_stage;
  logic       op_g;
  logic [6:0] beat;
  logic [8:0] leaf_index;
  logic       drain;
  logic       top_issue;

  // Frozen bits
  logic       prefetch;
  logic [5:0] prefetch_word;
  logic       frozen_ready;
  logic [1:0] frozen_now;
  logic       consume;

  // Read stage
  logic       r_valid;
  logic [2:0] r_kind;
  logic [3:0] r_stage;
  logic       r_g;
  logic [6:0] r_beat;
  logic [8:0] r_leaf;
  logic [1:0] r_frozen;

  // Crossbar stage
  logic       x_valid;
  logic [2:0] x_kind;
  logic [3:0] x_stage;
  logic       x_g;
  logic [6:0] x_beat;
  logic [8:0] x_leaf;
  logic [1:0] x_frozen;
  logic [5:0] x_chunk_top;
  logic [1:0] x_target;
  logic [6:0] x_chunk_common;
  logic [3:0] x_compute;

  // Execute stage
  logic       e_valid;
  logic [2:0] e_kind;
  logic [3:0] e_stage;
  logic [6:0] e_beat;
  logic [8:0] e_leaf;
  logic [1:0] e_frozen;
  logic [5:0] e_chunk_top;
  logic [3:0] compute;
  logic [8:0] sort_leaf;

  // Write stage
  logic [7:0] write_enable_next;
  logic [5:0] write_addr_next;
  logic       write_offset_next;

  logic [1:0] width_mask;

  assign width_mask = 2'((1 << log_width) - 1);

  // Find the beats of the pass
  pdec_walker #(
    .GROUP_LANES (GROUP_LANES)
  ) u_walker (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .mode         (mode),
    .code_stages  (code_stages),
    .leaf_ready   (leaf_ready),
    .frozen_ready (frozen_ready),
    .frozen_now   (frozen_now),
    .running      (running),
    .list_mode    (list_mode),
    .log_width    (log_width),
    .stages       (stages),
    .issue        (issue),
    .op_kind      (op_kind),
    .op_stage     (op_stage),
    .op_g         (op_g),
    .beat         (beat),
    .leaf_index   (leaf_index),
    .drain        (drain),
    .pass_end     (pass_end)
  );

  // Fetch frozen bits ahead of the leaves
  assign top_issue = issue && op_kind == KIND_TOP;
  assign consume = issue && op_kind == KIND_LEAF && leaf_index[2:0] == (list_mode ? 3'd7 : 3'd6);

  pdec_frozen_bits u_frozen_bits (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .enable         (running && !drain),
    .port_busy      (top_issue),
    .stages         (stages),
    .leaf_index     (leaf_index),
    .consume        (consume),
    .chan_read_data (chan_read_data),
    .prefetch       (prefetch),
    .prefetch_word  (prefetch_word),
    .frozen_ready   (frozen_ready),
    .frozen_now     (frozen_now)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      half_reg <= 1'b0;
    end else if (start) begin
      half_reg <= half;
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
      chan_read_enable <= top_issue || prefetch;
      if (top_issue) begin
        chan_read_addr <= {half_reg, 6'(beat >> (1 + LOG_WORD_CHUNKS)) | (beat[0] ? 6'(1 << (stages - 4'd4)) : 6'd0)};
      end else if (prefetch) begin
        chan_read_addr <= {half_reg, prefetch_word};
      end
      bank_read_enable <= issue && (op_kind == KIND_BANK || op_kind == KIND_FILL);
      if (op_kind == KIND_BANK) begin
        bank_read_addr <= 6'(stage_base(op_stage + 4'd1) + 32'(beat >> LOG_WORD_CHUNKS));
      end else begin
        bank_read_addr <= 6'(stage_base(4'd6) + 32'((beat >> log_width) >> LOG_WORD_CHUNKS));
      end
    end
  end

  // Advance the control pipeline
  always_ff @(posedge clk) begin
    if (rst || start) begin
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      r_valid <= issue;
      x_valid <= r_valid;
      e_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_kind <= op_kind;
    r_stage <= op_stage;
    r_g <= op_g;
    r_beat <= beat;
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
    e_beat <= x_beat;
    e_leaf <= x_leaf;
    e_frozen <= x_frozen;
  end

  // Load operands from channel words, bank words or stage registers
  assign x_chunk_top = 6'(x_beat >> 1);
  assign x_target = (x_stage >= 4'd6) ? x_chunk_top[1:0] & width_mask : 2'd0;
  assign pointer_stage = x_stage + 4'd1;
  assign bank_source = x_kind == KIND_BANK || x_kind == KIND_FILL;
  assign channel_source = x_kind == KIND_TOP;
  assign cross_stage = 3'(x_stage + 4'd1);
  assign cross_chunk = x_beat[1:0];

  for (genvar g = 0; g < 4; g++) begin : g_load

    localparam logic [1:0] GROUP = 2'(g);

    logic [1:0] path;
    logic [1:0] member;
    logic [1:0] home;

    assign path = GROUP >> log_width;
    assign member = GROUP & width_mask;
    assign home = 2'(pointer[path] << log_width);

    always_comb begin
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

    // Decide a cycle ahead which groups execute
    always_comb begin
      case (x_kind)
        KIND_TOP: x_compute[g] = x_valid && x_beat[0] && member == x_target;
        KIND_BANK: x_compute[g] = x_valid;
        KIND_LEAF: x_compute[g] = x_valid && list_mode && member == 2'd0;
        default: x_compute[g] = x_valid && member == 2'd0;
      endcase
    end

  end

  // Pick operand sources and partial-sum chunks for the next cycle
  assign pick_local = !x_g && (x_kind == KIND_STAGE || x_kind == KIND_LEAF);
  assign pick_stage = 3'(x_stage + 4'd1);
  assign pick_chunk = x_beat[1:0];
  assign psum_pick_stage = x_stage;

  always_comb begin
    case (x_kind)
      KIND_TOP: begin
        x_chunk_common = 7'(x_chunk_top);
        pick_offset = LOG_WORD_CHUNKS != 0 && x_chunk_top[0];
      end
      KIND_BANK: begin
        x_chunk_common = 7'(x_beat << log_width);
        pick_offset = LOG_WORD_CHUNKS != 0 && x_beat[0];
      end
      KIND_FILL: begin
        x_chunk_common = x_beat;
        pick_offset = LOG_WORD_CHUNKS != 0 && ((x_beat >> log_width) & 7'd1) != 7'd0;
      end
      default: begin
        x_chunk_common = x_beat;
        pick_offset = 1'b0;
      end
    endcase
  end

  assign psum_pick_word = 4'(x_chunk_common >> 2);

  // Hand the execute controls to the lane groups, which register their own copies
  assign compute_next = start ? 4'd0 : x_compute;
  assign g_select_next = x_g;
  assign stage_write_next = (x_kind == KIND_TOP && x_stage == 4'd5) || x_kind == KIND_FILL
                            || (x_kind == KIND_STAGE && x_stage >= 4'd2);
  assign write_stage_next = 3'(x_stage);
  assign write_chunk_next = (x_kind == KIND_TOP) ? 3'(x_chunk_top) : 3'(x_beat);
  assign leaf_write_next = x_kind == KIND_LEAF;

  for (genvar g = 0; g < 4; g++) begin : g_psum_pick
    assign psum_copy_next[g] = 2'(g >> log_width);
    assign psum_column_next[g] = (x_kind == KIND_BANK) ? x_chunk_common[1:0] | (2'(g) & width_mask)
                                                       : x_chunk_common[1:0];
  end

  // Register the execute controls of the bank writes
  always_ff @(posedge clk) begin
    if (rst || start) begin
      compute <= 4'd0;
      own_write <= 1'b0;
    end else begin
      compute <= x_compute;
      own_write <= x_valid && x_kind != KIND_LEAF;
    end
  end

  always_ff @(posedge clk) begin
    own_stage <= x_stage;
  end

  // Update partial sums from leaf pairs, frozen list leaves and sorts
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
      psum_decision[0] = {pair_decision[1], pair_decision[0] ^ pair_decision[1]};
    end else if (e_valid && e_kind == KIND_LEAF && e_frozen[0]) begin
      psum_update = 1'b1;
    end
  end

  // Hand leaves to path control from flops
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

  // Write bank words, each computing group into its own pair
  assign e_chunk_top = 6'(e_beat >> 1);

  always_comb begin
    logic [3:0] half_log;
    logic [6:0] chunk;
    logic [6:0] half_chunk;
    logic [6:0] column_chunk;
    logic       upper;
    write_enable_next = 8'd0;
    if (e_kind == KIND_TOP) begin
      half_log = e_stage - 4'd1 - 4'(LOG_GROUP_LANES);
      chunk = 7'(e_chunk_top);
    end else begin
      half_log = e_stage - 4'd1 - 4'(LOG_GROUP_LANES) - 4'(log_width);
      chunk = e_beat;
    end
    upper = ((chunk >> half_log) & 7'd1) != 7'd0;
    half_chunk = chunk & 7'((1 << half_log) - 1);
    column_chunk = (e_kind == KIND_TOP) ? half_chunk >> log_width : half_chunk;
    write_addr_next = 6'(stage_base(e_stage) + 32'(column_chunk >> LOG_WORD_CHUNKS));
    write_offset_next = LOG_WORD_CHUNKS != 0 && column_chunk[0];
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
