// Partial-sum relation for mutant 91

module pdec_clear_partial_sums #(
  parameter int COLUMN = 0
) (
  input  logic            rst,
  input  logic            scan_en,
  input  logic            original_update,
  input  logic            changed_update,
  input  logic [8:0]      leaf,
  input  logic [3:0][1:0] decision,
  input  logic [3:0][1:0] source,
  input  logic [3:0]      pick_stage,
  input  logic [3:0]      pick_word,
  input  logic [3:0][1:0] column_next,
  input  logic [3:0][1:0] copy_next
);

  localparam int GROUP_LANES = 8;

  logic                        clk;
  logic [3:0][GROUP_LANES-1:0] original_beta;
  logic [3:0][GROUP_LANES-1:0] changed_beta;
  logic [8:0]                  differ;
  logic [8:0]                  zero;
  logic [3:0]                  read_stage;
  logic [15:0]                 differ_wide;

  // Lay out the slices as the partial-sum columns do
  function automatic int chunk_count(input int stage);
    return ((1 << stage) + GROUP_LANES - 1) / GROUP_LANES;
  endfunction

  function automatic int chunk_bits(input int stage);
    return ((1 << stage) < GROUP_LANES) ? (1 << stage) : GROUP_LANES;
  endfunction

  function automatic int column_chunks(input int column, input int stage);
    return (chunk_count(stage) > column) ? (chunk_count(stage) - column + 3) / 4 : 0;
  endfunction

  function automatic int column_slices(input int column);
    int slices;
    slices = 0;
    for (int s = 0; s < 9; s++) begin
      slices += column_chunks(column, s) * chunk_bits(s);
    end
    return slices;
  endfunction

  function automatic int slice_stage(input int column, input int slice);
    int first;
    first = 0;
    for (int s = 0; s < 9; s++) begin
      if (slice < first + column_chunks(column, s) * chunk_bits(s)) begin
        return s;
      end
      first += column_chunks(column, s) * chunk_bits(s);
    end
    return 9;
  endfunction

  pdec_proof_clock u_clock (
    .clk (clk)
  );

  pdec_psum u_original (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .update      (original_update),
    .leaf        (leaf),
    .decision    (decision),
    .source      (source),
    .pick_stage  (pick_stage),
    .pick_word   (pick_word),
    .column_next (column_next),
    .copy_next   (copy_next),
    .beta        (original_beta)
  );

  pdec_psum u_changed (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .update      (changed_update),
    .leaf        (leaf),
    .decision    (decision),
    .source      (source),
    .pick_stage  (pick_stage),
    .pick_word   (pick_word),
    .column_next (column_next),
    .copy_next   (copy_next),
    .beta        (changed_beta)
  );

  pdec_clear_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .original_update (original_update),
    .changed_update  (changed_update),
    .leaf            (leaf),
    .decision        (decision),
    .source          (source),
    .differ          (differ),
    .zero            (zero)
  );

  // Note the stage that the next beta reads
  always_ff @(posedge clk) begin
    read_stage <= pick_stage;
  end

  // Hold every slice of the column to the state of its stage
  // One column a proof keeps each model small. Beta is an OR of the column words under word_pick, so it
  // agrees wherever the words it reads agree.
  localparam int SLICES = column_slices(COLUMN);

  logic [SLICES-1:0][3:0] same_mask;
  logic [SLICES-1:0][3:0] zero_mask;

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    assign same_mask[i] = differ[slice_stage(COLUMN, i)] ? 4'h0 : 4'hF;
    assign zero_mask[i] = zero[slice_stage(COLUMN, i)] ? 4'hF : 4'h0;
  end

  always_comb begin
    assert (((u_original.g_column[COLUMN].psum_reg ^ u_changed.g_column[COLUMN].psum_reg) & same_mask) == '0);
    assert ((u_changed.g_column[COLUMN].psum_reg & zero_mask) == '0);
  end

  // Check the column's words wherever their stage agrees, and the word selects
  assign differ_wide = {7'd0, differ};

  always_comb begin
    if (!differ_wide[read_stage]) begin
      assert (u_changed.column_word[4 * COLUMN +: 4] == u_original.column_word[4 * COLUMN +: 4]);
    end
    assert (u_changed.g_group[0].word_pick == u_original.g_group[0].word_pick);
    assert (u_changed.g_group[1].word_pick == u_original.g_group[1].word_pick);
    assert (u_changed.g_group[2].word_pick == u_original.g_group[2].word_pick);
    assert (u_changed.g_group[3].word_pick == u_original.g_group[3].word_pick);
  end

endmodule
