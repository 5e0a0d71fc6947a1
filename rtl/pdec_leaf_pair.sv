// SC leaf pair

module pdec_leaf_pair (
  input  logic [7:0] llr_a,
  input  logic [7:0] llr_b,
  input  logic [1:0] frozen,
  output logic [1:0] decision
);

  logic       hard_f;
  logic [8:0] sum;
  logic [8:0] difference;

  // Decide the left leaf from the sign of f
  assign hard_f = (llr_a[7] ^ llr_b[7]) && (llr_a != 8'd0) && (llr_b != 8'd0);
  assign decision[0] = !frozen[0] && hard_f;

  // Decide the right leaf from the sign of g, which saturation keeps
  assign sum = {llr_b[7], llr_b} + {llr_a[7], llr_a};
  assign difference = {llr_b[7], llr_b} - {llr_a[7], llr_a};
  assign decision[1] = !frozen[1] && (decision[0] ? difference[8] : sum[8]);

endmodule
