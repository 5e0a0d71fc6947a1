// Lane group

module pdec_lane_group #(
  parameter int LPG = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 load_a,
  input  logic                 load_b,
  input  logic [7:0][7:0]      operand_a_next,
  input  logic [7:0][7:0]      operand_b_next,
  input  logic [2:0]           cross_stage,
  input  logic [1:0]           cross_chunk,
  output logic [LPG-1:0][7:0]  stage_word_a,
  output logic [LPG-1:0][7:0]  stage_word_b,
  input  logic                 compute,
  input  logic                 local_select,
  input  logic                 operand_offset,
  input  logic [2:0]           local_stage,
  input  logic [1:0]           local_chunk,
  input  logic                 g_select,
  input  logic [LPG-1:0]       beta,
  input  logic                 stage_write,
  input  logic [2:0]           write_stage,
  input  logic [2:0]           write_chunk,
  input  logic                 leaf_write,
  output logic [LPG-1:0][7:0]  output_word,
  output logic [7:0]           leaf_llr
);

  logic                operand_a_clk;
  logic                operand_b_clk;
  logic                output_clk;
  logic                leaf_clk;
  logic [7:0][7:0]     operand_a_reg;
  logic [7:0][7:0]     operand_b_reg;
  logic [LPG-1:0][7:0] output_reg;
  logic [7:0]          leaf_reg;
  logic [31:0][7:0]    stage5_reg;
  logic [15:0][7:0]    stage4_reg;
  logic [7:0][7:0]     stage3_reg;
  logic [3:0][7:0]     stage2_reg;
  logic [LPG-1:0][7:0] local_a;
  logic [LPG-1:0][7:0] local_b;
  logic [LPG-1:0][7:0] lane_a;
  logic [LPG-1:0][7:0] lane_b;
  logic [LPG-1:0][7:0] result;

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
    .enable      ((compute & ~leaf_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  pdec_clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      ((compute & leaf_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  // Read stage vectors for the crossing and for the lanes
  always_comb begin
    for (int k = 0; k < LPG; k++) begin
      case (cross_stage)
        3'd5: begin
          stage_word_a[k] = stage5_reg[(32'(cross_chunk) * LPG + k) % 32];
          stage_word_b[k] = stage5_reg[(32'(cross_chunk) * LPG + k + 16) % 32];
        end
        3'd4: begin
          stage_word_a[k] = stage4_reg[(32'(cross_chunk) * LPG + k) % 16];
          stage_word_b[k] = stage4_reg[(32'(cross_chunk) * LPG + k + 8) % 16];
        end
        3'd3: begin
          stage_word_a[k] = stage3_reg[k % 8];
          stage_word_b[k] = stage3_reg[(k + 4) % 8];
        end
        3'd2: begin
          stage_word_a[k] = stage2_reg[k % 4];
          stage_word_b[k] = stage2_reg[(k + 2) % 4];
        end
        default: begin
          stage_word_a[k] = output_reg[0];
          stage_word_b[k] = output_reg[1];
        end
      endcase
      case (local_stage)
        3'd5: begin
          local_a[k] = stage5_reg[(32'(local_chunk) * LPG + k) % 32];
          local_b[k] = stage5_reg[(32'(local_chunk) * LPG + k + 16) % 32];
        end
        3'd4: begin
          local_a[k] = stage4_reg[(32'(local_chunk) * LPG + k) % 16];
          local_b[k] = stage4_reg[(32'(local_chunk) * LPG + k + 8) % 16];
        end
        3'd3: begin
          local_a[k] = stage3_reg[k % 8];
          local_b[k] = stage3_reg[(k + 4) % 8];
        end
        3'd2: begin
          local_a[k] = stage2_reg[k % 4];
          local_b[k] = stage2_reg[(k + 2) % 4];
        end
        default: begin
          local_a[k] = output_reg[0];
          local_b[k] = output_reg[1];
        end
      endcase
    end
  end

  for (genvar k = 0; k < LPG; k++) begin : g_lane

    // Pick local or crossbar operands
    assign lane_a[k] = local_select ? local_a[k] : operand_a_reg[(operand_offset ? LPG : 0) + k];
    assign lane_b[k] = local_select ? local_b[k] : operand_b_reg[(operand_offset ? LPG : 0) + k];

    pdec_lane u_lane (
      .operand_a (lane_a[k]),
      .operand_b (lane_b[k]),
      .beta      (beta[k]),
      .g_select  (g_select),
      .result    (result[k])
    );

  end

  // Load operands from the crossbar
  always_ff @(posedge operand_a_clk) begin
    operand_a_reg <= operand_a_next;
  end

  always_ff @(posedge operand_b_clk) begin
    operand_b_reg <= operand_b_next;
  end

  // Register lane results
  always_ff @(posedge output_clk) begin
    output_reg <= result;
  end

  always_ff @(posedge leaf_clk) begin
    leaf_reg <= result[0];
  end

  // Keep small stage vectors, one gated chunk at a time
  for (genvar c = 0; c < 32 / LPG; c++) begin : g_stage5
    logic chunk_clk;
    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((compute & stage_write & write_stage == 3'd5 & write_chunk == 3'(c)) | rst),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );
    always_ff @(posedge chunk_clk) begin
      stage5_reg[c * LPG +: LPG] <= result;
    end
  end

  for (genvar c = 0; c < 16 / LPG; c++) begin : g_stage4
    logic chunk_clk;
    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((compute & stage_write & write_stage == 3'd4 & write_chunk == 3'(c)) | rst),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );
    always_ff @(posedge chunk_clk) begin
      stage4_reg[c * LPG +: LPG] <= result;
    end
  end

  for (genvar c = 0; c < 8 / LPG; c++) begin : g_stage3
    logic chunk_clk;
    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((compute & stage_write & write_stage == 3'd3 & write_chunk == 3'(c)) | rst),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );
    always_ff @(posedge chunk_clk) begin
      stage3_reg[c * LPG +: LPG] <= result;
    end
  end

  logic stage2_clk;

  pdec_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      ((compute & stage_write & write_stage == 3'd2) | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_reg <= result[3:0];
  end

  assign output_word = output_reg;
  assign leaf_llr = leaf_reg;

endmodule
