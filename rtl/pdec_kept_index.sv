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
  // The range is ascending so that entry m sits at [8m +: 8] in table order.
  localparam logic [0:TABLE_SIZE*8-1] PATTERN = {
    8'd0, 8'd2, 8'd4, 8'd7, 8'd9, 8'd14, 8'd19, 8'd20, 8'd24, 8'd25, 8'd26, 8'd28,
    8'd31, 8'd34, 8'd42, 8'd45, 8'd49, 8'd50, 8'd51, 8'd53, 8'd54, 8'd56, 8'd58, 8'd59,
    8'd61, 8'd62, 8'd65, 8'd66, 8'd67, 8'd69, 8'd70, 8'd71, 8'd72, 8'd76, 8'd77, 8'd81,
    8'd82, 8'd83, 8'd87, 8'd88, 8'd89, 8'd91, 8'd93, 8'd95, 8'd98, 8'd101, 8'd104, 8'd106,
    8'd108, 8'd110, 8'd111, 8'd113, 8'd115, 8'd118, 8'd119, 8'd120, 8'd122, 8'd123, 8'd126, 8'd127,
    8'd129, 8'd132, 8'd134, 8'd138, 8'd139, 8'd140, 8'd1, 8'd3, 8'd5, 8'd8, 8'd10, 8'd15,
    8'd21, 8'd27, 8'd29, 8'd32, 8'd35, 8'd43, 8'd46, 8'd52, 8'd55, 8'd57, 8'd60, 8'd63,
    8'd68, 8'd73, 8'd78, 8'd84, 8'd90, 8'd92, 8'd94, 8'd96, 8'd99, 8'd102, 8'd105, 8'd107,
    8'd109, 8'd112, 8'd114, 8'd116, 8'd121, 8'd124, 8'd128, 8'd130, 8'd133, 8'd135, 8'd141, 8'd6,
    8'd11, 8'd16, 8'd22, 8'd30, 8'd33, 8'd36, 8'd44, 8'd47, 8'd64, 8'd74, 8'd79, 8'd85,
    8'd97, 8'd100, 8'd103, 8'd117, 8'd125, 8'd131, 8'd136, 8'd142, 8'd12, 8'd17, 8'd23, 8'd37,
    8'd48, 8'd75, 8'd80, 8'd86, 8'd137, 8'd143, 8'd13, 8'd18, 8'd38, 8'd144, 8'd39, 8'd145,
    8'd40, 8'd146, 8'd41, 8'd147, 8'd148, 8'd149, 8'd150, 8'd151, 8'd152, 8'd153, 8'd154, 8'd155,
    8'd156, 8'd157, 8'd158, 8'd159, 8'd160, 8'd161, 8'd162, 8'd163
  };

  // Build the column table x^(163 - P(m)) mod g(x)
  function automatic logic [TABLE_SIZE*24-1:0] column_table();
    logic [TABLE_SIZE*24-1:0] power;
    logic [23:0] value;
    value = 24'd1;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      power[24*e +: 24] = value;
      value = {value[22:0], 1'b0} ^ (value[23] ? CRC_POLY : 24'd0);
    end
    for (int m = 0; m < TABLE_SIZE; m++) begin
      column_table[24*m +: 24] = power[24*(163 - PATTERN[8*m +: 8]) +: 24];
    end
  endfunction

  localparam logic [TABLE_SIZE*24-1:0] COLUMN = column_table();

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
      threshold = 164 - {24'd0, PATTERN[8*m +: 8]};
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
    for (int level = 0; level < 8; level++) begin
      if ((1 << level) < GROUPS) begin
        group_below = group_below | (group_below << (1 << level));
      end
    end
    group_first = group_any & ~group_below;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP-1:0] bits;
      logic [GROUP-1:0] inner_below;
      bits = left_wide[g*GROUP +: GROUP];
      inner_below = bits << 1;
      for (int level = 0; level < 8; level++) begin
        if ((1 << level) < GROUP) begin
          inner_below = inner_below | (inner_below << (1 << level));
        end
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

  assign push = pick_valid & (~filled[DEPTH-1] | pop != 2'd0);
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
      picked_column = picked_column | (picked[m] ? COLUMN[24*m +: 24] : 24'd0);
      picked_position = picked_position | (picked[m] ? PATTERN[8*m +: 8] : 8'd0);
      picked_payload = picked_payload | picked[m] & PATTERN[8*m +: 8] < 8'd140;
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
