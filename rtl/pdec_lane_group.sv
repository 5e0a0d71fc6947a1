// Lane group

module pdec_lane_group #(
  parameter int GROUP_LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        load_a,
  input  logic                        load_b,
  input  logic [7:0][7:0]             operand_a_next,
  input  logic [7:0][7:0]             operand_b_next,
  input  logic [2:0]                  cross_stage,
  input  logic [1:0]                  cross_chunk,
  output logic [GROUP_LANES-1:0][7:0] stage_word_a,
  output logic [GROUP_LANES-1:0][7:0] stage_word_b,
  input  logic                        pick_local,
  input  logic                        pick_offset,
  input  logic [2:0]                  pick_stage,
  input  logic [1:0]                  pick_chunk,
  input  logic                        compute_next,
  input  logic                        g_select_next,
  input  logic [GROUP_LANES-1:0]      beta,
  input  logic                        stage_write_next,
  input  logic [2:0]                  write_stage_next,
  input  logic [2:0]                  write_chunk_next,
  input  logic                        leaf_write_next,
  output logic [GROUP_LANES-1:0][7:0] output_word,
  output logic [7:0]                  leaf_llr
);

  // Stages 2 to 5 lie in one vector, stage s from LLR 2^s - 4
  localparam int HALVES = 8 / GROUP_LANES;
  localparam int PICK_STAGE5 = HALVES;
  localparam int PICK_STAGE4 = PICK_STAGE5 + 16 / GROUP_LANES;
  localparam int PICK_STAGE3 = PICK_STAGE4 + ((8 / GROUP_LANES > 1) ? 8 / GROUP_LANES : 1);
  localparam int PICK_STAGE2 = PICK_STAGE3 + 1;
  localparam int PICK_STAGE1 = PICK_STAGE2 + 1;
  localparam int OPTIONS = PICK_STAGE1 + 1;

  logic                        operand_a_clk;
  logic                        operand_b_clk;
  logic                        output_clk;
  logic                        leaf_clk;
  logic [7:0][7:0]             operand_a_reg;
  logic [7:0][7:0]             operand_b_reg;
  logic [GROUP_LANES-1:0][7:0] output_reg;
  logic [7:0]                  leaf_reg;
  logic [59:0][7:0]            stage_vector;
  logic [OPTIONS-1:0]          operand_pick;
  logic [OPTIONS-1:0]          pick_next;
  logic [GROUP_LANES-1:0][7:0] lane_a;
  logic [GROUP_LANES-1:0][7:0] lane_b;
  logic [GROUP_LANES-1:0][7:0] result;
  logic                        g_select;
  logic                        output_enable;
  logic                        leaf_enable;

  // Register the execute controls in the group, so the lanes start from local flops
  always_ff @(posedge clk) begin
    if (rst) begin
      output_enable <= 1'b0;
      leaf_enable <= 1'b0;
    end else begin
      output_enable <= compute_next && !leaf_write_next;
      leaf_enable <= compute_next && leaf_write_next;
    end
  end

  always_ff @(posedge clk) begin
    g_select <= g_select_next;
  end

  // Gate each register bank on its own load
  pdec_clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      (load_a | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  pdec_clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      (load_b | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
  );

  pdec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  pdec_clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (leaf_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  // Load operands from the crossbar
  always_ff @(posedge operand_a_clk) begin
    operand_a_reg <= operand_a_next;
  end

  always_ff @(posedge operand_b_clk) begin
    operand_b_reg <= operand_b_next;
  end

  // Register lane results. A leaf goes to its own register, so stage 1 stays in the output registers.
  always_ff @(posedge output_clk) begin
    output_reg <= result;
  end

  always_ff @(posedge leaf_clk) begin
    leaf_reg <= result[0];
  end

  assign output_word = output_reg;
  assign leaf_llr = leaf_reg;

  // Keep stage vectors 2 to 5, each chunk behind its own gate
  for (genvar s = 2; s <= 5; s++) begin : g_stage

    localparam int SIZE = 1 << s;
    localparam int CHUNK = (SIZE < GROUP_LANES) ? SIZE : GROUP_LANES;

    for (genvar c = 0; c < SIZE / CHUNK; c++) begin : g_chunk

      logic                  write_enable;
      logic                  chunk_clk;
      logic [CHUNK-1:0][7:0] stage_reg;

      // Decode the chunk write a cycle ahead
      always_ff @(posedge clk) begin
        if (rst) begin
          write_enable <= 1'b0;
        end else begin
          write_enable <= compute_next && stage_write_next && write_stage_next == 3'(s) && write_chunk_next == 3'(c);
        end
      end

      pdec_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        stage_reg <= result[CHUNK-1:0];
      end

      assign stage_vector[SIZE - 4 + c * CHUNK +: CHUNK] = stage_reg;

    end
  end

  // Put a stage chunk on the crossing for another group
  always_comb begin
    for (int k = 0; k < GROUP_LANES; k++) begin
      case (cross_stage)
        3'd5: begin
          stage_word_a[k] = stage_vector[28 + (32'(cross_chunk) * GROUP_LANES + k) % 16];
          stage_word_b[k] = stage_vector[44 + (32'(cross_chunk) * GROUP_LANES + k) % 16];
        end
        3'd4: begin
          stage_word_a[k] = stage_vector[12 + (32'(cross_chunk) * GROUP_LANES + k) % 8];
          stage_word_b[k] = stage_vector[20 + (32'(cross_chunk) * GROUP_LANES + k) % 8];
        end
        3'd3: begin
          stage_word_a[k] = stage_vector[4 + k % 4];
          stage_word_b[k] = stage_vector[8 + k % 4];
        end
        3'd2: begin
          stage_word_a[k] = stage_vector[k % 2];
          stage_word_b[k] = stage_vector[2 + k % 2];
        end
        default: begin
          stage_word_a[k] = output_reg[0];
          stage_word_b[k] = output_reg[1];
        end
      endcase
    end
  end

  // Decode the operand source a cycle ahead
  always_comb begin
    pick_next = '0;
    if (!pick_local) begin
      pick_next[pick_offset ? HALVES - 1 : 0] = 1'b1;
    end else begin
      case (pick_stage)
        3'd5: pick_next[PICK_STAGE5 + 32'(pick_chunk) % (16 / GROUP_LANES)] = 1'b1;
        3'd4: pick_next[PICK_STAGE4 + 32'(pick_chunk) % (PICK_STAGE3 - PICK_STAGE4)] = 1'b1;
        3'd3: pick_next[PICK_STAGE3] = 1'b1;
        3'd2: pick_next[PICK_STAGE2] = 1'b1;
        default: pick_next[PICK_STAGE1] = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    operand_pick <= pick_next;
  end

  for (genvar k = 0; k < GROUP_LANES; k++) begin : g_lane

    logic [7:0] picked_a;
    logic [7:0] picked_b;

    // Pick operands with the registered one-hot select
    always_comb begin
      picked_a = 8'd0;
      picked_b = 8'd0;
      for (int h = 0; h < HALVES; h++) begin
        picked_a |= operand_pick[h] ? operand_a_reg[h * GROUP_LANES + k] : 8'd0;
        picked_b |= operand_pick[h] ? operand_b_reg[h * GROUP_LANES + k] : 8'd0;
      end
      for (int c = 0; c < 16 / GROUP_LANES; c++) begin
        picked_a |= operand_pick[PICK_STAGE5 + c] ? stage_vector[28 + c * GROUP_LANES + k] : 8'd0;
        picked_b |= operand_pick[PICK_STAGE5 + c] ? stage_vector[44 + c * GROUP_LANES + k] : 8'd0;
      end
      for (int c = 0; c < PICK_STAGE3 - PICK_STAGE4; c++) begin
        picked_a |= operand_pick[PICK_STAGE4 + c] ? stage_vector[12 + (c * GROUP_LANES + k) % 8] : 8'd0;
        picked_b |= operand_pick[PICK_STAGE4 + c] ? stage_vector[20 + (c * GROUP_LANES + k) % 8] : 8'd0;
      end
      if (k < 4) begin
        picked_a |= operand_pick[PICK_STAGE3] ? stage_vector[4 + k % 4] : 8'd0;
        picked_b |= operand_pick[PICK_STAGE3] ? stage_vector[8 + k % 4] : 8'd0;
      end
      if (k < 2) begin
        picked_a |= operand_pick[PICK_STAGE2] ? stage_vector[k % 2] : 8'd0;
        picked_b |= operand_pick[PICK_STAGE2] ? stage_vector[2 + k % 2] : 8'd0;
      end
      if (k == 0) begin
        picked_a |= operand_pick[PICK_STAGE1] ? output_reg[0] : 8'd0;
        picked_b |= operand_pick[PICK_STAGE1] ? output_reg[1] : 8'd0;
      end
    end

    assign lane_a[k] = picked_a;
    assign lane_b[k] = picked_b;

    pdec_lane u_lane (
      .operand_a (lane_a[k]),
      .operand_b (lane_b[k]),
      .beta      (beta[k]),
      .g_select  (g_select),
      .result    (result[k])
    );

  end

endmodule
