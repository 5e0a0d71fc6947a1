// Lazy-copy pointers

module pdec_pointers (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear,
  input  logic            own_write,
  input  logic [3:0]      own_stage,
  input  logic            surv_valid,
  input  logic [3:0][1:0] surv_parent,
  input  logic [3:0]      read_stage,
  output logic [3:0][1:0] pointer
);

  logic [3:0][8:1][1:0] pointer_reg;
  logic [3:0][8:1][1:0] copied;
  logic [3:0][1:0]      reader;

  // Copy the parents' pointers on a sort
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      copied[q] = surv_valid ? pointer_reg[surv_parent[q]] : pointer_reg[q];
    end
  end

  // Point a written stage at its own storage
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int q = 0; q < 4; q++) begin
        for (int s = 1; s <= 8; s++) begin
          pointer_reg[q][s] <= 2'(q);
        end
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        for (int s = 1; s <= 8; s++) begin
          if (own_write && own_stage == 4'(s)) begin
            pointer_reg[q][s] <= 2'(q);
          end else begin
            pointer_reg[q][s] <= copied[q][s];
          end
        end
      end
    end
  end

  // Read through the new parents in the sort cycle
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      reader[q] = surv_valid ? surv_parent[q] : 2'(q);
      pointer[q] = 2'd0;
      for (int s = 1; s <= 8; s++) begin
        if (read_stage == 4'(s)) begin
          pointer[q] = pointer_reg[reader[q]][s];
        end
      end
    end
  end

endmodule
