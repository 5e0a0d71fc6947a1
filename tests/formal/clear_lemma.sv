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
  input logic            e_valid,
  input logic [2:0]      e_kind,
  input logic [1:0]      e_frozen,
  input logic            list_mode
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

endmodule

bind pdec_pass_scope pdec_clear_lemma u_clear_lemma (
  .clk             (clk),
  .rst             (rst),
  .scan_en         (scan_en),
  .psum_update     (psum_update),
  .psum_leaf       (psum_leaf),
  .psum_decision   (psum_decision),
  .psum_source     (psum_source),
  .psum_pick_stage (psum_pick_stage),
  .compute_next    (compute_next),
  .g_select_next   (g_select_next),
  .surv_valid      (surv_valid),
  .e_valid         (u_scheduler.e_valid),
  .e_kind          (u_scheduler.e_kind),
  .e_frozen        (u_scheduler.e_frozen),
  .list_mode       (u_scheduler.list_mode)
);
