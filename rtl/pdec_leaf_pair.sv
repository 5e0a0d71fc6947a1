// SC leaf pair

module pdec_leaf_pair (
  input  logic [7:0] llr_a,
  input  logic [7:0] llr_b,
  input  logic [1:0] frozen,
  output logic [1:0] decision
);

  logic       zero_a;
  logic       zero_b;
  logic       hard_f;
  logic [7:0] carry_generate;
  logic [7:0] carry_propagate;
  logic       sum_negative;
  logic       hard_g;

  // Decide the left leaf from the sign of f
  assign zero_a = llr_a == 8'd0;
  assign zero_b = llr_b == 8'd0;
  assign hard_f = (llr_a[7] ^ llr_b[7]) && !zero_a && !zero_b;
  assign decision[0] = !frozen[0] && hard_f;

  // Find the sign of b + a with a prefix carry. A ripple carry here is too slow ahead of the partial-sum broadcast.
  always_comb begin
    carry_generate = llr_a & llr_b;
    carry_propagate = llr_a | llr_b;
    for (int level = 0; level < 3; level++) begin
      for (int i = 7; i >= (1 << level); i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
      end
    end
  end

  assign sum_negative = llr_a[7] ^ llr_b[7] ^ carry_generate[7];

  // Decide the right leaf from the sign of g, which saturation keeps. After an information left leaf
  // no adder is needed, because b - a then has the sign of b and b + a the sign of a nonzero operand.
  assign hard_g = frozen[0] ? sum_negative : ((hard_f || zero_a) ? llr_b[7] : llr_a[7]);
  assign decision[1] = !frozen[1] && hard_g;

endmodule
