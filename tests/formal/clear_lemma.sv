// Partial-sum lemma of the pass scope for mutant 91

module pdec_clear_lemma (
  input logic            clk,
  input logic            rst,
  input logic            scan_en,
  input logic            psum_update,
  input logic [8:0]      psum_leaf,
  input logic [3:0][1:0] psum_decision,
  input logic [3:0][1:0] psum_source,
  input logic [3:0]      psum_pick_stage,
  input logic [3:0]      compute_next,
  input logic            g_select_next,
  input logic            surv_valid,
  input logic            list_mode,
  input logic            path_list,
  input logic [2:0]      ladder_state,
  input logic [3:0]      pass_n,
  input logic            running,
  input logic            walker_started,
  input logic            drain,
  input logic [2:0]      wait_count,
  input logic [3:0]      stages,
  input logic [3:0]      op_stage,
  input logic            op_g,
  input logic [6:0]      beat,
  input logic [6:0]      beat_last,
  input logic [8:0]      leaf_index,
  input logic            r_valid,
  input logic [2:0]      r_kind,
  input logic [3:0]      r_stage,
  input logic            r_g,
  input logic [8:0]      r_leaf,
  input logic [1:0]      r_frozen,
  input logic            x_valid,
  input logic [2:0]      x_kind,
  input logic [3:0]      x_stage,
  input logic            x_g,
  input logic [8:0]      x_leaf,
  input logic [1:0]      x_frozen,
  input logic            e_valid,
  input logic [2:0]      e_kind,
  input logic [3:0]      e_stage,
  input logic [8:0]      e_leaf,
  input logic [1:0]      e_frozen,
  input logic [8:0]      sort_leaf,
  input logic            leaf_valid,
  input logic            leaf_frozen,
  input logic            sort_leaf_valid,
  input logic            sort_leaf_frozen,
  input logic            sort_child_valid,
  input logic            sort_compare_valid,
  input logic [1:0]      frozen_valid,
  input logic [1:0]      frozen_pending,
  input logic            read_pending,
  input logic            read_parity,
  input logic            data_pending,
  input logic            data_parity,
  input logic [1:0]      frozen_now
);

  localparam logic [2:0] KIND_LEAF = 3'd4;

  logic        started;
  logic        changed_update;
  logic [8:0]  differ;
  logic [8:0]  zero;
  logic [15:0] differ_wide;
  logic [3:0]  read_stage;
  logic        g_select;
  logic        computing;
  logic        sorting;
  logic [8:0]  oldest_leaf;
  logic        word_parity;
  logic        next_word;
  logic [2:0]  leaf_in_word;
  logic        r_information;
  logic        x_information;
  logic        e_information;

  // Find the stages that a leaf clears, as the partial-sum columns decode them
  function automatic logic [8:0] cleared(input logic [8:0] leaf);
    for (int s = 0; s < 9; s++) begin
      cleared[s] = !leaf[s] && ((leaf & 9'((1 << s) - 1)) == 9'd0);
    end
  endfunction

  // Find the stage of the g step that starts a leaf, 9 for leaf 0
  function automatic logic [3:0] lowest_one(input logic [8:0] leaf);
    lowest_one = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (leaf[b]) begin
        lowest_one = 4'(b);
      end
    end
  endfunction

  // Reset on the first clock edge, with scan off
  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // Form the update of mutant 91, which the schedule proof ties to the changed scheduler
  assign changed_update = surv_valid || e_valid && e_kind == KIND_LEAF && !list_mode
                          || e_valid && e_kind != KIND_LEAF && e_frozen[0];

  pdec_clear_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .original_update (psum_update),
    .changed_update  (changed_update),
    .leaf            (psum_leaf),
    .decision        (psum_decision),
    .source          (psum_source),
    .differ          (differ),
    .zero            (zero)
  );

  // Register the lane controls and the read stage as the lane groups and columns do
  always_ff @(posedge clk) begin
    read_stage <= psum_pick_stage;
    g_select <= g_select_next;
    computing <= !rst && compute_next != 4'd0;
  end

  // Check that a g step reads only stages on which the copies agree
  assign differ_wide = {7'd0, differ};

  always_comb begin
    if (started && g_select && computing) begin
      assert (read_stage <= 4'd8 && !differ_wide[read_stage]);
    end
  end

  // Name the states that the invariants below use
  assign sorting = leaf_valid && !leaf_frozen || sort_leaf_valid && !sort_leaf_frozen || sort_child_valid
                   || sort_compare_valid || surv_valid;
  assign oldest_leaf = e_valid ? e_leaf : x_valid ? x_leaf : r_valid ? r_leaf : leaf_index;
  assign word_parity = leaf_index[3];
  assign leaf_in_word = leaf_index[2:0];
  assign next_word = 7'(leaf_index[8:3]) + 7'd1 < 7'(1 << (stages - 4'd3));
  assign r_information = r_valid && r_kind == KIND_LEAF && list_mode && !r_frozen[0];
  assign x_information = x_valid && x_kind == KIND_LEAF && list_mode && !x_frozen[0];
  assign e_information = e_valid && e_kind == KIND_LEAF && list_mode && !e_frozen[0];

  // Hold the invariants that make the read check inductive
  // The copies differ only on stages that the mutant cleared early for the oldest leaf in the pipeline, or for
  // the leaf being sorted, and the changed copy holds zero there. A frozen list leaf reaches execute one cycle
  // after its stage-1 operation, whose early clear carried the same frozen flag, because the flag's word was
  // fetched before that operation issued.
  always_comb begin
    if (started) begin

      // Pass sizes and walker position
      assert (stages >= 4'd6 && stages <= 4'd9);
      assert (ladder_state == 3'd0 || ladder_state > 3'd3 || pass_n >= 4'd6 && pass_n <= 4'd9);
      assert (list_mode == path_list);
      assert (!running || 10'(leaf_index) < 10'(1 << stages));
      assert (list_mode || !leaf_index[0]);
      assert (op_stage <= stages - 4'd1);
      assert (beat <= beat_last);
      assert (op_stage != 4'd0 || beat_last == 7'd0);
      assert (!op_g || leaf_index != 9'd0 && op_stage == lowest_one(leaf_index));
      assert (walker_started || !running
              || leaf_index == 9'd0 && op_stage == stages - 4'd1 && beat == 7'd0 && !drain
                 && !r_valid && !x_valid && !e_valid);

      // Pipeline fields
      assert (!r_valid || (r_kind == KIND_LEAF) == (r_stage == 4'd0));
      assert (!x_valid || (x_kind == KIND_LEAF) == (x_stage == 4'd0));
      assert (!e_valid || (e_kind == KIND_LEAF) == (e_stage == 4'd0));
      assert (!(r_valid && r_g) || r_leaf != 9'd0 && r_stage == lowest_one(r_leaf));
      assert (!(x_valid && x_g) || x_leaf != 9'd0 && x_stage == lowest_one(x_leaf));
      assert (!computing || e_valid && read_stage == e_stage);
      assert (!(computing && g_select) || e_leaf != 9'd0 && read_stage == lowest_one(e_leaf));
      assert (!r_valid || r_kind == KIND_LEAF || leaf_index == r_leaf);
      assert (!x_valid || x_kind == KIND_LEAF || (r_valid ? r_leaf : leaf_index) == x_leaf);
      assert (!e_valid || e_kind == KIND_LEAF || (x_valid ? x_leaf : r_valid ? r_leaf : leaf_index) == e_leaf);

      // Sort of an information leaf against the walker's wait
      assert (!r_information || !running || drain || wait_count == 3'd5);
      assert (!x_information || (!running || drain || wait_count == 3'd4) && !r_valid);
      assert (!e_information || (!running || drain || wait_count == 3'd3) && !r_valid && !x_valid);
      assert (!leaf_valid || list_mode);
      assert (!(leaf_valid && !leaf_frozen) || (!running || drain || wait_count == 3'd2)
              && !r_valid && !x_valid && !e_valid);
      assert (!(sort_leaf_valid && !sort_leaf_frozen) || (!running || drain || wait_count == 3'd1)
              && !r_valid && !x_valid && !e_valid);
      assert (!sort_child_valid || !r_valid && !x_valid && !e_valid);
      assert (!sort_compare_valid || !x_valid && !e_valid);
      assert (!surv_valid || !e_valid);

      // Tracker state
      assert ((differ & ~zero) == 9'd0);
      assert (sorting || (differ & ~cleared(oldest_leaf)) == 9'd0);
      assert (!sorting || (differ & ~cleared(sort_leaf)) == 9'd0);

      // Frozen-bit fetches
      assert ((frozen_pending & frozen_valid) == 2'b00);
      for (int b = 0; b < 2; b++) begin
        assert (!frozen_pending[b] || read_pending && read_parity == 1'(b) || data_pending && data_parity == 1'(b));
      end
      assert (!read_pending || frozen_pending[read_parity]);
      assert (!data_pending || frozen_pending[data_parity]);
      assert (!(read_pending && data_pending && read_parity == data_parity));

      // Frozen flags of list passes, fetched ahead of the operations that carry them
      if (list_mode && running && !drain) begin
        assert (leaf_index == 9'd0 || frozen_valid[word_parity]);
        assert (!walker_started || leaf_index != 9'd0 || frozen_valid[0]
                || op_stage == stages - 4'd1 && (beat == 7'd0 && frozen_pending[0]
                                                 || beat == 7'd1 && data_pending && !data_parity));
        assert (leaf_in_word == 3'd0 || !next_word || frozen_valid[!word_parity] || frozen_pending[!word_parity]);
        assert (leaf_in_word < 3'd2 || !next_word || frozen_valid[!word_parity]
                || data_pending && data_parity == !word_parity);
        assert (leaf_in_word < 3'd3 || !next_word || frozen_valid[!word_parity]);
        assert (!walker_started || op_stage != 4'd0 || leaf_index[0]
                || r_valid && r_stage == 4'd1 && r_leaf == leaf_index && r_frozen[0] == frozen_now[0]
                   && frozen_valid[word_parity] && wait_count == 3'd0);
      end

      // Stage-1 operation ahead of every even list leaf, and its early clear
      if (list_mode) begin
        assert (!(r_valid && r_kind == KIND_LEAF && !r_leaf[0])
                || x_valid && x_stage == 4'd1 && x_leaf == r_leaf && x_frozen[0] == r_frozen[0]);
        assert (!(x_valid && x_kind == KIND_LEAF && !x_leaf[0])
                || e_valid && e_stage == 4'd1 && e_leaf == x_leaf && e_frozen[0] == x_frozen[0]);
        assert (!(e_valid && e_kind == KIND_LEAF && e_frozen[0]) || (cleared(e_leaf) & ~zero) == 9'd0);
      end

    end
  end

endmodule

bind pdec_pass_scope pdec_clear_lemma u_clear_lemma (
  .clk                (clk),
  .rst                (rst),
  .scan_en            (scan_en),
  .psum_update        (psum_update),
  .psum_leaf          (psum_leaf),
  .psum_decision      (psum_decision),
  .psum_source        (psum_source),
  .psum_pick_stage    (psum_pick_stage),
  .compute_next       (compute_next),
  .g_select_next      (g_select_next),
  .surv_valid         (surv_valid),
  .list_mode          (u_scheduler.list_mode),
  .path_list          (u_path_ctrl.list_mode),
  .ladder_state       (u_ladder.state),
  .pass_n             (pass_n),
  .running            (u_scheduler.u_walker.running),
  .walker_started     (u_scheduler.u_walker.started),
  .drain              (u_scheduler.u_walker.drain),
  .wait_count         (u_scheduler.u_walker.wait_count),
  .stages             (u_scheduler.u_walker.stages),
  .op_stage           (u_scheduler.u_walker.op_stage),
  .op_g               (u_scheduler.u_walker.op_g),
  .beat               (u_scheduler.u_walker.beat),
  .beat_last          (u_scheduler.u_walker.beat_last),
  .leaf_index         (u_scheduler.u_walker.leaf_index),
  .r_valid            (u_scheduler.r_valid),
  .r_kind             (u_scheduler.r_kind),
  .r_stage            (u_scheduler.r_stage),
  .r_g                (u_scheduler.r_g),
  .r_leaf             (u_scheduler.r_leaf),
  .r_frozen           (u_scheduler.r_frozen),
  .x_valid            (u_scheduler.x_valid),
  .x_kind             (u_scheduler.x_kind),
  .x_stage            (u_scheduler.x_stage),
  .x_g                (u_scheduler.x_g),
  .x_leaf             (u_scheduler.x_leaf),
  .x_frozen           (u_scheduler.x_frozen),
  .e_valid            (u_scheduler.e_valid),
  .e_kind             (u_scheduler.e_kind),
  .e_stage            (u_scheduler.e_stage),
  .e_leaf             (u_scheduler.e_leaf),
  .e_frozen           (u_scheduler.e_frozen),
  .sort_leaf          (u_scheduler.sort_leaf),
  .leaf_valid         (leaf_valid),
  .leaf_frozen        (leaf_frozen),
  .sort_leaf_valid    (u_path_ctrl.u_sorter.leaf_stage_valid),
  .sort_leaf_frozen   (u_path_ctrl.u_sorter.leaf_stage_frozen),
  .sort_child_valid   (u_path_ctrl.u_sorter.child_stage_valid),
  .sort_compare_valid (u_path_ctrl.u_sorter.compare_stage_valid),
  .frozen_valid       (u_scheduler.u_frozen_bits.frozen_valid),
  .frozen_pending     (u_scheduler.u_frozen_bits.frozen_pending),
  .read_pending       (u_scheduler.u_frozen_bits.read_pending),
  .read_parity        (u_scheduler.u_frozen_bits.read_parity),
  .data_pending       (u_scheduler.u_frozen_bits.data_pending),
  .data_parity        (u_scheduler.u_frozen_bits.data_parity),
  .frozen_now         (u_scheduler.frozen_now)
);
