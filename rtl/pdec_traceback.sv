// Final choice and traceback

module pdec_traceback (
  input  logic             clk,
  input  logic             rst,
  input  logic             pass_start,
  input  logic             start,
  input  logic [7:0]       word_count,
  input  logic [3:0][11:0] metric,
  input  logic [3:0]       active,
  input  logic [3:0]       crc_pass,
  input  logic [31:0]      read_data,
  output logic             busy,
  output logic             read_enable,
  output logic [7:0]       read_address,
  output logic             write_enable,
  output logic [7:0]       write_index,
  output logic             write_value,
  output logic             done,
  output logic             chosen_pass
);

  logic [3:0]      passing_reg;
  logic            choose_stage;
  logic [3:0]      best;
  logic [1:0]      best_slot;
  logic [1:0]      slot_reg;
  logic            pass_reg;
  logic            reading;
  logic            data_valid;
  logic [7:0]      address_reg;
  logic [3:0]      word_decision;
  logic [3:0][1:0] word_parent;

  // Pick the lowest metric, CRC passes first, lower slot on ties
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      best[q] = active[q];
      for (int r = 0; r < 4; r++) begin
        if (r != q) begin
          logic [12:0] key_q;
          logic [12:0] key_r;
          key_q = {~passing_reg[q], metric[q]};
          key_r = {~passing_reg[r], metric[r]};
          best[q] = best[q] & (~active[r] | (r > q ? key_q <= key_r : key_q < key_r));
        end
      end
    end
  end

  assign best_slot = {best[3] | best[2], best[3] | best[1]};

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      passing_reg <= '0;
      choose_stage <= 1'b0;
    end else begin
      choose_stage <= start;
      if (start) begin
        passing_reg <= active & crc_pass;
      end
    end
  end

  // Read history words from the last information leaf down
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      reading <= 1'b0;
      data_valid <= 1'b0;
      address_reg <= '0;
    end else begin
      data_valid <= reading;
      if (start) begin
        reading <= 1'b1;
        address_reg <= word_count - 8'd1;
      end else if (reading) begin
        reading <= address_reg != 8'd0;
        address_reg <= address_reg - 8'd1;
      end
    end
  end

  assign read_enable = reading;
  assign read_address = address_reg;

  // Follow the parent of the chosen slot
  assign word_decision = read_data[3:0];
  assign word_parent = read_data[11:4];

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      slot_reg <= '0;
      pass_reg <= 1'b0;
    end else if (choose_stage) begin
      slot_reg <= best_slot;
      pass_reg <= |(best & passing_reg);
    end else if (data_valid) begin
      slot_reg <= word_parent[slot_reg];
    end
  end

  assign write_enable = data_valid & read_data[20];
  assign write_index = read_data[19:12];
  assign write_value = word_decision[slot_reg];

  assign done = data_valid & ~reading;
  assign chosen_pass = pass_reg;
  assign busy = choose_stage | reading | data_valid;

endmodule
