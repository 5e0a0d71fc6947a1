// Operand crossbar

module pdec_crossbar #(
  parameter int GROUP_LANES = 8
) (
  input  logic [3:0][63:0]                 bank_even_data,
  input  logic [3:0][63:0]                 bank_odd_data,
  input  logic [3:0][GROUP_LANES-1:0][7:0] stage_word_a,
  input  logic [3:0][GROUP_LANES-1:0][7:0] stage_word_b,
  input  logic                             bank_source,
  input  logic                             channel_source,
  input  logic [63:0]                      channel_data,
  input  logic [3:0][1:0]                  group_column,
  output logic [3:0][7:0][7:0]             operand_a_next,
  output logic [3:0][7:0][7:0]             operand_b_next
);

  logic [3:0][63:0] crossing_a;
  logic [3:0][63:0] crossing_b;
  logic [63:0]      channel_llr;

  // Drive each column from its banks or its stage registers
  for (genvar r = 0; r < 4; r++) begin : g_column
    for (genvar k = 0; k < 8; k++) begin : g_slot
      if (k < GROUP_LANES) begin : g_stage
        assign crossing_a[r][8 * k +: 8] = bank_source ? bank_even_data[r][8 * k +: 8] : stage_word_a[r][k];
        assign crossing_b[r][8 * k +: 8] = bank_source ? bank_odd_data[r][8 * k +: 8] : stage_word_b[r][k];
      end else begin : g_bank
        assign crossing_a[r][8 * k +: 8] = bank_source ? bank_even_data[r][8 * k +: 8] : 8'd0;
        assign crossing_b[r][8 * k +: 8] = bank_source ? bank_odd_data[r][8 * k +: 8] : 8'd0;
      end
    end
  end

  // Sign-extend the channel word
  for (genvar k = 0; k < 8; k++) begin : g_channel
    assign channel_llr[8 * k +: 8] = {{2{channel_data[6 * k + 5]}}, channel_data[6 * k +: 6]};
  end

  // Select one column per group
  for (genvar q = 0; q < 4; q++) begin : g_group
    assign operand_a_next[q] = channel_source ? channel_llr : crossing_a[group_column[q]];
    assign operand_b_next[q] = channel_source ? channel_llr : crossing_b[group_column[q]];
  end

endmodule
