// Partial-sum registers

module pdec_psum #(
  parameter int GROUP_LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          update,
  input  logic [8:0]                    leaf,
  input  logic [3:0][1:0]               decision,
  input  logic [3:0][1:0]               source,
  input  logic [3:0]                    pick_stage,
  input  logic [3:0]                    pick_word,
  input  logic [3:0][1:0]               column_next,
  input  logic [3:0][1:0]               copy_next,
  output logic [3:0][GROUP_LANES-1:0]   beta
);

  localparam int STAGES = 9;

  logic [STAGES-1:0]            left;
  logic [STAGES-1:0]            clear;
  logic [15:0][GROUP_LANES-1:0] column_word;

  // Count the chunks and bits of a stage
  function automatic int chunk_count(input int stage);
    return ((1 << stage) + GROUP_LANES - 1) / GROUP_LANES;
  endfunction

  function automatic int chunk_bits(input int stage);
    return ((1 << stage) < GROUP_LANES) ? (1 << stage) : GROUP_LANES;
  endfunction

  // Place chunks in columns by chunk index
  function automatic int column_chunks(input int column, input int stage);
    return (chunk_count(stage) > column) ? (chunk_count(stage) - column + 3) / 4 : 0;
  endfunction

  function automatic int slice_index(input int column, input int stage, input int chunk);
    int index;
    index = (chunk / 4) * chunk_bits(stage);
    for (int s = 0; s < stage; s++) begin
      index += column_chunks(column, s) * chunk_bits(s);
    end
    return index;
  endfunction

  function automatic int chunk_ordinal(input int column, input int stage, input int chunk);
    int ordinal;
    ordinal = chunk / 4;
    for (int s = 0; s < stage; s++) begin
      ordinal += column_chunks(column, s);
    end
    return ordinal;
  endfunction

  // Decode the leaf position per stage
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      left[s] = !leaf[s];
      clear[s] = !leaf[s] && ((leaf & 9'((1 << s) - 1)) == 9'd0);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_column

    localparam int SLICES = slice_index(r, STAGES, 0);
    localparam int CHUNKS = chunk_ordinal(r, STAGES, 0);

    logic                                    gated_clk;
    logic [SLICES-1:0][3:0]                  psum_reg;
    logic [SLICES-1:0][3:0]                  psum_next;
    logic [CHUNKS-1:0][3:0][GROUP_LANES-1:0] chunk_word;
    logic [3:0][GROUP_LANES-1:0]             read_word_bits;

    // Gate the column clock
    pdec_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (update | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Copy from the parent and add the new decisions
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      for (genvar m = 0; m < chunk_count(s); m++) begin : g_chunk
        if (m % 4 == r) begin : g_here

          localparam int ORDINAL = chunk_ordinal(r, s, m);
          localparam int BITS = chunk_bits(s);
          localparam int FIRST = slice_index(r, s, m);

          logic hit;

          // Decode the read a cycle ahead
          always_ff @(posedge clk) begin
            hit <= pick_stage == 4'(s) && pick_word == 4'(m / 4);
          end

          for (genvar k = 0; k < GROUP_LANES; k++) begin : g_bit

            localparam int J = m * GROUP_LANES + k;
            localparam int INDEX = FIRST + k;
            localparam logic [8:0] UPPER = 9'(J >> 1);

            if (k < BITS) begin : g_used

              logic touched;

              assign touched = left[s] && (((leaf >> 1) & UPPER) == UPPER);

              for (genvar q = 0; q < 4; q++) begin : g_copy
                assign psum_next[INDEX][q] = (clear[s] ? 1'b0 : psum_reg[INDEX][source[q]])
                                             ^ (decision[q][J & 1] & touched);
                assign chunk_word[ORDINAL][q][k] = hit && psum_reg[INDEX][q];
              end

            end else begin : g_unused

              for (genvar q = 0; q < 4; q++) begin : g_copy
                assign chunk_word[ORDINAL][q][k] = 1'b0;
              end

            end

          end
        end
      end
    end

    // Load the whole column on every gated edge. A reset edge loads stale bits, which leaf 0 of a pass clears.
    always_ff @(posedge gated_clk) begin
      psum_reg <= psum_next;
    end

    // Read one chunk of every copy
    always_comb begin
      read_word_bits = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        read_word_bits |= chunk_word[c];
      end
    end

    assign column_word[4 * r +: 4] = read_word_bits;

  end

  // Hand each group its column and copy, with the select decoded a cycle ahead
  for (genvar g = 0; g < 4; g++) begin : g_group

    logic [15:0] word_pick;

    always_ff @(posedge clk) begin
      word_pick <= 16'(1) << {column_next[g], copy_next[g]};
    end

    always_comb begin
      beta[g] = '0;
      for (int w = 0; w < 16; w++) begin
        beta[g] |= word_pick[w] ? column_word[w] : '0;
      end
    end

  end

endmodule
