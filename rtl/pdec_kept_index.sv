// Kept-index engine

module pdec_kept_index (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_start,
  input  logic [7:0]  pass_k,
  input  logic [1:0]  pop,
  output logic [3:0]  filled,
  output logic        producer_idle,
  output logic [23:0] head_column,
  output logic [7:0]  head_index,
  output logic        head_payload,
  output logic [23:0] next_column,
  output logic [7:0]  next_index,
  output logic        next_payload
);

  localparam int TABLE_SIZE = 164;
  localparam int DEPTH = 4;
  localparam int GROUP = 8;
  localparam int GROUPS = (TABLE_SIZE + GROUP - 1) / GROUP;
  localparam logic [23:0] CRC_POLY = 24'hB2B117;

  // Interleaving pattern of TS 38.212, Table 5.3.1.1-1
  localparam logic [7:0] PATTERN [TABLE_SIZE] = '{
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53, 54, 56, 58, 59, 61, 62, 65, 66,
    67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115,
    118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43,
    46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128,
    130, 133, 135, 141, 6, 11, 16, 22, 30, 33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136, 142,
    12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18, 38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151, 152,
    153, 154, 155, 156, 157, 158, 159, 160, 161, 162, 163
  };

  // Build the column table x^(163 - P(m)) mod g(x)
  function automatic logic [TABLE_SIZE-1:0][23:0] column_table();
    logic [TABLE_SIZE-1:0][23:0] power;
    logic [23:0] value;
    value = 24'd1;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      power[e] = value;
      value = {value[22:0], 1'b0} ^ (value[23] ? CRC_POLY : 24'd0);
    end
    for (int m = 0; m < TABLE_SIZE; m++) begin
      column_table[m] = power[163 - int'(PATTERN[m])];
    end
  endfunction

  localparam logic [TABLE_SIZE-1:0][23:0] COLUMN = column_table();

  logic [TABLE_SIZE-1:0] kept_left;
  logic [TABLE_SIZE-1:0] kept_start;
  logic [10:0]           high_above;
  logic [10:0]           high_equal;
  logic [15:0]           low_at_least;
  logic [GROUPS*GROUP-1:0] left_wide;
  logic [GROUPS*GROUP-1:0] inner_lowest;
  logic [GROUPS*GROUP-1:0] lowest_wide;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_below;
  logic [GROUPS-1:0]     group_first;
  logic [GROUP-1:0]      bit_first;
  logic [7:0]            unread;
  logic                  pick_valid;
  logic [GROUPS-1:0]     pick_group;
  logic [GROUP-1:0]      pick_bit;
  logic [TABLE_SIZE-1:0] picked;
  logic [23:0]           picked_column;
  logic [7:0]            picked_position;
  logic                  picked_payload;
  logic [7:0]            index_offset;
  logic [DEPTH+2:0]      occupied;
  logic [DEPTH-1:0]      keep;
  logic [DEPTH-1:0]      fill;
  logic                  push;
  logic                  pick_load;
  logic [32:0]           push_entry;
  logic [DEPTH-1:0][32:0] queue;
  logic [DEPTH+1:0][32:0] queue_padded;

  // Compare K with each threshold 164 - P(m), by nibbles
  always_comb begin
    for (int h = 0; h < 11; h++) begin
      high_above[h] = pass_k[7:4] > 4'(h);
      high_equal[h] = pass_k[7:4] == 4'(h);
    end
    for (int l = 0; l < 16; l++) begin
      low_at_least[l] = pass_k[3:0] >= 4'(l);
    end
  end

  always_comb begin
    for (int m = 0; m < TABLE_SIZE; m++) begin
      int threshold;
      threshold = 164 - int'(PATTERN[m]);
      kept_start[m] = high_above[threshold / 16] | high_equal[threshold / 16] & low_at_least[threshold % 16];
    end
  end

  // Find the lowest kept group and its lowest bit
  assign left_wide = {(GROUPS * GROUP - TABLE_SIZE)'(0), kept_left};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |left_wide[g*GROUP +: GROUP];
    end
    group_below = group_any << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      group_below = group_below | (group_below << step);
    end
    group_first = group_any & ~group_below;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] bits;
      logic [GROUP-1:0] inner_below;
      bits = left_wide[g*GROUP +: GROUP];
      inner_below = bits << 1;
      for (int step = 1; step < GROUP; step = step * 2) begin
        inner_below = inner_below | (inner_below << step);
      end
      inner_lowest[g*GROUP +: GROUP] = bits & ~inner_below;
    end
  end

  always_comb begin
    bit_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lowest_wide[g*GROUP +: GROUP] = inner_lowest[g*GROUP +: GROUP] & {GROUP{group_first[g]}};
      bit_first = bit_first | lowest_wide[g*GROUP +: GROUP];
    end
  end

  assign producer_idle = unread == 8'd0 & ~pick_valid;

  // Push only while the queue had room before this cycle's pops, to keep pops off the walk's enable
  assign push = pick_valid & ~filled[DEPTH-1];
  assign pick_load = unread != 8'd0 & (~pick_valid | push);

  // Walk the kept positions one per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_left <= '0;
      unread <= '0;
    end else if (pass_start) begin
      kept_left <= kept_start;
      unread <= pass_k;
    end else if (pick_load) begin
      kept_left <= kept_left & ~lowest_wide[TABLE_SIZE-1:0];
      unread <= unread - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= 1'b1;
    end else if (push) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_group <= group_first;
      pick_bit <= bit_first;
    end
  end

  // Look up the column and pattern entry of the picked position
  always_comb begin
    picked_column = '0;
    picked_position = '0;
    picked_payload = 1'b0;
    for (int m = 0; m < TABLE_SIZE; m++) begin
      picked[m] = pick_group[m / GROUP] & pick_bit[m % GROUP];
      picked_column = picked_column | (picked[m] ? COLUMN[m] : 24'd0);
      picked_position = picked_position | (picked[m] ? PATTERN[m] : 8'd0);
      picked_payload = picked_payload | picked[m] & PATTERN[m] < 8'd140;
    end
  end

  // Payload index j = P(m) - (164 - K)
  always_ff @(posedge clk) begin
    if (rst) begin
      index_offset <= '0;
    end else if (pass_start) begin
      index_offset <= pass_k - 8'd164;
    end
  end

  assign push_entry = {picked_payload, picked_position + index_offset, picked_column};

  // Shift the queue down by the entries popped, filled as a thermometer code
  assign occupied = {2'b00, filled, 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = occupied[3'(i) + {1'b0, pop} + 3'd1];
      fill[i] = push & occupied[3'(i) + {1'b0, pop}] & ~keep[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      filled <= '0;
    end else begin
      filled <= keep | fill;
    end
  end

  assign queue_padded = {66'd0, queue};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (keep[i]) begin
        queue[i] <= queue_padded[3'(i) + {1'b0, pop}];
      end else if (fill[i]) begin
        queue[i] <= push_entry;
      end
    end
  end

  assign head_column = queue[0][23:0];
  assign head_index = queue[0][31:24];
  assign head_payload = queue[0][32];
  assign next_column = queue[1][23:0];
  assign next_index = queue[1][31:24];
  assign next_payload = queue[1][32];

endmodule
