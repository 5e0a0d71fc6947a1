// Pass scope for the partial-sum and queue lemmas

module pdec_pass_scope (
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cand_valid,
  input  logic             cand_error,
  input  logic             cand_half,
  input  logic [3:0]       cand_n,
  input  logic [7:0]       cand_k,
  input  logic [15:0]      cand_rnti,
  input  logic [15:0]      cand_tag,
  input  logic [1:0]       cand_ladder,
  input  logic             res_ready,
  input  logic [63:0]      chan_read_data,
  input  logic [3:0][1:0]  pointer,
  input  logic [1:0]       pair_decision,
  input  logic [3:0][7:0]  leaf_llr,
  input  logic             verdict_valid,
  input  logic             verdict_pass,
  input  logic [139:0]     verdict_payload,
  input  logic [3:0][1:0]  sort_parent,
  input  logic [3:0]       sort_bit,
  output logic             core_ready,
  output logic             cand_take,
  output logic             pass_start,
  output logic [1:0]       pass_mode,
  output logic [3:0]       pass_n,
  output logic [7:0]       pass_k,
  output logic [15:0]      pass_rnti,
  output logic             pass_half,
  output logic             res_valid,
  output logic [15:0]      res_tag,
  output logic [7:0]       res_a,
  output logic             res_pass,
  output logic             res_error,
  output logic [1:0]       res_list,
  output logic [139:0]     res_payload,
  output logic [5:0]       count_pulse,
  output logic             core_busy,
  output logic             chan_read_enable,
  output logic [6:0]       chan_read_addr,
  output logic             bank_read_enable,
  output logic [5:0]       bank_read_addr,
  output logic [7:0]       bank_write_enable,
  output logic [5:0]       bank_write_addr,
  output logic             bank_write_offset,
  output logic [3:0]       pointer_stage,
  output logic             bank_source,
  output logic             channel_source,
  output logic [3:0][1:0]  group_column,
  output logic [3:0]       load_a,
  output logic [3:0]       load_b,
  output logic [2:0]       cross_stage,
  output logic [1:0]       cross_chunk,
  output logic             pick_local,
  output logic             pick_offset,
  output logic [2:0]       pick_stage,
  output logic [1:0]       pick_chunk,
  output logic [3:0]       compute_next,
  output logic             g_select_next,
  output logic             stage_write_next,
  output logic [2:0]       write_stage_next,
  output logic [2:0]       write_chunk_next,
  output logic             leaf_write_next,
  output logic             own_write,
  output logic [3:0]       own_stage,
  output logic [3:0]       psum_pick_stage,
  output logic [3:0]       psum_pick_word,
  output logic [3:0][1:0]  psum_column_next,
  output logic [3:0][1:0]  psum_copy_next,
  output logic             psum_update,
  output logic [8:0]       psum_leaf,
  output logic [3:0][1:0]  psum_decision,
  output logic [3:0][1:0]  psum_source,
  output logic [1:0]       pair_frozen,
  output logic             surv_valid,
  output logic [3:0][1:0]  surv_parent,
  output logic [3:0]       surv_bit,
  output logic [3:0]       surv_active
);

  logic             clk;
  logic             pass_end;
  logic             leaf_ready;
  logic [1:0]       sc_valid;
  logic [1:0]       sc_info;
  logic [1:0]       sc_bit;
  logic             leaf_valid;
  logic             leaf_frozen;
  logic             result_valid;
  logic             result_pass;
  logic [139:0]     result_payload;

  // Take only code sizes that the ingress accepts
  always_comb begin
    if (cand_valid && !cand_error) begin
      assume (cand_n >= 4'd6 && cand_n <= 4'd9);
    end
  end

  pdec_proof_clock u_clock (
    .clk (clk)
  );

  // Feed the ladder a free verdict and the scheduler free sort decisions
  // Any verdict and any survivor choice cover what path control gives, and the CRC, traceback and sorter data
  // then drop out of the proofs.
  pdec_ladder u_ladder (
    .clk               (clk),
    .rst               (rst),
    .cand_valid        (cand_valid),
    .cand_error        (cand_error),
    .cand_half         (cand_half),
    .cand_n            (cand_n),
    .cand_k            (cand_k),
    .cand_rnti         (cand_rnti),
    .cand_tag          (cand_tag),
    .cand_ladder       (cand_ladder),
    .core_ready        (core_ready),
    .cand_take         (cand_take),
    .pass_start        (pass_start),
    .pass_mode         (pass_mode),
    .pass_n            (pass_n),
    .pass_k            (pass_k),
    .pass_rnti         (pass_rnti),
    .pass_half         (pass_half),
    .pass_end          (pass_end),
    .result_valid      (verdict_valid),
    .result_pass       (verdict_pass),
    .result_payload    (verdict_payload),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_tag           (res_tag),
    .res_a             (res_a),
    .res_pass          (res_pass),
    .res_error         (res_error),
    .res_list          (res_list),
    .res_payload       (res_payload),
    .count_pulse       (count_pulse),
    .core_busy         (core_busy)
  );

  pdec_scheduler u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .start             (pass_start),
    .mode              (pass_mode),
    .code_stages       (pass_n),
    .half              (pass_half),
    .pass_end          (pass_end),
    .leaf_ready        (leaf_ready),
    .surv_valid        (surv_valid),
    .surv_parent       (sort_parent),
    .surv_bit          (sort_bit),
    .sc_valid          (sc_valid),
    .sc_info           (sc_info),
    .sc_bit            (sc_bit),
    .leaf_valid        (leaf_valid),
    .leaf_frozen       (leaf_frozen),
    .chan_read_enable  (chan_read_enable),
    .chan_read_addr    (chan_read_addr),
    .chan_read_data    (chan_read_data),
    .bank_read_enable  (bank_read_enable),
    .bank_read_addr    (bank_read_addr),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_offset (bank_write_offset),
    .pointer_stage     (pointer_stage),
    .pointer           (pointer),
    .bank_source       (bank_source),
    .channel_source    (channel_source),
    .group_column      (group_column),
    .load_a            (load_a),
    .load_b            (load_b),
    .cross_stage       (cross_stage),
    .cross_chunk       (cross_chunk),
    .pick_local        (pick_local),
    .pick_offset       (pick_offset),
    .pick_stage        (pick_stage),
    .pick_chunk        (pick_chunk),
    .compute_next      (compute_next),
    .g_select_next     (g_select_next),
    .stage_write_next  (stage_write_next),
    .write_stage_next  (write_stage_next),
    .write_chunk_next  (write_chunk_next),
    .leaf_write_next   (leaf_write_next),
    .own_write         (own_write),
    .own_stage         (own_stage),
    .psum_pick_stage   (psum_pick_stage),
    .psum_pick_word    (psum_pick_word),
    .psum_column_next  (psum_column_next),
    .psum_copy_next    (psum_copy_next),
    .psum_update       (psum_update),
    .psum_leaf         (psum_leaf),
    .psum_decision     (psum_decision),
    .psum_source       (psum_source),
    .pair_frozen       (pair_frozen),
    .pair_decision     (pair_decision)
  );

  pdec_path_ctrl u_path_ctrl (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_mode         (pass_mode),
    .pass_k            (pass_k),
    .pass_rnti         (pass_rnti),
    .leaf_ready        (leaf_ready),
    .sc_valid          (sc_valid),
    .sc_info           (sc_info),
    .sc_bit            (sc_bit),
    .leaf_valid        (leaf_valid),
    .leaf_frozen       (leaf_frozen),
    .leaf_llr          (leaf_llr),
    .surv_valid        (surv_valid),
    .surv_parent       (surv_parent),
    .surv_bit          (surv_bit),
    .surv_active       (surv_active),
    .pass_end          (pass_end),
    .result_valid      (result_valid),
    .result_pass       (result_pass),
    .result_payload    (result_payload)
  );

endmodule
