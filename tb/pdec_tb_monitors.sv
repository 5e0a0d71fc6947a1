// Testbench monitors inside the design

// Kept-index queue and information leaves of path control
module pdec_tb_queue_monitor (
  input logic       clk,
  input logic       rst,
  input logic       pass_start,
  input logic [7:0] pass_k,
  input logic       pass_end,
  input logic [1:0] sc_valid,
  input logic [1:0] sc_info,
  input logic       leaf_valid,
  input logic       leaf_frozen,
  input logic [1:0] pop,
  input logic [3:0] filled
);

  int pass_size;
  int information;
  int pops_checked;
  int passes_checked;
  int errors;

  // Check every pop against the entries held
  always @(posedge clk) begin
    if (!rst && pop != 2'd0) begin
      pops_checked++;
      if (!filled[pop - 2'd1]) begin
        errors++;
        $display("MONITOR ERROR: [%0.1f ns] %m pops %0d kept indices while holding %b", $realtime, pop, filled);
      end
    end
  end

  // Count the information leaves of each pass against the K that it started with
  always @(posedge clk) begin
    if (rst || pass_start) begin
      pass_size = rst ? 0 : int'(pass_k);
      information = 0;
    end else begin
      information += int'(sc_valid[0] & sc_info[0]) + int'(sc_valid[1] & sc_info[1]) + int'(leaf_valid & !leaf_frozen);
      if (information > pass_size) begin
        errors++;
        $display("MONITOR ERROR: [%0.1f ns] %m has %0d information leaves in a pass of K = %0d", $realtime,
                 information, pass_size);
      end
      if (pass_end) begin
        passes_checked++;
        if (information != pass_size) begin
          errors++;
          $display("MONITOR ERROR: [%0.1f ns] %m ends a pass with %0d information leaves, K = %0d", $realtime,
                   information, pass_size);
        end
      end
    end
  end

  final begin
    $display("monitor: kept-index queue, %0d pops and %0d passes checked, %0d errors", pops_checked, passes_checked,
             errors);
  end

endmodule

// Partial-sum stages that mutant 91 clears early, read by g steps
module pdec_tb_clear_monitor (
  input logic            clk,
  input logic            rst,
  input logic            surv_valid,
  input logic            e_valid,
  input logic [2:0]      e_kind,
  input logic [1:0]      e_frozen,
  input logic            list_mode,
  input logic            psum_update,
  input logic [8:0]      psum_leaf,
  input logic [3:0][1:0] psum_decision,
  input logic [3:0][1:0] psum_source,
  input logic [3:0]      psum_pick_stage,
  input logic [3:0]      compute_next,
  input logic            g_select_next
);

  localparam logic [2:0] KIND_LEAF = 3'd4;

  logic       changed_update;
  logic [8:0] differ;
  logic [8:0] zero;
  logic [3:0] read_stage;
  logic       g_select;
  logic       computing;
  int         reads_checked;
  int         early_clears;
  int         errors;

  // Form the update of mutant 91 as the partial-sum proofs do
  assign changed_update = surv_valid || e_valid && e_kind == KIND_LEAF && !list_mode
                          || e_valid && e_kind != KIND_LEAF && e_frozen[0];

  pdec_clear_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .original_update (psum_update),
    .changed_update  (changed_update),
    .leaf            (psum_leaf),
    .decision        (psum_decision),
    .source          (psum_source),
    .differ          (differ),
    .zero            (zero)
  );

  // Register the lane controls and the read stage as the lane groups and columns do
  always @(posedge clk) begin
    read_stage <= psum_pick_stage;
    g_select <= g_select_next;
    computing <= !rst && compute_next != 4'd0;
    if (changed_update && !psum_update && !rst) begin
      early_clears++;
    end
  end

  // Check that every g step reads a stage on which both updates agree
  always @(posedge clk) begin
    if (g_select && computing) begin
      reads_checked++;
      if (read_stage > 4'd8 || differ[read_stage]) begin
        errors++;
        $display("MONITOR ERROR: [%0.1f ns] %m: a g step reads stage %0d, which the changed update leaves different",
                 $realtime, read_stage);
      end
    end
  end

  final begin
    $display("monitor: partial sums, %0d g steps checked, %0d updates of the changed copy alone, %0d errors",
             reads_checked, early_clears, errors);
  end

endmodule

// Code size of every good descriptor that the core takes
module pdec_tb_size_monitor (
  input logic       clk,
  input logic       rst,
  input logic       cand_valid,
  input logic       cand_error,
  input logic [3:0] cand_n
);

  int descriptors_checked;
  int errors;

  always @(posedge clk) begin
    if (!rst && cand_valid && !cand_error) begin
      descriptors_checked++;
      if (cand_n < 4'd6 || cand_n > 4'd9) begin
        errors++;
        $display("MONITOR ERROR: [%0.1f ns] %m takes a descriptor with n = %0d", $realtime, cand_n);
      end
    end
  end

  final begin
    $display("monitor: code sizes, %0d descriptor cycles checked, %0d errors", descriptors_checked, errors);
  end

endmodule

bind pdec_path_ctrl pdec_tb_queue_monitor u_queue_monitor (.*);
bind pdec_scheduler pdec_tb_clear_monitor u_clear_monitor (.*);
bind pdec_ladder pdec_tb_size_monitor u_size_monitor (.*);
