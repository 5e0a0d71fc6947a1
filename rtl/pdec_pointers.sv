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

  logic [3:0][15:0] pointer_reg;

  for (genvar q = 0; q < 4; q++) begin : g_path

    logic [15:0] copied;

    // Follow the new parent in the sort cycle
    assign copied = surv_valid ? pointer_reg[surv_parent[q]] : pointer_reg[q];

    // Copy the parent's pointers, and point a written stage at its own storage
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        pointer_reg[q] <= {8{2'(q)}};
      end else begin
        for (int s = 1; s <= 8; s++) begin
          if (own_write && own_stage == 4'(s)) begin
            pointer_reg[q][2 * s - 2 +: 2] <= 2'(q);
          end else begin
            pointer_reg[q][2 * s - 2 +: 2] <= copied[2 * s - 2 +: 2];
          end
        end
      end
    end

    // Read one stage's pointer
    assign pointer[q] = (read_stage >= 4'd1 && read_stage <= 4'd8) ? copied[2 * read_stage - 2 +: 2] : 2'd0;

  end

endmodule
