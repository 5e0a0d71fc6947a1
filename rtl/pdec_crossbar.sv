// Operand crossbar

module pdec_crossbar #(
  parameter int LPG = 8
) (
  input  logic [3:0][63:0]          bank_even_data,
  input  logic [3:0][63:0]          bank_odd_data,
  input  logic [3:0][LPG-1:0][7:0]  stage_word_a,
  input  logic [3:0][LPG-1:0][7:0]  stage_word_b,
  input  logic                      bank_source,
  input  logic                      channel_source,
  input  logic [63:0]               channel_data,
  input  logic [3:0][1:0]           group_column,
  output logic [3:0][7:0][7:0]      operand_a_next,
  output logic [3:0][7:0][7:0]      operand_b_next
);

  logic [3:0][7:0][7:0] crossing_a;
  logic [3:0][7:0][7:0] crossing_b;
  logic [7:0][7:0]      channel_llr;

  // Drive each column from its banks or its stage registers
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 8; k++) begin
        if (bank_source) begin
          crossing_a[r][k] = bank_even_data[r][8 * k +: 8];
          crossing_b[r][k] = bank_odd_data[r][8 * k +: 8];
        end else if (k < LPG) begin
          crossing_a[r][k] = stage_word_a[r][k % LPG];
          crossing_b[r][k] = stage_word_b[r][k % LPG];
        end else begin
          crossing_a[r][k] = 8'd0;
          crossing_b[r][k] = 8'd0;
        end
      end
    end
  end

  // Sign-extend the channel word
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      channel_llr[k] = {{2{channel_data[6 * k + 5]}}, channel_data[6 * k +: 6]};
    end
  end

  // Select one column per group
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (channel_source) begin
        operand_a_next[q] = channel_llr;
        operand_b_next[q] = channel_llr;
      end else begin
        operand_a_next[q] = crossing_a[group_column[q]];
        operand_b_next[q] = crossing_b[group_column[q]];
      end
    end
  end

endmodule
