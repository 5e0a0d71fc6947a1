// Kept-index rate lemma of the pass scope

module pdec_queue_rate_lemma (
  input logic       clk,
  input logic       rst,
  input logic [1:0] pop,
  input logic [3:0] filled,
  input logic [7:0] unread,
  input logic       pick_valid,
  input logic [1:0] reserved,
  input logic [1:0] sc_stage_valid,
  input logic [1:0] sc_valid,
  input logic       walker_list,
  input logic       path_list,
  input logic       running,
  input logic       walker_started,
  input logic       drain,
  input logic [3:0] op_stage,
  input logic [8:0] leaf_index,
  input logic [3:0] stages,
  input logic [2:0] ladder_state,
  input logic [3:0] pass_n,
  input logic [6:0] beat,
  input logic [6:0] beat_last,
  input logic       r_valid,
  input logic [2:0] r_kind,
  input logic       x_valid,
  input logic [2:0] x_kind,
  input logic       e_valid,
  input logic [2:0] e_kind
);

  localparam logic [2:0] KIND_LEAF = 3'd4;

  logic started;
  logic exhausted;
  logic r_leaf;
  logic x_leaf;
  logic e_leaf;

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

  assign exhausted = unread == 8'd0 && !pick_valid;
  assign r_leaf = r_valid && r_kind == KIND_LEAF;
  assign x_leaf = x_valid && x_kind == KIND_LEAF;
  assign e_leaf = e_valid && e_kind == KIND_LEAF;

  // Check that a pop exceeds the entries held only once the producer has given every index of the pass
  // The steps: SC leaf pairs sit an even leaf apart and never in adjacent pipeline stages, so pops never come
  // in adjacent cycles, and once the walker has started, a producer with indices left holds two or more.
  always_comb begin
    if (started) begin
      assert (pop == 2'd0 || filled[pop - 2'd1] || exhausted);
      assert (walker_list == path_list);
      assert (filled == 4'b0000 || filled == 4'b0001 || filled == 4'b0011 || filled == 4'b0111 || filled == 4'b1111);
      assert (!walker_started || unread == 8'd0 || pick_valid);
      assert (!walker_started || exhausted || filled[1]);
      assert (!walker_started || exhausted || reserved != 2'd2 || filled[2]);
      assert (walker_started || sc_stage_valid == 2'b00 && sc_valid == 2'b00 && !r_valid && !x_valid && !e_valid);
      assert (stages >= 4'd6 && stages <= 4'd9);
      assert (ladder_state == 3'd0 || ladder_state > 3'd3 || pass_n >= 4'd6 && pass_n <= 4'd9);
      assert (!running || 10'(leaf_index) < 10'(1 << stages));
      assert (op_stage != 4'd0 || beat == 7'd0 && beat_last == 7'd0);
      if (!walker_list) begin
        assert (!running || leaf_index[0] == 1'b0);
        assert (!r_leaf || op_stage != 4'd0 || drain || !running);
        assert (!(r_leaf && x_leaf) && !(x_leaf && e_leaf) && !(e_leaf && sc_valid != 2'b00));
        assert (!(sc_valid != 2'b00 && sc_stage_valid != 2'b00));
      end
    end
  end

endmodule

bind pdec_pass_scope pdec_queue_rate_lemma u_queue_rate_lemma (
  .clk            (clk),
  .rst            (rst),
  .pop            (u_path_ctrl.pop),
  .filled         (u_path_ctrl.filled),
  .unread         (u_path_ctrl.u_kept_index.unread),
  .pick_valid     (u_path_ctrl.u_kept_index.pick_valid),
  .reserved       (u_path_ctrl.reserved),
  .sc_stage_valid (u_path_ctrl.sc_stage_valid),
  .sc_valid       (sc_valid),
  .walker_list    (u_scheduler.list_mode),
  .path_list      (u_path_ctrl.list_mode),
  .running        (u_scheduler.u_walker.running),
  .walker_started (u_scheduler.u_walker.started),
  .drain          (u_scheduler.u_walker.drain),
  .op_stage       (u_scheduler.u_walker.op_stage),
  .leaf_index     (u_scheduler.u_walker.leaf_index),
  .stages         (u_scheduler.u_walker.stages),
  .ladder_state   (u_ladder.state),
  .pass_n         (pass_n),
  .beat           (u_scheduler.u_walker.beat),
  .beat_last      (u_scheduler.u_walker.beat_last),
  .r_valid        (u_scheduler.r_valid),
  .r_kind         (u_scheduler.r_kind),
  .x_valid        (u_scheduler.x_valid),
  .x_kind         (u_scheduler.x_kind),
  .e_valid        (u_scheduler.e_valid),
  .e_kind         (u_scheduler.e_kind)
);
