// Kept-index count lemma of the pass scope

module pdec_queue_count_lemma (
  input logic       clk,
  input logic       rst,
  input logic       pass_start,
  input logic [7:0] pass_k,
  input logic [1:0] sc_valid,
  input logic [1:0] sc_info,
  input logic       leaf_valid,
  input logic       leaf_frozen,
  input logic [1:0] pop,
  input logic [3:0] filled,
  input logic [7:0] unread,
  input logic       pick_valid,
  input logic [1:0] reserved,
  input logic       list_pop,
  input logic       walker_list,
  input logic       path_list,
  input logic       leaf_stage_valid,
  input logic       leaf_stage_frozen,
  input logic       child_stage_valid,
  input logic       compare_stage_valid,
  input logic       surv_valid
);

  logic       started;
  logic [7:0] pass_size;
  logic [8:0] information;
  logic [8:0] arriving;
  logic [8:0] popped;
  logic [8:0] held;
  logic [8:0] in_flight;

  // Reset on the first clock edge
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Count the information leaves handed to path control and the indices popped in this pass
  assign arriving = 9'(sc_valid[0] & sc_info[0]) + 9'(sc_valid[1] & sc_info[1]) + 9'(leaf_valid & !leaf_frozen);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_size <= 8'd0;
      information <= 9'd0;
      popped <= 9'd0;
    end else if (pass_start) begin
      pass_size <= pass_k;
      information <= 9'd0;
      popped <= 9'd0;
    end else begin
      information <= information + arriving;
      popped <= popped + 9'(pop);
    end
  end

  // Take at most K information leaves a pass, as the ingress and the channel buffer ensure
  always_comb begin
    if (!rst && !pass_start) begin
      assume (information + arriving <= {1'b0, pass_size});
    end
  end

  // Take the rate lemma, proved on the same scope
  always_comb begin
    if (started) begin
      assume (pop == 2'd0 || filled[pop - 2'd1] || unread == 8'd0 && !pick_valid);
    end
  end

  // Count the entries held and the leaves between the handover and their pop
  assign held = 9'(filled[0]) + 9'(filled[1]) + 9'(filled[2]) + 9'(filled[3]);
  assign in_flight = 9'(reserved) + 9'(list_pop) + 9'(surv_valid) + 9'(compare_stage_valid) + 9'(child_stage_valid)
                     + 9'(leaf_stage_valid & !leaf_stage_frozen);

  // Check that every index of the pass is produced, held or popped, and every leaf handed over is popped or
  // on its way, so that an exhausted producer still holds every pop
  always_comb begin
    if (started) begin
      assert (walker_list == path_list);
      assert (!walker_list || sc_valid == 2'b00 && reserved == 2'd0);
      assert (walker_list || !leaf_valid && !leaf_stage_valid && !child_stage_valid && !compare_stage_valid
              && !surv_valid && !list_pop);
      assert (filled == 4'b0000 || filled == 4'b0001 || filled == 4'b0011 || filled == 4'b0111 || filled == 4'b1111);
      assert (held + 9'(pick_valid) + 9'(unread) + popped == {1'b0, pass_size});
      assert (information == popped + in_flight);
      assert (pop == 2'd0 || filled[pop - 2'd1]);
    end
  end

endmodule

bind pdec_pass_scope pdec_queue_count_lemma u_queue_count_lemma (
  .clk                 (clk),
  .rst                 (rst),
  .pass_start          (pass_start),
  .pass_k              (pass_k),
  .sc_valid            (sc_valid),
  .sc_info             (sc_info),
  .leaf_valid          (leaf_valid),
  .leaf_frozen         (leaf_frozen),
  .pop                 (u_path_ctrl.pop),
  .filled              (u_path_ctrl.filled),
  .unread              (u_path_ctrl.u_kept_index.unread),
  .pick_valid          (u_path_ctrl.u_kept_index.pick_valid),
  .reserved            (u_path_ctrl.reserved),
  .list_pop            (u_path_ctrl.list_pop),
  .walker_list         (u_scheduler.list_mode),
  .path_list           (u_path_ctrl.list_mode),
  .leaf_stage_valid    (u_path_ctrl.u_sorter.leaf_stage_valid),
  .leaf_stage_frozen   (u_path_ctrl.u_sorter.leaf_stage_frozen),
  .child_stage_valid   (u_path_ctrl.u_sorter.child_stage_valid),
  .compare_stage_valid (u_path_ctrl.u_sorter.compare_stage_valid),
  .surv_valid          (u_path_ctrl.u_sorter.surv_valid_reg)
);
