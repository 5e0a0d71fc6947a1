// Min-sum f/g lane

module pdec_lane (
  input  logic [7:0] operand_a,
  input  logic [7:0] operand_b,
  input  logic       beta,
  input  logic       g_select,
  output logic [7:0] result
);

  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic [6:0] magnitude_min;
  logic       sign_f;
  logic [7:0] result_f;
  logic [8:0] sum;
  logic [8:0] difference;
  logic [8:0] raw_g;
  logic [7:0] result_g;

  // Form f from sign and minimum magnitude
  assign magnitude_a = operand_a[7] ? 7'(-operand_a) : operand_a[6:0];
  assign magnitude_b = operand_b[7] ? 7'(-operand_b) : operand_b[6:0];
  assign magnitude_min = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
  assign sign_f = operand_a[7] ^ operand_b[7];
  assign result_f = sign_f ? -{1'b0, magnitude_min} : {1'b0, magnitude_min};

  // Form both g candidates, then pick by the partial sum
  assign sum = {operand_b[7], operand_b} + {operand_a[7], operand_a};
  assign difference = {operand_b[7], operand_b} - {operand_a[7], operand_a};
  assign raw_g = beta ? difference : sum;

  // Saturate g to -127..127
  always_comb begin
    if (!raw_g[8] && raw_g[7]) begin
      result_g = 8'sd127;
    end else if (raw_g[8] && (!raw_g[7] || raw_g[6:0] == 7'd0)) begin
      result_g = -8'sd127;
    end else begin
      result_g = raw_g[7:0];
    end
  end

  assign result = g_select ? result_g : result_f;

endmodule
