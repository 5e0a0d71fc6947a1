// Ingress parser

module pdec_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  input  logic [1:0]   ladder,
  output logic         waiting,

  output logic         chan_write_enable,
  output logic [6:0]   chan_write_addr,
  output logic [63:0]  chan_write_data,
  output logic [63:0]  chan_write_mask,

  output logic         cand_valid,
  output logic         cand_error,
  output logic         cand_half,
  output logic [3:0]   cand_n,
  output logic [7:0]   cand_k,
  output logic [15:0]  cand_rnti,
  output logic [15:0]  cand_tag,
  output logic [1:0]   cand_ladder,
  input  logic         core_ready,
  input  logic         cand_take
);

  typedef enum logic [1:0] {
    DESCRIPTOR,
    MASK,
    LLR,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  beat;
  logic [3:0]  word;
  logic        ready_reg;
  logic        load_half;
  logic        valid_reg;
  logic        error_reg;
  logic [9:0]  zero_count;

  logic        fire;
  logic        descriptor_fire;
  logic        descriptor_ok;
  logic [3:0]  last_word;
  logic [4:0]  last_mask_beat;
  logic [4:0]  last_llr_beat;
  logic        final_word;
  logic        advance;
  logic        writing;
  logic [3:0]  next_word;
  logic        complete;
  logic        complete_error;
  logic        hold_ok;
  logic        descriptor_free;

  logic [7:0]  mask_byte;
  logic [63:0] llr_half;
  logic [47:0] llr_word;
  logic [3:0]  byte_zeros;

  logic        descriptor_clk;
  logic        write_clk;
  logic        write_enable_reg;
  logic        write_is_mask;
  logic [6:0]  write_addr_reg;
  logic [47:0] write_data_reg;

  // Beat handshake
  assign fire = s_axis_tvalid & s_axis_tready;
  assign descriptor_fire = fire & (state == DESCRIPTOR);
  assign s_axis_tready = ready_reg & ~rst;

  // Check descriptor range
  assign descriptor_ok = s_axis_tdata[3:0] >= 4'd6
                       & s_axis_tdata[3:0] <= 4'd9
                       & s_axis_tdata[15:8] >= 8'd36
                       & s_axis_tdata[15:8] <= 8'd164
                       & (s_axis_tdata[3:0] >= 4'd8 | s_axis_tdata[15:8] < (8'd1 << s_axis_tdata[3:0]));

  // Size the candidate
  always_comb begin
    case (cand_n)
      4'd6:    last_mask_beat = 5'd0;
      4'd7:    last_mask_beat = 5'd0;
      4'd8:    last_mask_beat = 5'd1;
      default: last_mask_beat = 5'd3;
    endcase
    case (cand_n)
      4'd6:    last_llr_beat = 5'd3;
      4'd7:    last_llr_beat = 5'd7;
      4'd8:    last_llr_beat = 5'd15;
      default: last_llr_beat = 5'd31;
    endcase
  end

  // Count words within a beat
  // Every beat stays at the port for at least two cycles, so tready can come from a flop.
  always_comb begin
    if (state == MASK) begin
      last_word = (cand_n == 4'd6) ? 4'd7 : 4'd15;
    end else begin
      last_word = 4'd1;
    end
  end

  assign final_word = word == last_word;
  assign advance = s_axis_tvalid & ~final_word;
  assign writing = s_axis_tvalid & (advance | fire) & (state == MASK | state == LLR);

  always_comb begin
    if (fire) begin
      next_word = 4'd0;
    end else if (advance) begin
      next_word = word + 4'd1;
    end else begin
      next_word = word;
    end
  end

  // Judge the candidate at its tlast beat
  assign complete = fire & s_axis_tlast;
  assign complete_error = state != LLR
                        | beat != last_llr_beat
                        | zero_count != {2'b00, cand_k};

  // Hold tlast until the core can start the candidate
  // core_ready falls only after a take, and a take needs cand_valid, so this cycle's values hold for the next.
  assign hold_ok = core_ready & ~valid_reg;
  assign descriptor_free = ~valid_reg | cand_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= s_axis_tvalid
                 & ~fire
                 & next_word == last_word
                 & (~s_axis_tlast | hold_ok)
                 & (state != DESCRIPTOR | descriptor_free);
    end
  end

  // Step the parser
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DESCRIPTOR;
      beat <= 5'd0;
      word <= 4'd0;
    end else begin
      word <= next_word;
      if (complete) begin
        state <= DESCRIPTOR;
        beat <= 5'd0;
      end else if (fire) begin
        case (state)
          DESCRIPTOR: begin
            if (descriptor_ok) begin
              state <= MASK;
            end else begin
              state <= DRAIN;
            end
          end
          MASK: begin
            if (beat == last_mask_beat) begin
              state <= LLR;
              beat <= 5'd0;
            end else begin
              beat <= beat + 5'd1;
            end
          end
          LLR: begin
            if (beat == last_llr_beat) begin
              state <= DRAIN;
            end else begin
              beat <= beat + 5'd1;
            end
          end
          default: begin
            state <= DRAIN;
          end
        endcase
      end
    end
  end

  // Present the finished candidate
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_reg <= 1'b0;
      error_reg <= 1'b0;
      load_half <= 1'b0;
    end else begin
      if (complete) begin
        valid_reg <= 1'b1;
        error_reg <= complete_error;
        load_half <= load_half ^ ~complete_error;
      end else if (cand_take) begin
        valid_reg <= 1'b0;
      end
    end
  end

  assign cand_valid = valid_reg;
  assign cand_error = error_reg;
  assign cand_half = ~load_half;
  assign waiting = valid_reg | (s_axis_tvalid & s_axis_tlast);

  // Latch the descriptor and ladder
  pdec_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_fire),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    cand_n <= s_axis_tdata[3:0];
    cand_k <= s_axis_tdata[15:8];
    cand_rnti <= s_axis_tdata[31:16];
    cand_tag <= s_axis_tdata[47:32];
    cand_ladder <= ladder;
  end

  // Select this cycle's word
  assign mask_byte = s_axis_tdata[8 * word +: 8];
  assign llr_half = s_axis_tdata[64 * word[0] +: 64];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      llr_word[6 * i +: 6] = llr_half[8 * i +: 6];
    end
  end

  // Register the buffer write
  pdec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_is_mask <= state == MASK;
    if (state == MASK) begin
      write_addr_reg <= {load_half, beat[1:0], word};
      write_data_reg[7:0] <= mask_byte;
    end else begin
      write_addr_reg <= {load_half, beat, word[0]};
      write_data_reg[7:0] <= llr_word[7:0];
    end
    write_data_reg[47:8] <= llr_word[47:8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_reg <= 1'b0;
    end else begin
      write_enable_reg <= writing;
    end
  end

  // Merge mask bits through the write mask
  // The mask byte shares bits 7:0 of the data register with the first LLR, and the write mask leaves the unused copy unwritten.
  assign chan_write_enable = write_enable_reg;
  assign chan_write_addr = write_addr_reg;
  assign chan_write_data = {8'h00, write_data_reg[7:0], write_data_reg[47:0]};
  assign chan_write_mask = write_is_mask ? 64'h00ff_0000_0000_0000 : 64'hff00_ffff_ffff_ffff;

  // Count frozen-bit zeros
  always_comb begin
    byte_zeros = 4'd0;
    for (int i = 0; i < 8; i++) begin
      byte_zeros = byte_zeros + {3'b000, ~write_data_reg[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | descriptor_fire) begin
      zero_count <= 10'd0;
    end else if (write_enable_reg & write_is_mask) begin
      zero_count <= zero_count + {6'd0, byte_zeros};
    end
  end

endmodule
