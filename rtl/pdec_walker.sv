// Tree walker

module pdec_walker #(
  parameter int GROUP_LANES = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [1:0] mode,
  input  logic [3:0] code_stages,
  input  logic       leaf_ready,
  input  logic       frozen_ready,
  input  logic [1:0] frozen_now,
  output logic       running,
  output logic       list_mode,
  output logic [1:0] log_width,
  output logic [3:0] stages,
  output logic       issue,
  output logic [2:0] op_kind,
  output logic [3:0] op_stage,
  output logic       op_g,
  output logic [6:0] beat,
  output logic [8:0] leaf_index,
  output logic       drain,
  output logic       pass_end
);

  localparam int LOG_GROUP_LANES = (GROUP_LANES == 4) ? 2 : 3;

  localparam logic [2:0] KIND_TOP = 3'd0;
  localparam logic [2:0] KIND_BANK = 3'd1;
  localparam logic [2:0] KIND_FILL = 3'd2;
  localparam logic [2:0] KIND_STAGE = 3'd3;
  localparam logic [2:0] KIND_LEAF = 3'd4;

  logic       started;
  logic [3:0] drain_count;
  logic [6:0] beat_last;
  logic [2:0] wait_count;
  logic       op_last;
  logic [9:0] leaf_after;
  logic       pass_last;
  logic [3:0] next_stage;
  logic [6:0] next_beat_last;
  logic [2:0] wait_after;

  // Find the lowest set bit of a leaf index
  function automatic logic [3:0] trailing_zeros(input logic [9:0] value);
    trailing_zeros = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (value[b]) begin
        trailing_zeros = 4'(b);
      end
    end
  endfunction

  // Classify the current operation by its output stage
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

  // Issue a beat unless waiting or short of frozen bits
  assign issue = running && started && !drain && wait_count == 3'd0 && (op_kind != KIND_LEAF || frozen_ready);
  assign op_last = beat == beat_last;

  // Descend with f, or climb to the g of the next leaf
  assign leaf_after = 10'(leaf_index) + (list_mode ? 10'd1 : 10'd2);
  assign pass_last = op_stage == 4'd0 && leaf_after == 10'(1 << stages);
  assign next_stage = (op_stage != 4'd0) ? op_stage - 4'd1 : trailing_zeros(leaf_after);

  // Count the beats of the next operation
  always_comb begin
    if (next_stage == stages - 4'd1) begin
      next_beat_last = 7'((1 << (stages - 4'(LOG_GROUP_LANES))) - 1);
    end else if (next_stage >= 4'd6) begin
      next_beat_last = 7'((1 << (next_stage - 4'(LOG_GROUP_LANES) - 4'(log_width))) - 1);
    end else if (next_stage == 4'd5) begin
      next_beat_last = 7'(32 / GROUP_LANES - 1);
    end else if (32'(1 << next_stage) > GROUP_LANES) begin
      next_beat_last = 7'((1 << (next_stage - 4'(LOG_GROUP_LANES))) - 1);
    end else begin
      next_beat_last = 7'd0;
    end
  end

  // Wait for bank writes, or for the sorter after an information leaf.
  // A bank word is readable in the cycle after its write stage, three issue cycles after its beat.
  always_comb begin
    if (op_stage >= 4'd6) begin
      wait_after = 3'd3;
    end else if (op_kind == KIND_LEAF && list_mode && !frozen_now[0]) begin
      wait_after = 3'd5;
    end else begin
      wait_after = 3'd0;
    end
  end

  // Step through the tree
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      started <= 1'b0;
      drain <= 1'b0;
      drain_count <= 4'd0;
      list_mode <= 1'b0;
      log_width <= 2'd2;
      stages <= 4'd9;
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
      op_stage <= code_stages - 4'd1;
      op_g <= 1'b0;
      leaf_index <= 9'd0;
      beat <= 7'd0;
      beat_last <= 7'((1 << (code_stages - 4'(LOG_GROUP_LANES))) - 1);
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

  // End the pass once the last leaf has left path control's sort loop
  assign pass_end = drain && drain_count == 4'd0;

endmodule
