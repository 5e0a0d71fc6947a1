// Scheduler relation for mutant 91

module pdec_clear_schedule (
  input  logic            rst,
  input  logic            start,
  input  logic [1:0]      mode,
  input  logic [3:0]      code_stages,
  input  logic            half,
  input  logic            leaf_ready,
  input  logic            surv_valid,
  input  logic [3:0][1:0] surv_parent,
  input  logic [3:0]      surv_bit,
  input  logic [63:0]     chan_read_data,
  input  logic [3:0][1:0] pointer,
  input  logic [1:0]      pair_decision
);

  localparam logic [2:0] KIND_LEAF = 3'd4;

  logic clk;

  pdec_proof_clock u_clock (
    .clk (clk)
  );

  pdec_scheduler u_original (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .mode           (mode),
    .code_stages    (code_stages),
    .half           (half),
    .leaf_ready     (leaf_ready),
    .surv_valid     (surv_valid),
    .surv_parent    (surv_parent),
    .surv_bit       (surv_bit),
    .chan_read_data (chan_read_data),
    .pointer        (pointer),
    .pair_decision  (pair_decision)
  );

  pdec_scheduler_changed u_changed (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .mode           (mode),
    .code_stages    (code_stages),
    .half           (half),
    .leaf_ready     (leaf_ready),
    .surv_valid     (surv_valid),
    .surv_parent    (surv_parent),
    .surv_bit       (surv_bit),
    .chan_read_data (chan_read_data),
    .pointer        (pointer),
    .pair_decision  (pair_decision)
  );

  // Compare every output but the partial-sum update, and every register
  always_comb begin
    assert (u_changed.pass_end == u_original.pass_end);
    assert (u_changed.sc_valid == u_original.sc_valid);
    assert (u_changed.sc_info == u_original.sc_info);
    assert (u_changed.sc_bit == u_original.sc_bit);
    assert (u_changed.leaf_valid == u_original.leaf_valid);
    assert (u_changed.leaf_frozen == u_original.leaf_frozen);
    assert (u_changed.chan_read_enable == u_original.chan_read_enable);
    assert (u_changed.chan_read_addr == u_original.chan_read_addr);
    assert (u_changed.bank_read_enable == u_original.bank_read_enable);
    assert (u_changed.bank_read_addr == u_original.bank_read_addr);
    assert (u_changed.bank_write_enable == u_original.bank_write_enable);
    assert (u_changed.bank_write_addr == u_original.bank_write_addr);
    assert (u_changed.bank_write_offset == u_original.bank_write_offset);
    assert (u_changed.pointer_stage == u_original.pointer_stage);
    assert (u_changed.bank_source == u_original.bank_source);
    assert (u_changed.channel_source == u_original.channel_source);
    assert (u_changed.group_column == u_original.group_column);
    assert (u_changed.load_a == u_original.load_a);
    assert (u_changed.load_b == u_original.load_b);
    assert (u_changed.cross_stage == u_original.cross_stage);
    assert (u_changed.cross_chunk == u_original.cross_chunk);
    assert (u_changed.pick_local == u_original.pick_local);
    assert (u_changed.pick_offset == u_original.pick_offset);
    assert (u_changed.pick_stage == u_original.pick_stage);
    assert (u_changed.pick_chunk == u_original.pick_chunk);
    assert (u_changed.compute_next == u_original.compute_next);
    assert (u_changed.g_select_next == u_original.g_select_next);
    assert (u_changed.stage_write_next == u_original.stage_write_next);
    assert (u_changed.write_stage_next == u_original.write_stage_next);
    assert (u_changed.write_chunk_next == u_original.write_chunk_next);
    assert (u_changed.leaf_write_next == u_original.leaf_write_next);
    assert (u_changed.own_write == u_original.own_write);
    assert (u_changed.own_stage == u_original.own_stage);
    assert (u_changed.psum_pick_stage == u_original.psum_pick_stage);
    assert (u_changed.psum_pick_word == u_original.psum_pick_word);
    assert (u_changed.psum_column_next == u_original.psum_column_next);
    assert (u_changed.psum_copy_next == u_original.psum_copy_next);
    assert (u_changed.psum_leaf == u_original.psum_leaf);
    assert (u_changed.psum_decision == u_original.psum_decision);
    assert (u_changed.psum_source == u_original.psum_source);
    assert (u_changed.pair_frozen == u_original.pair_frozen);
    assert (u_changed.u_frozen_bits.data_parity == u_original.u_frozen_bits.data_parity);
    assert (u_changed.u_frozen_bits.data_pending == u_original.u_frozen_bits.data_pending);
    assert (u_changed.u_frozen_bits.read_parity == u_original.u_frozen_bits.read_parity);
    assert (u_changed.u_frozen_bits.read_pending == u_original.u_frozen_bits.read_pending);
    assert (u_changed.u_frozen_bits.frozen_pending == u_original.u_frozen_bits.frozen_pending);
    assert (u_changed.u_frozen_bits.frozen_valid == u_original.u_frozen_bits.frozen_valid);
    assert (u_changed.u_frozen_bits.frozen_bits == u_original.u_frozen_bits.frozen_bits);
    assert (u_changed.u_walker.wait_count == u_original.u_walker.wait_count);
    assert (u_changed.u_walker.beat_last == u_original.u_walker.beat_last);
    assert (u_changed.u_walker.drain_count == u_original.u_walker.drain_count);
    assert (u_changed.u_walker.started == u_original.u_walker.started);
    assert (u_changed.u_walker.drain == u_original.u_walker.drain);
    assert (u_changed.u_walker.leaf_index == u_original.u_walker.leaf_index);
    assert (u_changed.u_walker.beat == u_original.u_walker.beat);
    assert (u_changed.u_walker.op_g == u_original.u_walker.op_g);
    assert (u_changed.u_walker.op_stage == u_original.u_walker.op_stage);
    assert (u_changed.u_walker.stages == u_original.u_walker.stages);
    assert (u_changed.u_walker.log_width == u_original.u_walker.log_width);
    assert (u_changed.u_walker.list_mode == u_original.u_walker.list_mode);
    assert (u_changed.u_walker.running == u_original.u_walker.running);
    assert (u_changed.sort_leaf == u_original.sort_leaf);
    assert (u_changed.compute == u_original.compute);
    assert (u_changed.e_frozen == u_original.e_frozen);
    assert (u_changed.e_leaf == u_original.e_leaf);
    assert (u_changed.e_beat == u_original.e_beat);
    assert (u_changed.e_stage == u_original.e_stage);
    assert (u_changed.e_kind == u_original.e_kind);
    assert (u_changed.e_valid == u_original.e_valid);
    assert (u_changed.x_frozen == u_original.x_frozen);
    assert (u_changed.x_leaf == u_original.x_leaf);
    assert (u_changed.x_beat == u_original.x_beat);
    assert (u_changed.x_g == u_original.x_g);
    assert (u_changed.x_stage == u_original.x_stage);
    assert (u_changed.x_kind == u_original.x_kind);
    assert (u_changed.x_valid == u_original.x_valid);
    assert (u_changed.r_frozen == u_original.r_frozen);
    assert (u_changed.r_leaf == u_original.r_leaf);
    assert (u_changed.r_beat == u_original.r_beat);
    assert (u_changed.r_g == u_original.r_g);
    assert (u_changed.r_stage == u_original.r_stage);
    assert (u_changed.r_kind == u_original.r_kind);
    assert (u_changed.r_valid == u_original.r_valid);
    assert (u_changed.half_reg == u_original.half_reg);
  end

  // Check the update of the changed copy against the form that the partial-sum lemma uses
  always_comb begin
    assert (u_changed.psum_update == (surv_valid || u_original.e_valid && u_original.e_kind == KIND_LEAF
                                      && !u_original.list_mode || u_original.e_valid
                                      && u_original.e_kind != KIND_LEAF && u_original.e_frozen[0]));
  end

endmodule
