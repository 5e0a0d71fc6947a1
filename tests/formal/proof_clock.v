// Proof clock

module pdec_proof_clock (
  output reg clk
);

  // Toggle on every proof step
  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
