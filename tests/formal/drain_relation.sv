// Drain relation between the original and changed scopes

module pdec_drain_relation (
  input logic rst
);

  localparam logic [2:0] KIND_LEAF = 3'd4;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_VERDICT = 3'd3;

  logic       clk;
  logic       gold_running;
  logic       gold_drain;
  logic [3:0] gold_count;
  logic       gold_started;
  logic       gold_pending;
  logic [2:0] gold_state;
  logic       gate_running;
  logic       gate_drain;
  logic [3:0] gate_count;
  logic       gate_pending;
  logic [2:0] gate_state;
  logic [3:0] stages;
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
  logic       result_valid;
  logic       choose_stage;
  logic       reading;
  logic       data_valid;
  logic       long_drain;
  logic       same;
  logic [1:0] age;

  miter u_miter (
    .in_rst                                          (rst),
    .\gold.clk                                       (clk),
    .\gold.u_scheduler.u_walker.running              (gold_running),
    .\gold.u_scheduler.u_walker.drain                (gold_drain),
    .\gold.u_scheduler.u_walker.drain_count          (gold_count),
    .\gold.u_scheduler.u_walker.started              (gold_started),
    .\gold.u_path_ctrl.end_pending                   (gold_pending),
    .\gold.u_ladder.state                            (gold_state),
    .\gate.u_scheduler.u_walker.running              (gate_running),
    .\gate.u_scheduler.u_walker.drain                (gate_drain),
    .\gate.u_scheduler.u_walker.drain_count          (gate_count),
    .\gate.u_path_ctrl.end_pending                   (gate_pending),
    .\gate.u_ladder.state                            (gate_state),
    .\gold.u_scheduler.u_walker.stages               (stages),
    .\gold.pass_n                                    (pass_n),
    .\gold.u_scheduler.u_walker.list_mode            (walker_list),
    .\gold.u_path_ctrl.list_mode                     (path_list),
    .\gold.u_path_ctrl.sorter_busy                   (sorter_busy),
    .\gold.u_scheduler.r_valid                       (r_valid),
    .\gold.u_scheduler.r_kind                        (r_kind),
    .\gold.u_scheduler.r_frozen                      (r_frozen),
    .\gold.u_scheduler.x_valid                       (x_valid),
    .\gold.u_scheduler.x_kind                        (x_kind),
    .\gold.u_scheduler.x_frozen                      (x_frozen),
    .\gold.u_scheduler.e_valid                       (e_valid),
    .\gold.u_scheduler.e_kind                        (e_kind),
    .\gold.u_scheduler.e_frozen                      (e_frozen),
    .\gold.leaf_valid                                (leaf_valid),
    .\gold.leaf_frozen                               (leaf_frozen),
    .\gold.u_path_ctrl.u_sorter.leaf_stage_valid     (leaf_stage_valid),
    .\gold.u_path_ctrl.u_sorter.leaf_stage_frozen    (leaf_stage_frozen),
    .\gold.u_path_ctrl.u_sorter.child_stage_valid    (child_stage_valid),
    .\gold.u_path_ctrl.u_sorter.compare_stage_valid  (compare_stage_valid),
    .\gold.u_path_ctrl.u_sorter.surv_valid_reg       (surv_valid),
    .\gold.u_path_ctrl.result_valid_reg              (result_valid),
    .\gold.u_path_ctrl.u_traceback.choose_stage      (choose_stage),
    .\gold.u_path_ctrl.u_traceback.reading           (reading),
    .\gold.u_path_ctrl.u_traceback.data_valid        (data_valid)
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

  // Mark a drain of the original that started at 8
  initial long_drain = 1'b0;

  always @(posedge clk) begin
    long_drain <= gold_drain && (long_drain || gold_count == 4'd8);
  end

  assign same = gate_pending == gold_pending && gate_state == gold_state;

  always @(*) begin
    if (age == 2'd3) begin

      // Follow the last leaf of the original down the pipeline and through the sort loop
      assert (stages >= 4'd6 && stages <= 4'd9);
      assert (gold_state == 3'd0 || gold_state > STATE_VERDICT || (pass_n >= 4'd6 && pass_n <= 4'd9));
      assert (walker_list == path_list);
      assert (gold_running == (gold_state == STATE_RUN));
      assert (!gold_drain || (gold_count <= 4'd8 && gold_running && gold_started));
      assert (gold_state != STATE_RUN || (!gold_pending && !result_valid && !choose_stage && !reading && !data_valid));
      if (gold_drain && gold_count == 4'd8) begin
        assert (!long_drain && walker_list && r_valid && r_kind == KIND_LEAF && !r_frozen[0]);
      end
      if (gold_drain && long_drain) begin
        assert (gold_count <= 4'd7);
        assert (gold_count != 4'd7 || (x_valid && x_kind == KIND_LEAF && !x_frozen[0]));
        assert (gold_count != 4'd6 || (e_valid && e_kind == KIND_LEAF && !e_frozen[0]));
        assert (gold_count != 4'd5 || (leaf_valid && !leaf_frozen));
        assert (gold_count != 4'd4 || (leaf_stage_valid && !leaf_stage_frozen));
        assert (gold_count != 4'd3 || child_stage_valid);
        assert (gold_count != 4'd2 || compare_stage_valid);
        assert (gold_count != 4'd1 || surv_valid);
        assert (gold_count == 4'd0 || gold_count > 4'd4 || sorter_busy);
      end

      // Check that the changed walker runs 4 cycles ahead only inside such a drain
      if (!(gold_drain && (gold_count == 4'd8 || long_drain))) begin
        assert (gate_running == gold_running && gate_drain == gold_drain && gate_count == gold_count && same);
      end else if (gold_count >= 4'd4) begin
        assert (gate_running && gate_drain && gate_count == gold_count - 4'd4 && same);
      end else begin
        assert (!gate_running && !gate_drain && gate_count == 4'd0 && gate_pending && gate_state == STATE_VERDICT);
      end
    end
  end

endmodule
