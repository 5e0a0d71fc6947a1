// Decoder model and candidate encoder

module pdec_tb_model;
  import pdec_tb_pkg::*;

  localparam int MAX_N = 512;
  localparam int MAX_STAGES = 10;
  localparam int PATHS = 4;
  localparam logic [24:0] GENERATOR = 25'h1B2B117;
  localparam int PATTERN [164] = '{
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53, 54, 56, 58, 59, 61, 62, 65, 66,
    67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115,
    118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43,
    46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128,
    130, 133, 135, 141, 6, 11, 16, 22, 30, 33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136, 142,
    12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18, 38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151,
    152, 153, 154, 155, 156, 157, 158, 159, 160, 161, 162, 163};

  // candidate
  int n;
  int k;
  logic [15:0] rnti;
  logic [15:0] tag;
  bit frozen [MAX_N];
  int channel [MAX_N];
  int kept [164];
  logic [23:0] column [164];
  logic [127:0] record_words [RECORD_WORDS];

  // path state
  int alpha [PATHS][MAX_STAGES][MAX_N];
  logic [MAX_N/2-1:0] beta_left [PATHS][MAX_STAGES];
  int metric [PATHS];
  logic [23:0] syndrome [PATHS];
  logic [163:0] payload [PATHS];
  bit active [PATHS];

  // copies for the survivor exchange
  int alpha_copy [PATHS][MAX_STAGES][MAX_N];
  logic [MAX_N/2-1:0] beta_copy [PATHS][MAX_STAGES];
  logic [23:0] syndrome_copy [PATHS];
  logic [163:0] payload_copy [PATHS];

  // Arithmetic

  function automatic logic [23:0] power_mod(int exponent);
    logic [24:0] value;
    value = 25'd1;
    repeat (exponent) begin
      value = value << 1;
      if (value[24])
        value ^= GENERATOR;
    end
    return value[23:0];
  endfunction

  function automatic int saturate(int value, int limit_low, int limit_high);
    if (value < limit_low)
      return limit_low;
    if (value > limit_high)
      return limit_high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int f_node(int a, int b);
    int smaller;
    smaller = magnitude(a) < magnitude(b) ? magnitude(a) : magnitude(b);
    return (a < 0) != (b < 0) ? -smaller : smaller;
  endfunction

  function automatic int g_node(int a, int b, bit beta);
    return saturate(beta ? b - a : b + a, -127, 127);
  endfunction

  function automatic int trailing_zeros(int value);
    int count;
    count = 0;
    while (value % 2 == 0) begin
      value /= 2;
      count++;
    end
    return count;
  endfunction

  // Tables for K

  function automatic void prepare_kept();
    int index;
    index = 0;
    for (int m = 0; m < 164; m++)
      if (PATTERN[m] >= 164 - k) begin
        kept[index] = m;
        column[index] = power_mod(163 - PATTERN[m]);
        index++;
      end
  endfunction

  function automatic logic [23:0] crc_target();
    logic [23:0] target;
    target = {8'h00, rnti};
    for (int j = k; j < k + 24; j++)
      target ^= power_mod(j);
    return target;
  endfunction

  // Decoding

  function automatic void walk_down(int p, int leaf);
    int start;
    int half;
    start = n;
    if (leaf != 0) begin
      start = trailing_zeros(leaf) + 1;
      half = 1 << (start - 1);
      for (int j = 0; j < half; j++)
        alpha[p][start - 1][j] = g_node(alpha[p][start][j], alpha[p][start][j + half], beta_left[p][start - 1][j]);
      start--;
    end
    for (int s = start; s >= 1; s--) begin
      half = 1 << (s - 1);
      for (int j = 0; j < half; j++)
        alpha[p][s - 1][j] = f_node(alpha[p][s][j], alpha[p][s][j + half]);
    end
  endfunction

  // fold a decision into the partial sums
  function automatic void walk_up(int p, int leaf, bit decision);
    logic [MAX_N-1:0] value;
    logic [MAX_N-1:0] joined;
    int size;
    value = '0;
    value[0] = decision;
    size = 1;
    for (int s = 0; s < n; s++) begin
      if (((leaf >> s) & 1) == 0) begin
        for (int j = 0; j < size; j++)
          beta_left[p][s][j] = value[j];
        break;
      end
      joined = '0;
      for (int j = 0; j < size; j++) begin
        joined[j] = beta_left[p][s][j] ^ value[j];
        joined[j + size] = value[j];
      end
      value = joined;
      size *= 2;
    end
  endfunction

  function automatic void decide_information(int p, int info, bit decision);
    int position;
    if (decision)
      syndrome[p] ^= column[info];
    position = PATTERN[kept[info]] - (164 - k);
    if (position < k - 24)
      payload[p][position] = decision;
  endfunction

  function automatic void copy_path(int to, int from);
    for (int s = 0; s <= n; s++)
      for (int j = 0; j < (1 << s); j++)
        alpha_copy[to][s][j] = alpha[from][s][j];
    for (int s = 0; s < n; s++)
      beta_copy[to][s] = beta_left[from][s];
    syndrome_copy[to] = syndrome[from];
    payload_copy[to] = payload[from];
  endfunction

  function automatic void take_copy(int p);
    for (int s = 0; s <= n; s++)
      for (int j = 0; j < (1 << s); j++)
        alpha[p][s][j] = alpha_copy[p][s][j];
    for (int s = 0; s < n; s++)
      beta_left[p][s] = beta_copy[p][s];
    syndrome[p] = syndrome_copy[p];
    payload[p] = payload_copy[p];
  endfunction

  // keep the best children by metric, then child index
  function automatic void sort_children(int list_size, int leaf, int info, int leaf_llr [PATHS]);
    int child_metric [2 * PATHS];
    bit child_valid [2 * PATHS];
    bit taken [2 * PATHS];
    int chosen [PATHS];
    int chosen_metric [PATHS];
    int count;
    for (int c = 0; c < 2 * PATHS; c++) begin
      int p;
      int penalty;
      p = c / 2;
      child_valid[c] = active[p];
      taken[c] = 0;
      penalty = (c % 2) != (leaf_llr[p] < 0) ? magnitude(leaf_llr[p]) : 0;
      child_metric[c] = active[p] ? saturate(metric[p] + penalty, 0, 4095) : 0;
    end
    count = 0;
    for (int r = 0; r < list_size; r++) begin
      int best;
      best = -1;
      for (int c = 0; c < 2 * PATHS; c++)
        if (child_valid[c] && !taken[c] && (best < 0 || child_metric[c] < child_metric[best]))
          best = c;
      chosen[r] = best;
      if (best >= 0) begin
        taken[best] = 1;
        chosen_metric[r] = child_metric[best];
        copy_path(r, best / 2);
        count++;
      end
    end
    for (int r = 0; r < PATHS; r++) begin
      active[r] = r < count;
      if (r < count) begin
        take_copy(r);
        metric[r] = chosen_metric[r];
        decide_information(r, info, chosen[r] % 2);
        walk_up(r, leaf, chosen[r] % 2);
      end
    end
  endfunction

  // run one pass
  function automatic result_t decode_pass(int list_size);
    int leaf_llr [PATHS];
    int info;
    int best;
    bit passed;
    logic [23:0] target;
    logic [163:0] bits;
    result_t result;
    target = crc_target();
    for (int p = 0; p < PATHS; p++) begin
      active[p] = p == 0;
      metric[p] = 0;
      syndrome[p] = '0;
      payload[p] = '0;
    end
    for (int j = 0; j < (1 << n); j++)
      alpha[0][n][j] = channel[j];

    info = 0;
    for (int leaf = 0; leaf < (1 << n); leaf++) begin
      for (int p = 0; p < PATHS; p++)
        if (active[p]) begin
          walk_down(p, leaf);
          leaf_llr[p] = alpha[p][0][0];
        end
      if (frozen[leaf]) begin
        for (int p = 0; p < PATHS; p++)
          if (active[p]) begin
            if (leaf_llr[p] < 0)
              metric[p] = saturate(metric[p] + magnitude(leaf_llr[p]), 0, 4095);
            walk_up(p, leaf, 0);
          end
      end else begin
        if (list_size == 1) begin
          decide_information(0, info, leaf_llr[0] < 0);
          walk_up(0, leaf, leaf_llr[0] < 0);
        end else begin
          sort_children(list_size, leaf, info, leaf_llr);
        end
        info++;
      end
    end

    // report the lowest-metric path that meets the check, else the lowest-metric path
    best = -1;
    for (int p = 0; p < PATHS; p++)
      if (active[p] && syndrome[p] == target && (best < 0 || metric[p] < metric[best]))
        best = p;
    passed = best >= 0;
    if (!passed)
      for (int p = 0; p < PATHS; p++)
        if (active[p] && (best < 0 || metric[p] < metric[best]))
          best = p;
    bits = payload[best];
    result = '0;
    result[0] = {36'h0, 2'(list_size / 2), 1'b0, passed, 8'(k - 24), tag};
    for (int b = 0; b < 3; b++)
      for (int t = 0; t < 64; t++)
        if (64 * b + t < k - 24)
          result[b + 1][t] = bits[64 * b + t];
    return result;
  endfunction

  // Records

  // read a candidate from its beats
  function automatic void parse_record();
    int mask_beats;
    n = int'(record_words[0][3:0]);
    k = int'(record_words[0][15:8]);
    rnti = record_words[0][31:16];
    tag = record_words[0][47:32];
    mask_beats = ((1 << n) + 127) / 128;
    for (int leaf = 0; leaf < (1 << n); leaf++) begin
      logic [7:0] byte_value;
      frozen[leaf] = record_words[1 + leaf / 128][leaf % 128];
      byte_value = record_words[1 + mask_beats + leaf / 16][8 * (leaf % 16) +: 8];
      channel[leaf] = int'($signed(byte_value[5:0]));
    end
    prepare_kept();
  endfunction

  // decode every pass of a record
  function automatic void complete_record();
    result_t result;
    int first_class;
    first_class = 3;
    for (int pass = 2; pass >= 0; pass--) begin
      result = decode_pass(1 << pass);
      record_words[RESULT_WORD + 2 * pass] = {result[1], result[0]};
      record_words[RESULT_WORD + 2 * pass + 1] = {result[3], result[2]};
      if (header_pass(result[0]))
        first_class = pass;
    end
    record_words[CLASS_WORD] = 128'(first_class);
  endfunction

  // Encoding

  function automatic void choose_mask(int leaves);
    real weight [MAX_N];
    bit information [MAX_N];
    for (int leaf = 0; leaf < leaves; leaf++) begin
      weight[leaf] = 0.0;
      for (int j = 0; j < n; j++)
        if ((leaf >> j) & 1)
          weight[leaf] += 2.0 ** (j / 4.0);
      information[leaf] = 0;
    end

    // keep the K most reliable leaves by their polarization weight
    for (int chosen = 0; chosen < k; chosen++) begin
      int best;
      best = -1;
      for (int leaf = 0; leaf < leaves; leaf++)
        if (!information[leaf] && (best < 0 || weight[leaf] >= weight[best]))
          best = leaf;
      information[best] = 1;
    end
    for (int leaf = 0; leaf < leaves; leaf++)
      frozen[leaf] = !information[leaf];
  endfunction

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    repeat (12)
      sum += $urandom_range(1000000) / 1000000.0;
    return sum - 6.0;
  endfunction

  // Encode a random payload and send it through a noisy channel. A negative noise sends no code word at all,
  // only LLRs of pure noise with that spread.
  function automatic void encode(int new_n, int new_k, logic [15:0] new_tag, real noise, real scale);
    logic [MAX_N-1:0] code;
    logic [163:0] bits;
    logic [23:0] remainder;
    int leaves;
    int info;
    n = new_n;
    k = new_k;
    tag = new_tag;
    rnti = 16'($urandom);
    leaves = 1 << n;
    prepare_kept();
    choose_mask(leaves);

    // payload, CRC over 24 ones and the payload, RNTI on the last 16 bits
    bits = '0;
    for (int i = 0; i < k - 24; i++)
      bits[i] = $urandom_range(1);
    remainder = '0;
    for (int i = 0; i < k; i++) begin
      bit feedback;
      feedback = remainder[23] ^ (i < 24 ? 1'b1 : bits[i - 24]);
      remainder = {remainder[22:0], 1'b0} ^ (feedback ? GENERATOR[23:0] : 24'h0);
    end
    for (int t = 0; t < 24; t++)
      bits[k - 24 + t] = remainder[23 - t];
    for (int t = 0; t < 16; t++)
      bits[k - 16 + t] ^= rnti[15 - t];

    // interleave onto the information leaves and transform
    code = '0;
    info = 0;
    for (int leaf = 0; leaf < leaves; leaf++)
      if (!frozen[leaf]) begin
        code[leaf] = bits[PATTERN[kept[info]] - (164 - k)];
        info++;
      end
    for (int span = 1; span < leaves; span *= 2)
      for (int i = 0; i < leaves; i += 2 * span)
        for (int j = i; j < i + span; j++)
          code[j] ^= code[j + span];

    for (int leaf = 0; leaf < leaves; leaf++) begin
      real value;
      value = noise < 0.0 ? -noise * gaussian() : (code[leaf] ? -1.0 : 1.0) + noise * gaussian();
      channel[leaf] = saturate(int'($floor(value * scale + 0.5)), -32, 31);
    end
    build_beats();
  endfunction

  function automatic void build_beats();
    int leaves;
    int mask_beats;
    int count;
    leaves = 1 << n;
    mask_beats = (leaves + 127) / 128;
    count = 1 + mask_beats + leaves / 16;
    for (int w = 0; w < RECORD_WORDS; w++)
      record_words[w] = '0;
    record_words[0] = {80'h0, tag, rnti, 8'(k), 4'h0, 4'(n)};
    for (int leaf = 0; leaf < leaves; leaf++) begin
      record_words[1 + leaf / 128][leaf % 128] = frozen[leaf];
      record_words[1 + mask_beats + leaf / 16][8 * (leaf % 16) +: 6] = 6'(channel[leaf]);
    end
    record_words[META_WORD] = {64'h1 << (count - 1), tag, rnti, 8'(k), 4'h0, 4'(n), 7'h0, 1'b0, 8'(count)};
  endfunction

endmodule
