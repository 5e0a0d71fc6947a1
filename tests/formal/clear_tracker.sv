// Partial-sum stages of two copies

module pdec_clear_tracker (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            original_update,
  input  logic            changed_update,
  input  logic [8:0]      leaf,
  input  logic [3:0][1:0] decision,
  input  logic [3:0][1:0] source,
  output logic [8:0]      differ,
  output logic [8:0]      zero
);

  logic [8:0] clear;
  logic       quiet;
  logic       plain;
  logic       original_edge;
  logic       changed_edge;

  // Decode the cleared stages as the partial-sum columns do
  always_comb begin
    for (int s = 0; s < 9; s++) begin
      clear[s] = !leaf[s] && ((leaf & 9'((1 << s) - 1)) == 9'd0);
    end
  end

  // Mark updates that add no decision, and those that also copy no parent
  assign quiet = decision == 8'd0;
  assign plain = quiet && source == {2'd3, 2'd2, 2'd1, 2'd0};

  // Clock each copy as its column gates do
  assign original_edge = original_update | rst | scan_en;
  assign changed_edge = changed_update | rst | scan_en;

  // Follow each stage from a start of zeros, where the copies agree
  initial begin
    differ = 9'd0;
    zero = 9'd0;
  end

  // A stage may differ once one copy clears it alone, and agrees again when both clear it, or when the
  // original clears a stage that the changed copy holds at zero.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 9; s++) begin
      if (original_edge && changed_edge) begin
        differ[s] <= differ[s] && !clear[s];
        zero[s] <= quiet && (clear[s] || zero[s]);
      end else if (changed_edge) begin
        differ[s] <= differ[s] || clear[s] || !plain;
        zero[s] <= quiet && (clear[s] || zero[s]);
      end else if (original_edge) begin
        differ[s] <= !(!differ[s] && !clear[s] && plain || zero[s] && clear[s] && quiet);
      end
    end
  end

endmodule
