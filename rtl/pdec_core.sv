// Decoder core

module pdec_core #(
  parameter int LANES = 32
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           cand_valid,
  input  logic           cand_error,
  input  logic           cand_half,
  input  logic [3:0]     cand_n,
  input  logic [7:0]     cand_k,
  input  logic [15:0]    cand_rnti,
  input  logic [15:0]    cand_tag,
  input  logic [1:0]     cand_ladder,
  output logic           core_ready,
  output logic           cand_take,
  output logic           chan_read_enable,
  output logic [6:0]     chan_read_addr,
  input  logic [63:0]    chan_read_data,
  output logic           res_valid,
  input  logic           res_ready,
  output logic [15:0]    res_tag,
  output logic [7:0]     res_a,
  output logic           res_pass,
  output logic           res_error,
  output logic [1:0]     res_list,
  output logic [139:0]   res_payload,
  output logic [5:0]     count_pulse,
  output logic           core_busy
);

  localparam int GROUP_LANES = LANES / 4;

  // Pass control
  logic         pass_start;
  logic [1:0]   pass_mode;
  logic [3:0]   pass_n;
  logic [7:0]   pass_k;
  logic [15:0]  pass_rnti;
  logic         pass_half;
  logic         pass_end;
  logic         result_valid;
  logic         result_pass;
  logic [139:0] result_payload;

  // Path control
  logic            leaf_ready;
  logic [1:0]      sc_valid;
  logic [1:0]      sc_info;
  logic [1:0]      sc_bit;
  logic            leaf_valid;
  logic            leaf_frozen;
  logic [3:0][7:0] leaf_llr;
  logic            surv_valid;
  logic [3:0][1:0] surv_parent;
  logic [3:0]      surv_bit;
  logic [3:0]      surv_active;

  // Banks
  logic             bank_read_enable;
  logic [5:0]       bank_read_addr;
  logic [7:0]       bank_write_enable;
  logic [5:0]       bank_write_addr;
  logic             bank_write_offset;
  logic [7:0][63:0] bank_read_data;
  logic [3:0][63:0] bank_even_data;
  logic [3:0][63:0] bank_odd_data;

  // Crossbar and pointers
  logic [3:0]                       pointer_stage;
  logic [3:0][1:0]                  pointer;
  logic                             bank_source;
  logic                             channel_source;
  logic [3:0][1:0]                  group_column;
  logic [3:0][7:0][7:0]             operand_a_next;
  logic [3:0][7:0][7:0]             operand_b_next;
  logic [3:0][GROUP_LANES-1:0][7:0] stage_word_a;
  logic [3:0][GROUP_LANES-1:0][7:0] stage_word_b;

  // Lane group controls
  logic [3:0]                       load_a;
  logic [3:0]                       load_b;
  logic [2:0]                       cross_stage;
  logic [1:0]                       cross_chunk;
  logic                             pick_local;
  logic                             pick_offset;
  logic [2:0]                       pick_stage;
  logic [1:0]                       pick_chunk;
  logic [3:0]                       compute_next;
  logic                             g_select_next;
  logic                             stage_write_next;
  logic [2:0]                       write_stage_next;
  logic [2:0]                       write_chunk_next;
  logic                             leaf_write_next;
  logic                             own_write;
  logic [3:0]                       own_stage;
  logic [3:0][GROUP_LANES-1:0][7:0] output_word;
  logic [3:0][7:0]                  group_leaf_llr;

  // Partial sums
  logic [3:0]                  psum_pick_stage;
  logic [3:0]                  psum_pick_word;
  logic [3:0][1:0]             psum_column_next;
  logic [3:0][1:0]             psum_copy_next;
  logic                        psum_update;
  logic [8:0]                  psum_leaf;
  logic [3:0][1:0]             psum_decision;
  logic [3:0][1:0]             psum_source;
  logic [3:0][GROUP_LANES-1:0] beta;

  // Leaf pair
  logic [1:0] pair_frozen;
  logic [1:0] pair_decision;

  pdec_ladder u_ladder (
    .clk            (clk),
    .rst            (rst),
    .cand_valid     (cand_valid),
    .cand_error     (cand_error),
    .cand_half      (cand_half),
    .cand_n         (cand_n),
    .cand_k         (cand_k),
    .cand_rnti      (cand_rnti),
    .cand_tag       (cand_tag),
    .cand_ladder    (cand_ladder),
    .core_ready     (core_ready),
    .cand_take      (cand_take),
    .pass_start     (pass_start),
    .pass_mode      (pass_mode),
    .pass_n         (pass_n),
    .pass_k         (pass_k),
    .pass_rnti      (pass_rnti),
    .pass_half      (pass_half),
    .pass_end       (pass_end),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .result_payload (result_payload),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_tag        (res_tag),
    .res_a          (res_a),
    .res_pass       (res_pass),
    .res_error      (res_error),
    .res_list       (res_list),
    .res_payload    (res_payload),
    .count_pulse    (count_pulse),
    .core_busy      (core_busy)
  );

  pdec_scheduler #(
    .GROUP_LANES (GROUP_LANES)
  ) u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .start             (pass_start),
    .mode              (pass_mode),
    .code_stages       (pass_n),
    .half              (pass_half),
    .pass_end          (pass_end),
    .leaf_ready        (leaf_ready),
    .surv_valid        (surv_valid),
    .surv_parent       (surv_parent),
    .surv_bit          (surv_bit),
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

  pdec_pointers u_pointers (
    .clk         (clk),
    .rst         (rst),
    .clear       (pass_start),
    .own_write   (own_write),
    .own_stage   (own_stage),
    .surv_valid  (surv_valid),
    .surv_parent (surv_parent),
    .read_stage  (pointer_stage),
    .pointer     (pointer)
  );

  // Tree banks, two per lane group
  for (genvar i = 0; i < 8; i++) begin : g_bank

    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_data = {(64 / (GROUP_LANES * 8)){output_word[i / 2]}};
    assign write_mask = (GROUP_LANES == 8) ? {64{1'b1}} : (bank_write_offset ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

    pdec_bank_ram u_bank (
      .clk          (clk),
      .read_enable  (bank_read_enable),
      .read_addr    (bank_read_addr),
      .read_data    (bank_read_data[i]),
      .write_enable (bank_write_enable[i]),
      .write_addr   (bank_write_addr),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

  end

  for (genvar q = 0; q < 4; q++) begin : g_pair
    assign bank_even_data[q] = bank_read_data[2 * q];
    assign bank_odd_data[q] = bank_read_data[2 * q + 1];
  end

  pdec_crossbar #(
    .GROUP_LANES (GROUP_LANES)
  ) u_crossbar (
    .bank_even_data (bank_even_data),
    .bank_odd_data  (bank_odd_data),
    .stage_word_a   (stage_word_a),
    .stage_word_b   (stage_word_b),
    .bank_source    (bank_source),
    .channel_source (channel_source),
    .channel_data   (chan_read_data),
    .group_column   (group_column),
    .operand_a_next (operand_a_next),
    .operand_b_next (operand_b_next)
  );

  // Lane groups, one per column
  for (genvar q = 0; q < 4; q++) begin : g_group
    pdec_lane_group #(
      .GROUP_LANES (GROUP_LANES)
    ) u_group (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .load_a           (load_a[q]),
      .load_b           (load_b[q]),
      .operand_a_next   (operand_a_next[q]),
      .operand_b_next   (operand_b_next[q]),
      .cross_stage      (cross_stage),
      .cross_chunk      (cross_chunk),
      .stage_word_a     (stage_word_a[q]),
      .stage_word_b     (stage_word_b[q]),
      .pick_local       (pick_local),
      .pick_offset      (pick_offset),
      .pick_stage       (pick_stage),
      .pick_chunk       (pick_chunk),
      .compute_next     (compute_next[q]),
      .g_select_next    (g_select_next),
      .beta             (beta[q]),
      .stage_write_next (stage_write_next),
      .write_stage_next (write_stage_next),
      .write_chunk_next (write_chunk_next),
      .leaf_write_next  (leaf_write_next),
      .output_word      (output_word[q]),
      .leaf_llr         (group_leaf_llr[q])
    );
  end

  pdec_psum #(
    .GROUP_LANES (GROUP_LANES)
  ) u_psum (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .update       (psum_update),
    .leaf         (psum_leaf),
    .decision     (psum_decision),
    .source       (psum_source),
    .pick_stage   (psum_pick_stage),
    .pick_word    (psum_pick_word),
    .column_next  (psum_column_next),
    .copy_next    (psum_copy_next),
    .beta         (beta)
  );

  pdec_leaf_pair u_leaf_pair (
    .llr_a    (output_word[0][0]),
    .llr_b    (output_word[0][1]),
    .frozen   (pair_frozen),
    .decision (pair_decision)
  );

  // Hand each slot the leaf LLR of its first group
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      case (pass_mode)
        2'd1: leaf_llr[q] = group_leaf_llr[(2 * q) % 4];
        default: leaf_llr[q] = group_leaf_llr[q];
      endcase
    end
  end

  pdec_path_ctrl u_path_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_mode      (pass_mode),
    .pass_k         (pass_k),
    .pass_rnti      (pass_rnti),
    .leaf_ready     (leaf_ready),
    .sc_valid       (sc_valid),
    .sc_info        (sc_info),
    .sc_bit         (sc_bit),
    .leaf_valid     (leaf_valid),
    .leaf_frozen    (leaf_frozen),
    .leaf_llr       (leaf_llr),
    .surv_valid     (surv_valid),
    .surv_parent    (surv_parent),
    .surv_bit       (surv_bit),
    .surv_active    (surv_active),
    .pass_end       (pass_end),
    .result_valid   (result_valid),
    .result_pass    (result_pass),
    .result_payload (result_payload)
  );

endmodule
