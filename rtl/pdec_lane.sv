// Min-sum f/g lane

module pdec_lane (
  input  logic [7:0] operand_a,
  input  logic [7:0] operand_b,
  input  logic       beta,
  input  logic       g_select,
  output logic [7:0] result
);

  logic [7:0] negated_a;
  logic [7:0] negated_b;
  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic       a_smaller;
  logic [7:0] result_f;
  logic [8:0] sum;
  logic [8:0] difference;
  logic [7:0] saturated_sum;
  logic [7:0] saturated_difference;

  // Saturate a 9-bit g candidate to -127..127
  function automatic logic [7:0] saturate(input logic [8:0] value);
    if (!value[8] && value[7]) begin
      saturate = 8'sd127;
    end else if (value[8] && (!value[7] || value[6:0] == 7'd0)) begin
      saturate = -8'sd127;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // Form f by passing the smaller operand with the other's sign applied
  assign negated_a = -operand_a;
  assign negated_b = -operand_b;
  assign magnitude_a = operand_a[7] ? negated_a[6:0] : operand_a[6:0];
  assign magnitude_b = operand_b[7] ? negated_b[6:0] : operand_b[6:0];
  assign a_smaller = magnitude_a < magnitude_b;

  always_comb begin
    if (a_smaller) begin
      result_f = operand_b[7] ? negated_a : operand_a;
    end else begin
      result_f = operand_a[7] ? negated_b : operand_b;
    end
  end

  // Form both g candidates and pick by the late partial sum
  assign sum = {operand_b[7], operand_b} + {operand_a[7], operand_a};
  assign difference = {operand_b[7], operand_b} - {operand_a[7], operand_a};
  assign saturated_sum = saturate(sum);
  assign saturated_difference = saturate(difference);

  assign result = g_select ? (beta ? saturated_difference : saturated_sum) : result_f;

endmodule
