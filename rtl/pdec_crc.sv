// Per-path CRC syndromes

module pdec_crc (
  input  logic            clk,
  input  logic            rst,
  input  logic            pass_start,
  input  logic [7:0]      pass_k,
  input  logic [15:0]     pass_rnti,
  input  logic            first_flip,
  input  logic [23:0]     first_column,
  input  logic            second_flip,
  input  logic [23:0]     second_column,
  input  logic            copy,
  input  logic [3:0][1:0] copy_parent,
  input  logic [3:0]      copy_bit,
  output logic            target_ready,
  output logic [3:0]      crc_pass
);

  localparam logic [23:0] CRC_POLY = 24'hB2B117;

  logic [3:0][23:0] syndrome_reg;
  logic [23:0]      ones_reg;
  logic [7:0]       ones_steps;
  logic [15:0]      rnti_reg;
  logic [23:0]      target;

  // Multiply by x modulo g(x)
  function automatic logic [23:0] times_x(input logic [23:0] value);
    times_x = {value[22:0], 1'b0} ^ (value[23] ? CRC_POLY : 24'd0);
  endfunction

  // Form ones(K) by K multiplications of the 24 leading ones
  always_ff @(posedge clk) begin
    if (rst) begin
      ones_reg <= '0;
      ones_steps <= '0;
    end else if (pass_start) begin
      ones_reg <= '1;
      ones_steps <= pass_k;
    end else if (ones_steps >= 8'd4) begin
      ones_reg <= times_x(times_x(times_x(times_x(ones_reg))));
      ones_steps <= ones_steps - 8'd4;
    end else if (ones_steps != 8'd0) begin
      ones_reg <= times_x(ones_reg);
      ones_steps <= ones_steps - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rnti_reg <= '0;
    end else if (pass_start) begin
      rnti_reg <= pass_rnti;
    end
  end

  assign target_ready = ones_steps == 8'd0;
  assign target = ones_reg ^ {8'd0, rnti_reg};

  // Update syndromes, copying from parents in list modes
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      syndrome_reg <= '0;
    end else if (copy) begin
      for (int q = 0; q < 4; q++) begin
        syndrome_reg[q] <= syndrome_reg[copy_parent[q]] ^ (copy_bit[q] ? first_column : 24'd0);
      end
    end else begin
      syndrome_reg[0] <= syndrome_reg[0] ^ (first_flip ? first_column : 24'd0) ^ (second_flip ? second_column : 24'd0);
    end
  end

  // Compare every slot with ones(K) and the RNTI
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      crc_pass[q] = syndrome_reg[q] == target;
    end
  end

endmodule
