// Drain lemma of the end-of-pass scope

module pdec_drain_lemma (
  input logic       rst,
  input logic       cand_valid,
  input logic       cand_error,
  input logic [3:0] cand_n
);

  localparam logic [2:0] KIND_LEAF = 3'd4;
  localparam logic [2:0] STATE_VERDICT = 3'd3;

  logic       clk;
  logic       drain;
  logic [3:0] drain_count;
  logic [3:0] stages;
  logic [2:0] ladder_state;
  logic [3:0] pass_n;
  logic       walker_list;
  logic       path_list;
  logic       sorter_busy;
  logic       r_valid;
  logic [2:0] r_kind;
  logic [1:0] r_frozen;
  logic       x_valid;
  logic [2:0] x_kind;
  logic [1:0] x_frozen;
  logic       e_valid;
  logic [2:0] e_kind;
  logic [1:0] e_frozen;
  logic       leaf_valid;
  logic       leaf_frozen;
  logic       leaf_stage_valid;
  logic       leaf_stage_frozen;
  logic       child_stage_valid;
  logic       compare_stage_valid;
  logic       surv_valid;
  logic       long_drain;
  logic [1:0] age;

  pdec_end_of_pass u_scope (
    .rst                                        (rst),
    .cand_valid                                 (cand_valid),
    .cand_error                                 (cand_error),
    .cand_n                                     (cand_n),
    .clk                                        (clk),
    .\u_scheduler.u_walker.drain                (drain),
    .\u_scheduler.u_walker.drain_count          (drain_count),
    .\u_scheduler.u_walker.stages               (stages),
    .\u_ladder.state                            (ladder_state),
    .pass_n                                     (pass_n),
    .\u_scheduler.u_walker.list_mode            (walker_list),
    .\u_path_ctrl.list_mode                     (path_list),
    .\u_path_ctrl.sorter_busy                   (sorter_busy),
    .\u_scheduler.r_valid                       (r_valid),
    .\u_scheduler.r_kind                        (r_kind),
    .\u_scheduler.r_frozen                      (r_frozen),
    .\u_scheduler.x_valid                       (x_valid),
    .\u_scheduler.x_kind                        (x_kind),
    .\u_scheduler.x_frozen                      (x_frozen),
    .\u_scheduler.e_valid                       (e_valid),
    .\u_scheduler.e_kind                        (e_kind),
    .\u_scheduler.e_frozen                      (e_frozen),
    .leaf_valid                                 (leaf_valid),
    .leaf_frozen                                (leaf_frozen),
    .\u_path_ctrl.u_sorter.leaf_stage_valid     (leaf_stage_valid),
    .\u_path_ctrl.u_sorter.leaf_stage_frozen    (leaf_stage_frozen),
    .\u_path_ctrl.u_sorter.child_stage_valid    (child_stage_valid),
    .\u_path_ctrl.u_sorter.compare_stage_valid  (compare_stage_valid),
    .\u_path_ctrl.u_sorter.surv_valid_reg       (surv_valid)
  );

  // Hold reset over the first clock edge
  initial age = 2'd0;

  always @($global_clock) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always @(*) begin
    if (age < 2'd2) begin
      assume (rst);
    end
  end

  // Mark a drain that started at 8, after an information leaf of a list pass
  initial long_drain = 1'b0;

  always @(posedge clk) begin
    long_drain <= drain && (long_drain || drain_count == 4'd8);
  end

  // Follow the last leaf down the pipeline and through the sort loop
  always @(*) begin
    if (age == 2'd3) begin
      assert (stages >= 4'd6 && stages <= 4'd9);
      assert (ladder_state == 3'd0 || ladder_state > STATE_VERDICT || (pass_n >= 4'd6 && pass_n <= 4'd9));
      assert (walker_list == path_list);
      assert (!drain || drain_count <= 4'd8);
      if (drain && drain_count == 4'd8) begin
        assert (!long_drain && walker_list && r_valid && r_kind == KIND_LEAF && !r_frozen[0]);
      end
      if (drain && long_drain) begin
        assert (drain_count <= 4'd7);
        assert (drain_count != 4'd7 || (x_valid && x_kind == KIND_LEAF && !x_frozen[0]));
        assert (drain_count != 4'd6 || (e_valid && e_kind == KIND_LEAF && !e_frozen[0]));
        assert (drain_count != 4'd5 || (leaf_valid && !leaf_frozen));
        assert (drain_count != 4'd4 || (leaf_stage_valid && !leaf_stage_frozen));
        assert (drain_count != 4'd3 || child_stage_valid);
        assert (drain_count != 4'd2 || compare_stage_valid);
        assert (drain_count != 4'd1 || surv_valid);
      end

      // Check that the sorter is busy in the four cycles before pass_end
      if (drain && long_drain && drain_count != 4'd0 && drain_count <= 4'd4) begin
        assert (sorter_busy);
      end
    end
  end

endmodule
