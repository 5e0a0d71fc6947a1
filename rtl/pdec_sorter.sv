// Path metric sorter

module pdec_sorter (
  input  logic             clk,
  input  logic             rst,
  input  logic             pass_start,
  input  logic             list_four,
  input  logic             leaf_valid,
  input  logic             leaf_frozen,
  input  logic [3:0][7:0]  leaf_llr,
  input  logic [3:0][11:0] metric,
  input  logic [3:0]       active,
  output logic             frozen_update,
  output logic [3:0][11:0] frozen_metric,
  output logic             busy,
  output logic             surv_valid,
  output logic [3:0][1:0]  surv_parent,
  output logic [3:0]       surv_bit,
  output logic [3:0]       surv_active,
  output logic [3:0][11:0] surv_metric
);

  logic            leaf_stage_valid;
  logic            leaf_stage_frozen;
  logic [3:0][6:0] leaf_magnitude;
  logic [3:0]      leaf_sign;
  logic [3:0][6:0] magnitude_reg;
  logic [3:0]      decision_reg;
  logic [7:0][11:0] child_metric_next;
  logic            child_stage_valid;
  logic [7:0][11:0] child_metric_reg;
  logic [7:0]      child_valid_reg;
  logic            compare_stage_valid;
  logic [27:0]     first_wins;
  logic [27:0]     first_wins_reg;
  logic [63:0]     beats;
  logic [7:0][2:0] rank;
  logic [3:0][2:0] selected_child;
  logic [3:0]      selected_valid;
  logic [3:0][2:0] surv_child_reg;
  logic [3:0]      surv_active_reg;
  logic            surv_valid_reg;

  // Cycle 1: register leaf magnitudes and hard decisions
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] llr;
      llr = leaf_llr[p];
      leaf_magnitude[p] = llr[7] ? 7'(-llr) : llr[6:0];
      leaf_sign[p] = llr[7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      leaf_stage_valid <= 1'b0;
      leaf_stage_frozen <= 1'b0;
    end else begin
      leaf_stage_valid <= leaf_valid;
      leaf_stage_frozen <= leaf_frozen;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_valid) begin
      magnitude_reg <= leaf_magnitude;
      decision_reg <= leaf_sign;
    end
  end

  // Cycle 2: child metrics, c = 2p + u
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [12:0] sum;
      logic [11:0] penalized;
      sum = {1'b0, metric[p]} + {6'd0, magnitude_reg[p]};
      penalized = sum[12] ? 12'hFFF : sum[11:0];
      child_metric_next[2*p] = decision_reg[p] ? penalized : metric[p];
      child_metric_next[2*p+1] = decision_reg[p] ? metric[p] : penalized;
    end
  end

  assign frozen_update = leaf_stage_valid & leaf_stage_frozen;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      frozen_metric[p] = child_metric_next[2*p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      child_stage_valid <= 1'b0;
    end else begin
      child_stage_valid <= leaf_stage_valid & ~leaf_stage_frozen;
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_stage_valid & ~leaf_stage_frozen) begin
      child_metric_reg <= child_metric_next;
      for (int p = 0; p < 4; p++) begin
        child_valid_reg[2*p] <= active[p];
        child_valid_reg[2*p+1] <= active[p];
      end
    end
  end

  // Cycle 3: all 28 pairwise comparisons, lower index wins ties
  always_comb begin
    int i;
    i = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (a < b) begin
          first_wins[i] = child_valid_reg[a] & (~child_valid_reg[b] | child_metric_reg[a] <= child_metric_reg[b]);
          i++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      compare_stage_valid <= 1'b0;
    end else begin
      compare_stage_valid <= child_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (child_stage_valid) begin
      first_wins_reg <= first_wins;
    end
  end

  // Cycle 4: rank every child, give rank r to slot r
  always_comb begin
    int i;
    i = 0;
    beats = '0;
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (a < b) begin
          beats[8*a + b] = first_wins_reg[i];
          beats[8*b + a] = ~first_wins_reg[i];
          i++;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rank[c] = '0;
      for (int d = 0; d < 8; d++) begin
        rank[c] = rank[c] + {2'd0, beats[8*d + c]};
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      selected_child[r] = '0;
      selected_valid[r] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (rank[c] == 3'(r)) begin
          selected_child[r] = selected_child[r] | 3'(c);
          selected_valid[r] = selected_valid[r] | child_valid_reg[c];
        end
      end
    end
    if (!list_four) begin
      selected_valid[3:2] = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      surv_valid_reg <= 1'b0;
      surv_child_reg <= '0;
      surv_active_reg <= '0;
    end else begin
      surv_valid_reg <= compare_stage_valid;
      if (compare_stage_valid) begin
        surv_child_reg <= selected_child;
        surv_active_reg <= selected_valid;
      end
    end
  end

  // Cycle 5: broadcast survivors
  assign surv_valid = surv_valid_reg;
  assign surv_active = surv_active_reg;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [2:0] child;
      child = surv_child_reg[q];
      surv_parent[q] = child[2:1];
      surv_bit[q] = child[0];
      surv_metric[q] = child_metric_reg[child];
    end
  end

  assign busy = leaf_stage_valid | child_stage_valid | compare_stage_valid | surv_valid_reg;

endmodule
