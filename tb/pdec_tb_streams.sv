// Candidate source and result sink

module pdec_tb_streams
  import pdec_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [127:0] s_axis_tdata,
  output logic         s_axis_tlast,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [63:0]  m_axis_tdata,
  input  logic         m_axis_tlast
);

  localparam int CASE_WORDS = 32768;

  typedef struct {
    int record;
    int order;
    logic [3:0] ladders;
    longint descriptor_cycle;
    longint tlast_cycle;
  } candidate_t;

  typedef struct {
    realtime time_stamp;
    logic [COUNTERS-1:0][31:0] tally;
    int outstanding;
    logic [3:0] ladders;
    int resets;
  } snapshot_t;

  logic [127:0] case_memory [CASE_WORDS];
  int case_words_used;

  // knobs set by the tests
  int valid_percent;
  int ready_percent;
  int descriptor_credits;
  bit idle_noise;
  bit hold_after_header;
  bit verbose;

  // source state
  int send_queue[$];
  int source_record;
  int source_beat;
  bit source_holding;
  int next_sequence;
  int current_sequence;
  int candidates_sent;
  int restarts;

  // sink state
  candidate_t expected[$];
  logic [63:0] result_beats[$];
  int results_checked;
  int results_dropped;
  int results_either;
  int errors;
  longint activity;

  // figures
  longint cycle;
  longint first_offer_cycle;
  longint last_result_cycle;
  longint last_ready_low_cycle;
  longint worst_latency;
  int latency_count;
  int schedules_checked;

  // channel-buffer reads since the power-up reset or the last idle point, against the passes that the results show
  int unsigned reads_before [128];
  int reads_wanted [64];
  bit reads_unknown;
  int span_passes;
  int read_spans_checked;
  longint passes_checked;

  // reset as the design sees it, synchronized or in test mode straight from the port
  logic sync_first;
  logic sync_second;
  bit closed_before;
  bit powered_up;
  int decoder_resets;

  // register side seen from the results
  logic [COUNTERS-1:0][31:0] tally;
  int outstanding;
  logic [3:0] ladder_possible;
  snapshot_t history[$];

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    case_words_used = 0;
    valid_percent = 100;
    ready_percent = 100;
    descriptor_credits = -1;
    idle_noise = 0;
    hold_after_header = 0;
    verbose = 1;
    source_record = -1;
    source_beat = 0;
    source_holding = 0;
    next_sequence = 0;
    current_sequence = -1;
    candidates_sent = 0;
    restarts = 0;
    results_checked = 0;
    results_dropped = 0;
    results_either = 0;
    errors = 0;
    activity = 0;
    cycle = 0;
    first_offer_cycle = -1;
    last_result_cycle = -1;
    last_ready_low_cycle = 0;
    worst_latency = -1;
    latency_count = 0;
    schedules_checked = 0;
    read_spans_checked = 0;
    passes_checked = 0;
    restart_reads();
    sync_first = 0;
    sync_second = 0;
    closed_before = 1;
    powered_up = 0;
    decoder_resets = 0;
    tally = '0;
    outstanding = 0;
    ladder_possible = 4'b1 << LADDER_RESET;
    log_state();
  end

  function automatic void report_error(string text);
    errors++;
    $display("ERROR: [%0.1f ns] %s", $realtime, text);
  endfunction

  // Case records

  function automatic int record_beats(int record);
    return int'(case_memory[record + META_WORD][7:0]);
  endfunction

  function automatic bit record_malformed(int record);
    return case_memory[record + META_WORD][8];
  endfunction

  function automatic int record_n(int record);
    return int'(case_memory[record + META_WORD][19:16]);
  endfunction

  function automatic int record_k(int record);
    return int'(case_memory[record + META_WORD][31:24]);
  endfunction

  function automatic logic [15:0] record_tag(int record);
    return case_memory[record + META_WORD][63:48];
  endfunction

  function automatic logic [63:0] record_tlast(int record);
    return case_memory[record + META_WORD][127:64];
  endfunction

  function automatic int record_class(int record);
    return int'(case_memory[record + CLASS_WORD][1:0]);
  endfunction

  function automatic string describe_record(int record);
    if (record_malformed(record))
      return $sformatf("tag %04h malformed, %0d beats", record_tag(record), record_beats(record));
    return $sformatf("tag %04h N %0d K %0d", record_tag(record), 1 << record_n(record), record_k(record));
  endfunction

  function automatic result_t pass_result(int record, int pass);
    logic [127:0] first;
    logic [127:0] second;
    first = case_memory[record + RESULT_WORD + 2 * pass];
    second = case_memory[record + RESULT_WORD + 2 * pass + 1];
    return {second[127:64], second[63:0], first[127:64], first[63:0]};
  endfunction

  // result of the last pass run
  function automatic result_t ladder_result(int record, logic [1:0] ladder);
    result_t result;
    result = pass_result(record, 0);
    if (record_malformed(record) || header_pass(result[0]))
      return result;
    if (ladder[0]) begin
      result = pass_result(record, 1);
      if (header_pass(result[0]))
        return result;
    end
    if (ladder[1])
      result = pass_result(record, 2);
    return result;
  endfunction

  // reruns that a ladder value starts, bit 0 list 2 and bit 1 list 4
  function automatic logic [1:0] record_reruns(int record, logic [1:0] ladder);
    bit list_2_ran;
    bit list_4_ran;
    list_2_ran = record_class(record) != 0 && ladder[0];
    list_4_ran = record_class(record) != 0 && !(list_2_ran && record_class(record) == 1) && ladder[1];
    return {list_4_ran, list_2_ran};
  endfunction

  // cycles from the last LLR beat to the last result beat under a ladder value
  function automatic int record_latency(int record, logic [1:0] ladder);
    logic [1:0] reruns;
    reruns = record_reruns(record, ladder);
    return result_latency(record_n(record), record_k(record), reruns[0], reruns[1]);
  endfunction

  function automatic int record_passes(int record, logic [1:0] ladder);
    if (record_malformed(record))
      return 0;
    return 1 + $countones(record_reruns(record, ladder));
  endfunction

  function automatic bit valid_record(int record);
    int count;
    logic [63:0] tlast_map;
    count = record_beats(record);
    tlast_map = record_tlast(record);
    if (count < 1 || count > MAX_BEATS)
      return 0;
    if (tlast_map == 0 || (tlast_map >> count) != 0)
      return 0;
    return case_memory[record][47:32] == record_tag(record);
  endfunction

  task automatic load_set(string name, ref int records[$]);
    string path;
    int address;
    path = {"tests/cases/", name, ".hex"};
    address = case_words_used;
    case_memory[address + META_WORD] = '0;
    $readmemh(path, case_memory, address);

    // walk the records up to the closing one
    while (case_memory[address + META_WORD][7:0] != 0) begin
      if (!valid_record(address)) begin
        report_error($sformatf("%s: record %0d is not a valid case record", path, records.size()));
        break;
      end
      records.push_back(address);
      address += RECORD_WORDS;
      if (address + RECORD_WORDS > CASE_WORDS) begin
        report_error($sformatf("%s: case memory full", path));
        break;
      end
    end
    case_words_used = address + RECORD_WORDS;

    if (records.size() == 0)
      report_error($sformatf("%s holds no case records", path));
    $display("[%0.1f ns] loaded %0d records from %s", $realtime, records.size(), path);
  endtask

  function automatic int new_record();
    int address;
    address = case_words_used;
    case_words_used += RECORD_WORDS;
    return address;
  endfunction

  // Register models

  function automatic void log_state();
    snapshot_t snapshot;
    snapshot.time_stamp = $realtime;
    snapshot.tally = tally;
    snapshot.outstanding = outstanding;
    snapshot.ladders = ladder_possible;
    snapshot.resets = decoder_resets;
    history.push_back(snapshot);
    if (history.size() > 1024)
      void'(history.pop_front());
  endfunction

  function automatic int snapshot_at(realtime start_time);
    int first;
    first = 0;
    for (int i = 0; i < history.size(); i++)
      if (history[i].time_stamp <= start_time)
        first = i;
    return first;
  endfunction

  // Bound a counter between its lowest tally and its highest tally plus the results still in flight. A read
  // that ends OKAY was served before any decoder reset inside the access, so the bounds stop there.
  function automatic void counter_bounds(int index, realtime start_time, realtime end_time,
                                         output longint low, output longint high);
    int first;
    first = snapshot_at(start_time);
    low = history[first].tally[index];
    high = low + history[first].outstanding;
    for (int i = first; i < history.size() && history[i].time_stamp <= end_time
                        && history[i].resets == history[first].resets; i++) begin
      if (history[i].tally[index] < low)
        low = history[i].tally[index];
      if (history[i].tally[index] + history[i].outstanding > high)
        high = history[i].tally[index] + history[i].outstanding;
    end
  endfunction

  function automatic logic [3:0] ladder_union(realtime start_time, realtime end_time);
    int first;
    logic [3:0] allowed;
    first = snapshot_at(start_time);
    allowed = '0;
    for (int i = first; i < history.size() && history[i].time_stamp <= end_time
                        && history[i].resets == history[first].resets; i++)
      allowed |= history[i].ladders;
    return allowed;
  endfunction

  function automatic void ladder_write_begin(logic [1:0] value);
    ladder_possible |= 4'b1 << value;
    log_state();
  endfunction

  function automatic void ladder_known(logic [1:0] value);
    ladder_possible = 4'b1 << value;
    log_state();
  endfunction

  // Streams

  function automatic void flush();
    decoder_resets++;
    if (verbose)
      $display("[%0.1f ns] decoder reset: %0d candidates in flight dropped, partial result of %0d beats dropped",
               $realtime, expected.size(), result_beats.size());
    results_dropped += expected.size();
    reads_unknown = 1;
    expected.delete();
    result_beats.delete();
    tally = '0;
    outstanding = 0;
    ladder_possible = 4'b1 << LADDER_RESET;
    if (source_record >= 0 && source_beat > 0) begin
      source_beat = 0;
      restarts++;
      if (descriptor_credits >= 0)
        descriptor_credits++;
    end
    source_holding = 0;
    log_state();
  endfunction

  function automatic void accept_beat();
    candidate_t candidate;
    logic [63:0] tlast_map;
    activity++;
    if (source_beat == 0) begin
      candidate.record = source_record;
      candidate.order = next_sequence;
      candidate.ladders = ladder_possible;
      candidate.descriptor_cycle = cycle;
      candidate.tlast_cycle = -1;
      expected.push_back(candidate);
      current_sequence = next_sequence;
      next_sequence++;
      outstanding++;
      if (descriptor_credits > 0)
        descriptor_credits--;
      log_state();
    end

    // note the cycle of the tlast beat
    tlast_map = record_tlast(source_record);
    if (tlast_map[source_beat])
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].order == current_sequence)
          expected[i].tlast_cycle = cycle;

    source_beat++;
    source_holding = 0;
    if (source_beat == record_beats(source_record)) begin
      source_record = -1;
      candidates_sent++;
    end
  endfunction

  function automatic bit result_equals(result_t wanted);
    if (result_beats.size() != result_beat_count(wanted[0]))
      return 0;
    for (int i = 0; i < result_beats.size(); i++)
      if (result_beats[i] !== wanted[i])
        return 0;
    return 1;
  endfunction

  function automatic void count_result(logic [63:0] header);
    tally[COUNT_CANDIDATES]++;
    if (header_error(header))
      tally[COUNT_ERRORS]++;
    else if (!header_pass(header))
      tally[COUNT_FAILURES]++;
    else if (header_list(header) < 3)
      tally[COUNT_PASS_SC + header_list(header)]++;
  endfunction

  // Channel-buffer reads

  // Add three reads of each of the candidate's N/8 words for every pass that its result shows.
  function automatic void add_passes(candidate_t candidate, int chosen);
    int passes;
    if (chosen < 0) begin
      reads_unknown = 1;
      return;
    end
    passes = record_passes(candidate.record, 2'(chosen));
    for (int value = 0; value < 4; value++)
      if (candidate.ladders[value] && result_equals(ladder_result(candidate.record, 2'(value)))
          && record_passes(candidate.record, 2'(value)) != passes)
        reads_unknown = 1;
    if (record_malformed(candidate.record))
      return;
    for (int w = 0; w < (1 << record_n(candidate.record)) / 8; w++)
      reads_wanted[w] += 3 * passes;
    span_passes += passes;
  endfunction

  // Compare the reads of each word, both halves together, with the passes since the last idle point.
  // A decoder reset or a result of uncertain ladder leaves the span unchecked.
  function automatic void check_reads();
    int seen;
    int wrong;
    wrong = 0;
    if (!reads_unknown) begin
      for (int w = 0; w < 64; w++) begin
        seen = int'(pdec_channel_reads::count[w] - reads_before[w])
               + int'(pdec_channel_reads::count[64 + w] - reads_before[64 + w]);
        if (seen != reads_wanted[w]) begin
          if (wrong < 4)
            report_error($sformatf("channel-buffer word %0d of a half read %0d times, %0d passes read it %0d times",
                                   w, seen, reads_wanted[w] / 3, reads_wanted[w]));
          wrong++;
        end
      end
      read_spans_checked++;
      passes_checked += span_passes;
    end
    restart_reads();
  endfunction

  // Start a new span of reads from the counts as they stand
  function automatic void restart_reads();
    foreach (reads_before[i])
      reads_before[i] = pdec_channel_reads::count[i];
    foreach (reads_wanted[i])
      reads_wanted[i] = 0;
    span_passes = 0;
    reads_unknown = 0;
  endfunction

  function automatic void check_result();
    candidate_t candidate;
    logic [63:0] header;
    result_t wanted;
    int chosen;
    int match_count;
    string timing;
    header = result_beats[0];
    if (expected.size() == 0) begin
      report_error($sformatf("result %s arrived with no candidate outstanding", describe_header(header)));
      return;
    end
    candidate = expected.pop_front();
    outstanding--;

    // accept the result of any ladder value that the descriptor may have latched
    chosen = -1;
    match_count = 0;
    for (int value = 0; value < 4; value++)
      if (candidate.ladders[value] && result_equals(ladder_result(candidate.record, 2'(value)))) begin
        chosen = value;
        match_count++;
      end
    if (chosen < 0) begin
      report_error($sformatf("candidate %s, ladder set %b: result %s does not match the model",
                             describe_record(candidate.record), candidate.ladders, describe_header(header)));
      for (int value = 0; value < 4; value++)
        if (candidate.ladders[value]) begin
          wanted = ladder_result(candidate.record, 2'(value));
          $display("       ladder %0d expects %0d beats: %h %h %h %h", value, result_beat_count(wanted[0]),
                   wanted[0], wanted[1], wanted[2], wanted[3]);
        end
      foreach (result_beats[i])
        $display("       beat %0d seen: %h", i, result_beats[i]);
    end
    if ($countones(candidate.ladders) > 1)
      results_either++;

    count_result(header);
    add_passes(candidate, chosen);
    results_checked++;
    last_result_cycle = cycle;
    activity++;
    log_state();

    // hold every result that the sink never stalled to the schedule of the passes it ran
    if (chosen >= 0 && !record_malformed(candidate.record) && candidate.tlast_cycle >= 0
        && last_ready_low_cycle <= candidate.tlast_cycle) begin
      bit on_time;
      string wanted_cycles;
      on_time = 0;
      wanted_cycles = "";
      for (int value = 0; value < 4; value++)
        if (candidate.ladders[value] && result_equals(ladder_result(candidate.record, 2'(value)))) begin
          on_time |= cycle - candidate.tlast_cycle == record_latency(candidate.record, 2'(value));
          wanted_cycles = {wanted_cycles, $sformatf(" %0d", record_latency(candidate.record, 2'(value)))};
        end
      if (!on_time)
        report_error($sformatf("candidate %s: result %s left %0d cycles after the last LLR beat, schedule%s",
                               describe_record(candidate.record), describe_header(header),
                               cycle - candidate.tlast_cycle, wanted_cycles));
      schedules_checked++;
    end

    // measure first-pass latency while the sink never stalled
    timing = "";
    if (chosen >= 0 && !header_error(header) && header_pass(header) && header_list(header) == 0
        && candidate.tlast_cycle >= 0) begin
      timing = $sformatf(", %0d cycles after the last LLR beat", cycle - candidate.tlast_cycle);
      if (last_ready_low_cycle <= candidate.tlast_cycle) begin
        latency_count++;
        if (cycle - candidate.tlast_cycle > worst_latency)
          worst_latency = cycle - candidate.tlast_cycle;
      end
    end
    if (verbose || results_checked % 10 == 0)
      $display("[%0.1f ns] result %0d: %s, %s%s", $realtime, results_checked, describe_record(candidate.record),
               describe_header(header), timing);
  endfunction

  function automatic void take_beat();
    activity++;
    result_beats.push_back(m_axis_tdata);
    if (m_axis_tlast) begin
      check_result();
      result_beats.delete();
    end else if (result_beats.size() == 4) begin
      report_error($sformatf("result %s runs past four beats without tlast", describe_header(result_beats[0])));
      result_beats.delete();
    end
  endfunction

  function automatic void drive_source();
    logic [127:0] noise;
    logic [63:0] tlast_map;
    if (source_holding)
      return;
    if (source_record < 0 && send_queue.size() > 0) begin
      source_record = send_queue.pop_front();
      source_beat = 0;
    end

    // offer the next beat unless the test gates descriptors or asks for a gap
    noise = idle_noise ? {$urandom, $urandom, $urandom, $urandom} : '0;
    if (source_record >= 0 && !(source_beat == 0 && descriptor_credits == 0)
        && $urandom_range(99) < valid_percent) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= case_memory[source_record + source_beat];
      tlast_map = record_tlast(source_record);
      s_axis_tlast <= tlast_map[source_beat];
      source_holding = 1;
      if (first_offer_cycle < 0)
        first_offer_cycle = cycle;
    end else begin
      s_axis_tvalid <= 0;
      s_axis_tdata <= noise;
      s_axis_tlast <= idle_noise && noise[0];
    end
  endfunction

  // Engine

  always @(posedge clk) begin
    bit closed;
    bit ready;
    closed = test_mode ? !rst_n : !sync_second;
    sync_second = sync_first;
    sync_first = rst_n;
    if (closed && !closed_before)
      flush();

    // Start counting reads when the power-up reset ends. A read enable that powers up at 1 reads its power-up
    // address at the first clock edge, before its synchronous reset acts, and that read belongs to no pass.
    if (!closed && closed_before && !powered_up) begin
      powered_up = 1;
      restart_reads();
      if (verbose)
        $display("[%0.1f ns] power-up reset ended, channel-buffer reads counted from here", $realtime);
    end
    closed_before = closed;

    if (!closed && s_axis_tvalid && s_axis_tready)
      accept_beat();
    if (!closed && m_axis_tvalid && m_axis_tready)
      take_beat();

    drive_source();
    ready = $urandom_range(99) < ready_percent && !(hold_after_header && result_beats.size() > 0);
    m_axis_tready <= ready;
    if (!ready)
      last_ready_low_cycle = cycle + 1;
    cycle++;
  end

  // Stream and check tasks

  function automatic bit idle();
    return send_queue.size() == 0 && source_record < 0 && expected.size() == 0 && result_beats.size() == 0;
  endfunction

  function automatic void send(int record);
    send_queue.push_back(record);
  endfunction

  task automatic wait_idle(longint limit_cycles);
    longint seen;
    longint since;
    seen = activity;
    since = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (activity != seen) begin
        seen = activity;
        since = cycle;
      end
      if (cycle - since > limit_cycles) begin
        report_error($sformatf("streams stalled for %0d cycles: %0d candidates queued, %0d awaiting results",
                               limit_cycles, send_queue.size() + (source_record >= 0), expected.size()));
        return;
      end
    end
    check_reads();
  endtask

endmodule
