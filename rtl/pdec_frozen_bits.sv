// Frozen-bit prefetch

module pdec_frozen_bits (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        enable,
  input  logic        port_busy,
  input  logic [3:0]  stages,
  input  logic [8:0]  leaf_index,
  input  logic        consume,
  input  logic [63:0] chan_read_data,
  output logic        prefetch,
  output logic [5:0]  prefetch_word,
  output logic        frozen_ready,
  output logic [1:0]  frozen_now
);

  logic [1:0][7:0] frozen_bits;
  logic [7:0]      frozen_word;
  logic [1:0]      frozen_valid;
  logic [1:0]      frozen_pending;
  logic [5:0]      word_now;
  logic            need_now;
  logic            need_next;
  logic            read_pending;
  logic            read_parity;
  logic            data_pending;
  logic            data_parity;

  // Look up the next leaf in the entry of its word's parity
  assign word_now = leaf_index[8:3];
  assign frozen_ready = frozen_valid[leaf_index[3]];
  assign frozen_word = frozen_bits[leaf_index[3]];
  assign frozen_now[0] = frozen_word[leaf_index[2:0]];
  assign frozen_now[1] = frozen_word[leaf_index[2:0] | 3'd1];

  // Read the current or next word while the port is free
  assign need_now = !frozen_valid[word_now[0]] && !frozen_pending[word_now[0]];
  assign need_next = !frozen_valid[!word_now[0]] && !frozen_pending[!word_now[0]]
                     && (7'(word_now) + 7'd1 < 7'(1 << (stages - 4'd3)));
  assign prefetch = enable && !port_busy && (need_now || need_next);
  assign prefetch_word = need_now ? word_now : word_now + 6'd1;

  // Follow each read through the port's two-cycle latency
  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_pending <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      read_pending <= prefetch;
      data_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_parity <= prefetch_word[0];
    data_parity <= read_parity;
  end

  // Track which entries hold their word
  always_ff @(posedge clk) begin
    if (rst || start) begin
      frozen_valid <= 2'b00;
      frozen_pending <= 2'b00;
    end else begin
      if (prefetch) begin
        frozen_pending[prefetch_word[0]] <= 1'b1;
      end
      if (data_pending) begin
        frozen_valid[data_parity] <= 1'b1;
        frozen_pending[data_parity] <= 1'b0;
      end
      if (consume) begin
        frozen_valid[leaf_index[3]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_pending) begin
      frozen_bits[data_parity] <= chan_read_data[55:48];
    end
  end

endmodule
