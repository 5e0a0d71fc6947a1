// Kirk-PDEC testbench

module pdec_tb;
  import pdec_tb_pkg::*;

  localparam int ERROR_LIMIT = 10;
  localparam longint STALL_LIMIT = 40000;
  localparam real MINIMUM_RESET = 32.0;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real clk_period;
  real hclk_period;
  real hclk_phase;
  logic checks_enabled;

  // design ports
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic test_mode;

  string test_name;
  int seed;
  real watchdog_ns;
  int bench_errors;
  int feed_records[$];
  bit feeding;
  int generated;

  pdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out()
  );

  pdec_tb_streams u_streams (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  pdec_tb_model u_model ();

  pdec_tb_ahb_master u_ahb (
    .hclk(hclk),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  pdec_tb_ahb_checker u_ahb_checker (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .enable(checks_enabled),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  pdec_tb_axis_checker u_axis_checker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(checks_enabled),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  // Reporting

  function automatic int error_count();
    return bench_errors + u_streams.errors + u_ahb.errors + u_ahb_checker.errors + u_axis_checker.errors;
  endfunction

  function automatic void report_error(string text);
    bench_errors++;
    $display("ERROR: [%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void progress(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic end_run();
    if (u_streams.idle())
      u_streams.check_reads();
    if (u_streams.latency_count > 0)
      $display("FIGURE first_pass_latency_cycles %0d", u_streams.worst_latency);
    $display({"%s: %0d results checked, %0d on the schedule, %0d dropped by resets, %0d AHB accesses, ",
              "%0d ERROR (%0d required), %0d errors"},
             test_name, u_streams.results_checked, u_streams.schedules_checked, u_streams.results_dropped,
             u_ahb_checker.accesses, u_ahb_checker.error_responses, u_ahb_checker.forced_errors, error_count());
    $display("%s: channel-buffer reads checked against %0d passes in %0d spans without a decoder reset", test_name,
             u_streams.passes_checked, u_streams.read_spans_checked);
    if (u_streams.decoder_resets > 1)
      $display("%s: %0d decoder resets, %0d beats offered while the ports were closed, none taken", test_name,
               u_streams.decoder_resets, u_axis_checker.refused_beats);
    if (error_count() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks

  // Keep every rising fabric clock edge on an odd picosecond, so that it never meets a decoder clock edge.
  function automatic real fabric_phase();
    return (2 * $urandom_range(1200, 0) + 1) * 0.001;
  endfunction

  // Move a reset edge off any rising clock edge, so that the design and the models sample the same value.
  function automatic real away_from_edges(real moment, real first_edge, real period);
    real offset;
    offset = moment - first_edge - period * $floor((moment - first_edge) / period);
    if (offset < 0.1 || offset > period - 0.1)
      return moment + 0.25;
    return moment;
  endfunction

  function automatic real decoder_safe(real moment);
    return away_from_edges(moment, clk_period / 2.0, clk_period);
  endfunction

  function automatic real fabric_safe(real moment);
    return away_from_edges(moment, hclk_phase, hclk_period);
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic pulse_decoder_reset(real fall, real length);
    real rise;
    fall = decoder_safe(fall);
    rise = decoder_safe(fall + length);
    wait_until(fall);
    rst_n = 0;
    wait_until(rise);
    rst_n = 1;
  endtask

  task automatic pulse_fabric_reset(real fall, real length);
    real rise;
    fall = fabric_safe(fall);
    rise = fabric_safe(fall + length);
    wait_until(fall);
    hresetn = 0;
    wait_until(rise);
    hresetn = 1;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Registers

  function automatic transfer_t word_access(bit write, logic [7:0] address, logic [31:0] data);
    return u_ahb.make(1, TRANS_NONSEQ, write, SIZE_WORD, address, data);
  endfunction

  function automatic bit valid_ladder_write(transfer_t request);
    return request.to_dut && request.trans[1] && request.write
           && !static_error(request.write, request.size, request.address);
  endfunction

  // check OKAY read data
  function automatic void judge(transfer_t result);
    longint low;
    longint high;
    logic [3:0] ladders;
    if (!result.to_dut || !result.trans[1] || result.write || result.error)
      return;
    if (static_error(0, result.size, result.address)) begin
      report_error($sformatf("read of %s with hsize %0d ended OKAY", register_name(result.address), result.size));
      return;
    end
    case (result.address)
      ADDRESS_ID:
        if (result.read_data != ID_VALUE)
          report_error($sformatf("ID reads %h, expected %h", result.read_data, ID_VALUE));
      ADDRESS_LADDER: begin
        ladders = u_streams.ladder_union(result.start_time, result.end_time);
        if (result.read_data[31:2] != 0 || !ladders[result.read_data[1:0]])
          report_error($sformatf("LADDER reads %h, expected a value of set %b", result.read_data, ladders));
      end
      ADDRESS_STATUS:
        if (result.read_data[31:3] != 0)
          report_error($sformatf("STATUS reads %h with unused bits set", result.read_data));
      default: begin
        u_streams.counter_bounds(counter_index(result.address), result.start_time, result.end_time, low, high);
        if (result.read_data < low || result.read_data > high)
          report_error($sformatf("%s reads %0d, expected %0d to %0d from the results seen",
                                 register_name(result.address), result.read_data, low, high));
      end
    endcase
  endfunction

  function automatic void note_ladder_write(transfer_t request);
    if (valid_ladder_write(request))
      u_streams.ladder_write_begin(request.write_data[1:0]);
  endfunction

  function automatic void settle_ladder_write(transfer_t result, int resets_before);
    if (valid_ladder_write(result) && !result.error && u_streams.decoder_resets == resets_before)
      u_streams.ladder_known(result.write_data[1:0]);
  endfunction

  task automatic access(transfer_t request, output transfer_t result);
    int resets_before;
    resets_before = u_streams.decoder_resets;
    note_ladder_write(request);
    u_ahb.wait_done(u_ahb.submit(request), result);
    settle_ladder_write(result, resets_before);
    judge(result);
  endtask

  task automatic register_read(logic [7:0] address, output transfer_t result);
    access(word_access(0, address, '0), result);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, output transfer_t result);
    access(word_access(1, address, data), result);
  endtask

  task automatic expect_response(transfer_t result, bit error, string what);
    if (result.error != error)
      report_error($sformatf("%s ended %s, expected %s", what, response_name(result.error), response_name(error)));
  endtask

  task automatic set_ladder(logic [1:0] value);
    transfer_t result;
    register_write(ADDRESS_LADDER, {30'h0, value}, result);
    expect_response(result, 0, "write of LADDER");
    register_read(ADDRESS_LADDER, result);
    expect_response(result, 0, "read of LADDER");
    if (result.read_data != {30'h0, value})
      report_error($sformatf("LADDER reads %h after writing %0d", result.read_data, value));
  endtask

  task automatic read_all_counters();
    transfer_t result;
    for (int i = 0; i < COUNTERS; i++)
      register_read(ADDRESS_CANDIDATES + 8'(4 * i), result);
  endtask

  // read LADDER until the decoder side answers
  task automatic recover_ladder();
    transfer_t result;
    int tries;
    tries = 0;
    do begin
      register_read(ADDRESS_LADDER, result);
      tries++;
    end while (result.error && tries < 40);
    if (result.error)
      report_error("LADDER still answers ERROR 40 reads after the reset");
    else if (u_streams.ladder_possible[result.read_data[1:0]])
      u_streams.ladder_known(result.read_data[1:0]);
  endtask

  task automatic check_quiet();
    transfer_t result;
    u_streams.wait_idle(STALL_LIMIT);
    register_read(ADDRESS_STATUS, result);
    expect_response(result, 0, "read of STATUS");
    if (result.read_data != 0)
      report_error($sformatf("STATUS reads %h with no candidate in the design", result.read_data));
    register_read(ADDRESS_LADDER, result);
    expect_response(result, 0, "read of LADDER");
    read_all_counters();
    progress($sformatf("counters match %0d results since the last decoder reset",
                       u_streams.tally[COUNT_CANDIDATES]));
  endtask

  // Streams

  task automatic send_all(ref int records[$]);
    foreach (records[i])
      u_streams.send(records[i]);
  endtask

  task automatic run_records(ref int records[$], input string what);
    progress($sformatf("%0d candidates, %s", records.size(), what));
    send_all(records);
    u_streams.wait_idle(STALL_LIMIT);
  endtask

  function automatic void select_class(ref int records[$], ref int chosen[$], input logic [3:0] classes);
    chosen.delete();
    foreach (records[i])
      if (!u_streams.record_malformed(records[i]) && classes[u_streams.record_class(records[i])])
        chosen.push_back(records[i]);
  endfunction

  function automatic void select_small(ref int records[$], ref int chosen[$], input int largest_n);
    chosen.delete();
    foreach (records[i])
      if (u_streams.record_n(records[i]) <= largest_n && u_streams.record_class(records[i]) == 0)
        chosen.push_back(records[i]);
  endfunction

  // Run records at each ladder that changes their result. Ladders 1 and 0 repeat passes that ladder 3
  // already ran and only change which result is reported, so they use the codes of N = 128 and below.
  task automatic ladder_sweep(ref int records[$]);
    int chosen[$];
    int short_codes[$];
    run_records(records, "ladder 3");
    select_class(records, chosen, 4'b0010);
    set_ladder(2'b10);
    run_records(chosen, "ladder 2 (list 4 only) on candidates that pass at list 2");
    foreach (records[i])
      if (u_streams.record_n(records[i]) <= 7)
        short_codes.push_back(records[i]);
    select_class(short_codes, chosen, 4'b1100);
    set_ladder(2'b01);
    run_records(chosen, "ladder 1 (list 2 only) on candidates that fail list 2");
    select_class(short_codes, chosen, 4'b1110);
    set_ladder(2'b00);
    run_records(chosen, "ladder 0 (SC only) on candidates that fail SC");
    set_ladder(2'b11);
  endtask

  // keep the source supplied
  always @(posedge clk)
    if (feeding && u_streams.send_queue.size() < 2 && feed_records.size() > 0)
      u_streams.send(feed_records[$urandom_range(feed_records.size() - 1)]);

  task automatic stop_feeding();
    feeding = 0;
    u_streams.wait_idle(STALL_LIMIT);
  endtask

  task automatic wait_results(int count);
    int target;
    longint limit;
    target = u_streams.results_checked + count;
    limit = u_streams.cycle + STALL_LIMIT;
    while (u_streams.results_checked < target && u_streams.cycle < limit)
      @(posedge clk);
    if (u_streams.results_checked < target)
      report_error($sformatf("no %0d results within %0d cycles", count, STALL_LIMIT));
  endtask

  // Bench model

  // check the bench model against a case set
  task automatic check_model(ref int records[$]);
    result_t wanted;
    result_t computed;
    int checked;
    checked = 0;
    foreach (records[i])
      if (!u_streams.record_malformed(records[i])) begin
        for (int w = 0; w < RECORD_WORDS; w++)
          u_model.record_words[w] = u_streams.case_memory[records[i] + w];
        u_model.parse_record();
        for (int pass = 0; pass < (u_streams.record_class(records[i]) == 0 ? 1 : 3); pass++) begin
          wanted = u_streams.pass_result(records[i], pass);
          computed = u_model.decode_pass(1 << pass);
          if (computed !== wanted)
            report_error($sformatf("bench model gives %s for %s at list %0d, the case file %s",
                                   describe_header(computed[0]), u_streams.describe_record(records[i]), 1 << pass,
                                   describe_header(wanted[0])));
        end
        checked++;
      end
    progress($sformatf("bench model matches %0d case records", checked));
  endtask

  // encode random candidates that fail SC
  task automatic make_candidates(int count, real spread_low, real spread_high, bit noise_only, ref int records[$]);
    int classes [4];
    int tries;
    int made;
    result_t first_pass;
    classes = '{0, 0, 0, 0};
    tries = 0;
    made = 0;
    while (made < count && tries < 40 * count) begin
      int n;
      int k;
      int address;
      real spread;
      n = 6 + $urandom_range(3);
      k = 36 + $urandom_range(((1 << n) - 1 < 164 ? (1 << n) - 1 : 164) - 36);
      spread = spread_low + (spread_high - spread_low) * $urandom_range(1000) / 1000.0;
      if (noise_only)
        u_model.encode(n, k, 16'h7000 | 16'(generated), -spread, 1.0);
      else
        u_model.encode(n, k, 16'h7000 | 16'(generated), spread, 6.0 / spread);
      tries++;
      first_pass = u_model.decode_pass(1);
      if (!header_pass(first_pass[0])) begin
        u_model.complete_record();
        address = u_streams.new_record();
        for (int w = 0; w < RECORD_WORDS; w++)
          u_streams.case_memory[address + w] = u_model.record_words[w];
        records.push_back(address);
        classes[u_streams.record_class(address)]++;
        generated++;
        made++;
      end
    end
    if (made < count)
      report_error($sformatf("only %0d of %0d random candidates fail SC", made, count));
    progress($sformatf("%0d random candidates from %0d drawn: %0d pass at list 2, %0d at list 4, %0d fail",
                       made, tries, classes[1], classes[2], classes[3]));
  endtask

  // Tests

  task automatic test_sc_sweep();
    int records[$];
    u_streams.load_set("sc", records);
    check_model(records);
    run_records(records, "back to back, ladder 3");
  endtask

  task automatic test_list();
    int records[$];
    int random[$];
    int chosen[$];
    u_streams.load_set("list", records);
    check_model(records);
    ladder_sweep(records);

    // random code words near the list limit, and candidates of pure noise
    make_candidates(16, 0.45, 0.8, 0, random);
    make_candidates(6, 4.0, 12.0, 1, random);
    run_records(random, "random candidates checked by the bench model, ladder 3");
    select_class(random, chosen, 4'b0010);
    set_ladder(2'b10);
    run_records(chosen, "random candidates that pass at list 2, ladder 2 (list 4 only)");
    set_ladder(2'b11);
  endtask

  task automatic test_corner();
    int records[$];
    int random[$];
    int probes[$];
    u_streams.load_set("corner", records);
    check_model(records);
    ladder_sweep(records);

    // small LLRs tie often in the sorts, and large ones saturate g and the metrics
    make_candidates(6, 0.3, 1.5, 1, random);
    make_candidates(4, 30.0, 60.0, 1, random);
    run_records(random, "random candidates of tiny and full-scale LLRs, ladder 3");

    // Run the partial-sum probes at list 4 alone. Their list-2 passes fail too and report nothing.
    u_streams.load_set("probe", probes);
    check_model(probes);
    set_ladder(2'b10);
    run_records(probes, "partial-sum probes at N = 512, ladder 2 (list 4 only)");
    set_ladder(2'b11);
  endtask

  task automatic test_workload();
    int records[$];
    longint total;
    u_streams.load_set("mix", records);
    check_model(records);
    u_streams.verbose = 0;
    run_records(records, "sustained mix, back to back");
    total = u_streams.last_result_cycle - u_streams.first_offer_cycle;
    progress($sformatf("%0d candidates in %0d cycles", u_streams.results_checked, total));
    if (u_streams.results_checked == records.size())
      $display("FIGURE cycles_per_candidate %0.1f", real'(total) / real'(records.size()));
    else
      report_error("the mix lost results, no throughput figure");
  endtask

  task automatic test_latency();
    int records[$];
    u_streams.load_set("latency", records);
    check_model(records);
    progress("each candidate into an idle decoder");
    foreach (records[i]) begin
      u_streams.send(records[i]);
      u_streams.wait_idle(STALL_LIMIT);
    end
    run_records(records, "back to back");
  endtask

  task automatic test_malformed();
    int records[$];
    int count;
    u_streams.load_set("malformed", records);
    check_model(records);
    count = 0;
    foreach (records[i])
      count += u_streams.record_malformed(records[i]);
    run_records(records, $sformatf("%0d malformed, each followed by a good candidate", count));
  endtask

  task automatic test_backpressure();
    int records[$];
    int chosen[$];
    u_streams.load_set("sc", records);
    u_streams.load_set("list", chosen);
    foreach (chosen[i])
      if (u_streams.record_n(chosen[i]) <= 7)
        records.push_back(chosen[i]);
    u_streams.load_set("malformed", chosen);
    for (int i = 0; i < chosen.size() && i < 12; i++)
      records.push_back(chosen[i]);
    records.shuffle();

    // vary the gaps and stalls in spells
    u_streams.idle_noise = 1;
    progress($sformatf("%0d candidates with random gaps and stalls", records.size()));
    send_all(records);
    while (!u_streams.idle()) begin
      u_streams.valid_percent = 20 + 20 * $urandom_range(4);
      u_streams.ready_percent = 25 * $urandom_range(4);
      cycles(200 + $urandom_range(1500));
      if (error_count() > 0)
        break;
    end
    u_streams.ready_percent = 100;
    u_streams.wait_idle(STALL_LIMIT);
  endtask

  task automatic ahb_checks_idle();
    transfer_t result;
    logic [7:0] unmapped[6];
    unmapped = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hFC};

    progress("reset values and identification");
    register_read(ADDRESS_ID, result);
    expect_response(result, 0, "read of ID");
    register_read(ADDRESS_LADDER, result);
    if (result.read_data != LADDER_RESET)
      report_error($sformatf("LADDER reads %h after reset", result.read_data));
    register_read(ADDRESS_STATUS, result);
    if (result.read_data != 0)
      report_error($sformatf("STATUS reads %h after reset", result.read_data));
    read_all_counters();

    progress("ladder writes");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      value = i < 4 ? 32'(i) : $urandom;
      register_write(ADDRESS_LADDER, value, result);
      expect_response(result, 0, "write of LADDER");
      register_read(ADDRESS_LADDER, result);
      if (result.read_data != {30'h0, value[1:0]})
        report_error($sformatf("LADDER reads %h after writing %h", result.read_data, value));
    end
    set_ladder(2'b01);

    progress("writes to read-only registers");
    for (int address = 0; address <= int'(ADDRESS_LAST); address += 4)
      if (address != int'(ADDRESS_LADDER)) begin
        register_write(8'(address), 32'hFFFF_FFFF, result);
        expect_response(result, 1, {"write of ", register_name(8'(address))});
        register_read(8'(address), result);
      end

    progress("unsupported sizes, unaligned and unmapped addresses");
    for (int size = 0; size < 8; size++)
      if (size != int'(SIZE_WORD))
        for (int write = 0; write < 2; write++) begin
          access(u_ahb.make(1, TRANS_NONSEQ, write[0], 3'(size), ADDRESS_LADDER, 32'h2), result);
          expect_response(result, 1, $sformatf("access of hsize %0d", size));
        end
    for (int offset = 1; offset < 4; offset++)
      for (int write = 0; write < 2; write++) begin
        access(u_ahb.make(1, TRANS_NONSEQ, write[0], SIZE_WORD, ADDRESS_LADDER + 8'(offset), 32'h2), result);
        expect_response(result, 1, $sformatf("access of address %02h", ADDRESS_LADDER + 8'(offset)));
      end
    foreach (unmapped[i])
      for (int write = 0; write < 2; write++) begin
        access(u_ahb.make(1, TRANS_NONSEQ, write[0], SIZE_WORD, unmapped[i], 32'h2), result);
        expect_response(result, 1, $sformatf("access of address %02h", unmapped[i]));
      end
    register_read(ADDRESS_LADDER, result);
    if (result.read_data != 32'h1)
      report_error($sformatf("LADDER reads %h after refused writes", result.read_data));
  endtask

  task automatic ahb_checks_bus();
    transfer_t request;
    transfer_t result;
    transfer_t results[$];
    int ids[$];

    progress("IDLE and BUSY transfers, and transfers to another slave");
    ids.push_back(u_ahb.submit(u_ahb.make(1, TRANS_IDLE, 1, SIZE_WORD, ADDRESS_LADDER, 32'h2)));
    ids.push_back(u_ahb.submit(u_ahb.make(1, TRANS_BUSY, 1, SIZE_WORD, ADDRESS_LADDER, 32'h2)));
    ids.push_back(u_ahb.submit(u_ahb.make(0, TRANS_NONSEQ, 1, SIZE_WORD, ADDRESS_LADDER, 32'h2)));
    ids.push_back(u_ahb.submit(u_ahb.make(1, TRANS_IDLE, 0, SIZE_WORD, ADDRESS_ID, 32'h0)));
    request = word_access(0, ADDRESS_CANDIDATES, '0);
    ids.push_back(u_ahb.submit(request));
    request = u_ahb.make(1, TRANS_BUSY, 0, SIZE_WORD, ADDRESS_CANDIDATES + 8'h4, '0);
    ids.push_back(u_ahb.submit(request));
    request = u_ahb.make(1, TRANS_SEQ, 0, SIZE_WORD, ADDRESS_CANDIDATES + 8'h4, '0);
    ids.push_back(u_ahb.submit(request));
    foreach (ids[i]) begin
      u_ahb.wait_done(ids[i], result);
      judge(result);
      if (result.trans[1] && result.to_dut && result.error)
        report_error($sformatf("read of %s ended ERROR", register_name(result.address)));
    end
    register_read(ADDRESS_LADDER, result);
    if (result.read_data != 32'h1)
      report_error($sformatf("LADDER reads %h after IDLE, BUSY and other-slave writes", result.read_data));

    // stall the bus from a neighbour slave
    progress("HREADY low from another slave, and pipelined transfers");
    ids.delete();
    request = u_ahb.make(0, TRANS_NONSEQ, 0, SIZE_WORD, 8'h00, '0);
    request.other_waits = 3;
    ids.push_back(u_ahb.submit(request));
    ids.push_back(u_ahb.submit(word_access(1, ADDRESS_ID, 32'h0)));
    request.other_waits = 5;
    ids.push_back(u_ahb.submit(request));
    ids.push_back(u_ahb.submit(word_access(0, ADDRESS_LADDER, '0)));
    request.other_waits = 2;
    ids.push_back(u_ahb.submit(request));
    ids.push_back(u_ahb.submit(word_access(0, ADDRESS_ID, '0)));
    request.other_waits = 4;
    ids.push_back(u_ahb.submit(request));
    u_streams.ladder_write_begin(2'b10);
    ids.push_back(u_ahb.submit(word_access(1, ADDRESS_LADDER, 32'h2)));
    ids.push_back(u_ahb.submit(word_access(0, ADDRESS_LADDER, '0)));
    ids.push_back(u_ahb.submit(word_access(1, ADDRESS_STATUS, 32'h0)));
    ids.push_back(u_ahb.submit(word_access(0, ADDRESS_ID, '0)));
    ids.push_back(u_ahb.submit(word_access(1, ADDRESS_LADDER, 32'h3)));
    ids.push_back(u_ahb.submit(word_access(0, ADDRESS_LADDER, '0)));
    results.delete();
    foreach (ids[i]) begin
      u_ahb.wait_done(ids[i], result);
      results.push_back(result);
    end
    u_streams.ladder_known(2'b11);
    expect_response(results[1], 1, "write of ID behind a stalled neighbour");
    expect_response(results[3], 0, "read of LADDER behind a stalled neighbour");
    if (results[3].read_data != 32'h1)
      report_error($sformatf("LADDER reads %h behind a stalled neighbour, expected 1", results[3].read_data));
    expect_response(results[5], 0, "read of ID behind a stalled neighbour");
    judge(results[5]);
    expect_response(results[7], 0, "pipelined write of LADDER");
    expect_response(results[8], 0, "pipelined read of LADDER");
    if (results[8].read_data != 32'h2)
      report_error($sformatf("LADDER reads %h right after a write of 2", results[8].read_data));
    expect_response(results[9], 1, "pipelined write of STATUS");
    expect_response(results[10], 0, "read of ID right after an ERROR");
    judge(results[10]);
    expect_response(results[12], 0, "pipelined read of LADDER");
    if (results[12].read_data != 32'h3)
      report_error($sformatf("LADDER reads %h right after a write of 3", results[12].read_data));

    progress("burst of counter reads");
    ids.delete();
    for (int i = 0; i < COUNTERS; i++)
      ids.push_back(u_ahb.submit(u_ahb.make(1, i == 0 ? TRANS_NONSEQ : TRANS_SEQ, 0, SIZE_WORD,
                                            ADDRESS_CANDIDATES + 8'(4 * i), '0)));
    foreach (ids[i]) begin
      u_ahb.wait_done(ids[i], result);
      expect_response(result, 0, {"burst read of ", register_name(result.address)});
      judge(result);
    end
  endtask

  // poll STATUS for wanted bits
  task automatic wait_status(logic [2:0] wanted, string what);
    transfer_t result;
    int tries;
    tries = 0;
    do begin
      register_read(ADDRESS_STATUS, result);
      tries++;
    end while ((result.read_data[2:0] & wanted) != wanted && tries < 2000);
    if ((result.read_data[2:0] & wanted) != wanted)
      report_error($sformatf("STATUS never showed %s", what));
    else
      progress($sformatf("STATUS %03b shows %s", result.read_data[2:0], what));
  endtask

  task automatic test_ahb();
    int records[$];
    int chosen[$];
    int mixed[$];
    int longest;
    transfer_t result;

    ahb_checks_idle();
    ahb_checks_bus();

    u_streams.load_set("list", records);
    u_streams.load_set("malformed", chosen);
    select_class(records, mixed, 4'b1110);
    longest = mixed[0];
    foreach (mixed[i])
      if (u_streams.record_class(mixed[i]) == 3 && u_streams.record_n(mixed[i]) >= u_streams.record_n(longest))
        longest = mixed[i];
    for (int i = 0; i < 6; i++)
      mixed.push_back(chosen[i]);

    // status bits with the sink stalled
    progress("STATUS while a candidate decodes, waits and leaves");
    u_streams.ready_percent = 0;
    u_streams.send(longest);
    wait_status(3'b001, "a candidate being decoded");
    u_streams.send(mixed[0]);
    wait_status(3'b010, "a complete candidate waiting");
    wait_status(3'b100, "a result held in egress");
    u_streams.ready_percent = 100;
    u_streams.wait_idle(STALL_LIMIT);
    check_quiet();

    // counters while results flow
    progress("counters during traffic");
    foreach (mixed[i])
      if (u_streams.record_n(mixed[i]) <= 7 || u_streams.record_malformed(mixed[i]))
        u_streams.send(mixed[i]);
    while (!u_streams.idle()) begin
      read_all_counters();
      register_read(ADDRESS_STATUS, result);
      if (error_count() > 0)
        break;
    end
  endtask

  // Write the ladder while descriptors arrive, one descriptor released at a random point of each write.
  task automatic test_ladder();
    int records[$];
    int mix[$];
    transfer_t request;
    transfer_t result;
    int id;
    int resets_before;
    logic [1:0] value;

    u_streams.load_set("list", mix);
    foreach (mix[i])
      if (u_streams.record_n(mix[i]) <= 8 && records.size() < 16)
        records.push_back(mix[i]);
    mix.delete();
    u_streams.load_set("mix", mix);
    for (int i = 0; i < 8; i++)
      records.push_back(mix[i]);
    records.shuffle();
    u_streams.descriptor_credits = 0;
    send_all(records);
    progress($sformatf("%0d candidates, one ladder write around each descriptor", records.size()));

    forever begin
      while (!(u_streams.source_record >= 0 && u_streams.source_beat == 0) && !u_streams.idle())
        @(posedge clk);
      if (u_streams.source_record < 0)
        break;
      value = 2'($urandom_range(3));
      request = word_access(1, ADDRESS_LADDER, $urandom & 32'hFFFF_FFFC | {30'h0, value});
      resets_before = u_streams.decoder_resets;
      @(negedge hclk);
      note_ladder_write(request);
      id = u_ahb.submit(request);

      // release the descriptor somewhere between just before and just after the handshake
      #($urandom_range(45000) * 0.001);
      u_streams.descriptor_credits = 1;
      u_ahb.wait_done(id, result);
      expect_response(result, 0, "write of LADDER");
      settle_ladder_write(result, resets_before);
      register_read(ADDRESS_LADDER, result);
      if (result.read_data != {30'h0, value})
        report_error($sformatf("LADDER reads %h after writing %0d", result.read_data, value));
      if (error_count() > 0)
        break;
    end
    u_streams.descriptor_credits = -1;
    u_streams.wait_idle(STALL_LIMIT);
    progress($sformatf("%0d results had a descriptor accepted during a ladder write", u_streams.results_either));
  endtask

  // Reset trials

  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_LADDER_WRITE = 1;
  localparam int ACCESS_COUNTER_READ = 2;
  localparam int ACCESS_ID_READ = 3;

  function automatic transfer_t trial_access(int kind);
    case (kind)
      ACCESS_LADDER_WRITE: return word_access(1, ADDRESS_LADDER, {30'h0, 2'($urandom_range(2))});
      ACCESS_COUNTER_READ: return word_access(0, ADDRESS_CANDIDATES + 8'(4 * $urandom_range(COUNTERS - 1)), '0);
      default: return word_access(0, ADDRESS_ID, '0);
    endcase
  endfunction

  function automatic string access_name(int kind);
    case (kind)
      ACCESS_LADDER_WRITE: return "ladder write";
      ACCESS_COUNTER_READ: return "counter read";
      ACCESS_ID_READ: return "ID read";
      default: return "no access";
    endcase
  endfunction

  function automatic string traffic_point(int point);
    case (point)
      0: return "while a candidate arrives";
      1: return "while a candidate decodes";
      2: return "while a result leaves";
      default: return "at a random time";
    endcase
  endfunction

  // measure an access
  task automatic measure_access(int kind, output real length);
    transfer_t result;
    access(trial_access(kind), result);
    length = result.end_time - result.start_time;
  endtask

  // Start an access, assert the resets at offsets from its address phase, then access both ports in the
  // first cycle after the last reset ends and check what the design holds.
  task automatic reset_trial(int kind, bit decoder, real decoder_offset, real decoder_length,
                             bit fabric, real fabric_offset, real fabric_length);
    transfer_t request;
    transfer_t result;
    transfer_t after;
    real address_time;
    real decoder_fall;
    real fabric_fall;
    real release_time;
    int id;
    int after_id;
    int resets_before;

    while (!u_ahb.bus_idle())
      @(posedge hclk);
    @(negedge hclk);
    address_time = $realtime + 1.5 * hclk_period;
    resets_before = u_streams.decoder_resets;
    if (kind != ACCESS_NONE) begin
      request = trial_access(kind);
      note_ladder_write(request);
      id = u_ahb.submit(request);
    end

    // queue the access for the first fabric cycle after the resets end
    decoder_fall = decoder_safe(address_time + decoder_offset < $realtime + 0.2 ? $realtime + 0.2 :
                                address_time + decoder_offset);
    fabric_fall = fabric_safe(address_time + fabric_offset < $realtime + 0.2 ? $realtime + 0.2 :
                              address_time + fabric_offset);
    release_time = 0;
    if (decoder)
      release_time = decoder_safe(decoder_fall + decoder_length);
    if (fabric && fabric_safe(fabric_fall + fabric_length) > release_time)
      release_time = fabric_safe(fabric_fall + fabric_length);
    after = word_access(0, $urandom_range(1) ? ADDRESS_LADDER : ADDRESS_ID, '0);
    after.not_before = release_time - hclk_period + 0.001;
    after_id = u_ahb.submit(after);

    fork
      if (decoder)
        pulse_decoder_reset(decoder_fall, decoder_length);
      if (fabric)
        pulse_fabric_reset(fabric_fall, fabric_length);
    join

    if (kind != ACCESS_NONE) begin
      u_ahb.wait_done(id, result);
      settle_ladder_write(result, resets_before);
      judge(result);
    end
    u_ahb.wait_done(after_id, after);
    judge(after);
    if (after.start_time > release_time + hclk_period)
      report_error($sformatf("access after the reset started %0.3f ns late; the trial access was still open",
                             after.start_time - release_time));

    recover_ladder();
    read_all_counters();
    register_read(ADDRESS_STATUS, result);
  endtask

  function automatic real reset_length();
    return $urandom_range(2) == 0 ? MINIMUM_RESET : MINIMUM_RESET + $urandom_range(150000) * 0.001;
  endfunction

  // move LADDER off its reset value
  task automatic leave_reset_ladder();
    if (u_streams.ladder_possible == 4'b1 << LADDER_RESET)
      set_ladder(2'($urandom_range(2)));
  endtask

  task automatic start_feeding(int largest_n);
    int records[$];
    u_streams.load_set("sc", records);
    select_small(records, feed_records, largest_n);
    feeding = 1;
  endtask

  // sweep resets over each access kind
  task automatic sweep_access(bit decoder, bit fabric, bit overlap);
    real length;
    int trials;
    for (int kind = ACCESS_LADDER_WRITE; kind <= ACCESS_ID_READ; kind++) begin
      if (!fabric && kind == ACCESS_ID_READ)
        continue;
      measure_access(kind, length);
      progress($sformatf("sweeping the reset over a %0.1f ns %s", length, access_name(kind)));
      trials = 0;
      for (int step = -3; step < int'(length / clk_period) + 3; step++) begin
        real offset;
        real jitter;
        real other;
        offset = step * clk_period;
        jitter = $urandom_range(900) * 0.001;
        other = overlap ? offset + $urandom_range(40000) * 0.001 - 20.0 : offset + jitter;
        if (decoder)
          leave_reset_ladder();
        reset_trial(kind, decoder, offset + jitter, reset_length(), fabric, other, reset_length());
        trials++;
        if (trials % 8 == 0)
          wait_results(1);
        if (error_count() > 0)
          return;
      end
    end
  endtask

  // decoder resets in the streams
  task automatic decoder_reset_in_traffic(int rounds);
    for (int round = 0; round < rounds && error_count() == 0; round++) begin
      int point;
      point = round % 4;
      leave_reset_ladder();
      wait_results(3);
      case (point)
        0: begin
          while (u_streams.source_beat < 2)
            @(posedge clk);
        end
        1: begin
          while (!(u_streams.expected.size() > 0 && u_streams.expected[0].tlast_cycle >= 0))
            @(posedge clk);
          cycles($urandom_range(200));
        end
        2: begin
          u_streams.hold_after_header = 1;
          while (u_streams.result_beats.size() == 0 && error_count() == 0)
            @(posedge clk);
        end
        default:
          cycles($urandom_range(500));
      endcase
      progress({"decoder reset ", traffic_point(point)});
      reset_trial(ACCESS_NONE, 1, 2.0, reset_length(), 0, 0.0, 0.0);
      u_streams.hold_after_header = 0;
    end
  endtask

  // Bypass the reset synchronizers, so that each reset acts from the next edge of its clock.
  task automatic test_mode_resets(bit decoder, bit fabric);
    @(negedge clk);
    test_mode = 1;
    for (int round = 0; round < 6 && error_count() == 0; round++) begin
      int kind;
      real offset;
      progress("test mode, reset synchronizers bypassed");
      if (decoder)
        leave_reset_ladder();
      wait_results(1);

      // let a fabric reset fall just before the address phase of an ID read, which must then end with ERROR
      kind = round % 3 == 0 ? ACCESS_ID_READ : round % 3 == 1 ? ACCESS_LADDER_WRITE : ACCESS_COUNTER_READ;
      offset = kind == ACCESS_ID_READ ? -1.0 : 2.0 + round;
      reset_trial(kind, decoder, offset, reset_length(), fabric, offset, reset_length());
    end
    @(negedge clk);
    test_mode = 0;
  endtask

  task automatic test_reset_decoder();
    start_feeding(7);
    decoder_reset_in_traffic(16);
    sweep_access(1, 0, 0);
    test_mode_resets(1, 0);
    stop_feeding();
  endtask

  task automatic test_reset_fabric();
    start_feeding(8);
    for (int round = 0; round < 8 && error_count() == 0; round++) begin
      progress("fabric reset at a random time");
      cycles($urandom_range(800));
      reset_trial(ACCESS_NONE, 0, 0.0, 0.0, 1, 2.0, reset_length());
    end
    sweep_access(0, 1, 0);
    test_mode_resets(0, 1);
    stop_feeding();
  endtask

  task automatic test_reset_both();
    start_feeding(7);
    for (int round = 0; round < 12 && error_count() == 0; round++) begin
      real decoder_offset;
      real fabric_offset;
      decoder_offset = 2.0;
      fabric_offset = round < 4 ? 2.0 : 2.0 + $urandom_range(60000) * 0.001 - 30.0;
      leave_reset_ladder();
      wait_results(2);
      progress(round < 4 ? string'("both resets together") : string'("both resets overlapping"));
      reset_trial(ACCESS_NONE, 1, decoder_offset, round < 2 ? MINIMUM_RESET : reset_length(),
                  1, fabric_offset, round < 2 ? MINIMUM_RESET : reset_length());
    end
    sweep_access(1, 1, 1);
    test_mode_resets(1, 1);
    stop_feeding();
  endtask

  // Watchdog and error limit

  initial begin
    watchdog_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: %s still running at %0.0f ns", test_name, watchdog_ns));
        end_run();
      end
      if (u_ahb.stuck) begin
        report_error("the AHB bus is stuck");
        end_run();
      end
      if (error_count() >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", error_count());
        end_run();
      end
    end
  end

  // Main

  initial begin
    bench_errors = 0;
    feeding = 0;
    generated = 0;
    checks_enabled = 0;
    rst_n = 0;
    hresetn = 0;
    test_mode = 0;
    clk = 0;
    hclk = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sc_sweep";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    void'($urandom(seed));

    // Run the fabric clock 0.08% slow, so that its edges walk across the decoder clock.
    hclk_period = 2.502;
    hclk_phase = fabric_phase();
    $display("%s: seed %0d, clk %0.3f ns, hclk %0.3f ns from %0.3f ns", test_name, seed, clk_period, hclk_period,
             hclk_phase);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1;
          #(hclk_period / 2.0);
          hclk = 0;
          #(hclk_period / 2.0);
        end
      end
    join_none

    // Hold both resets for their minimum length from power-up, and judge outputs only from 20 ns.
    fork
      pulse_decoder_reset(0.0, MINIMUM_RESET + $urandom_range(3000) * 0.001);
      pulse_fabric_reset(0.0, MINIMUM_RESET + $urandom_range(3000) * 0.001);
      begin
        #20;
        checks_enabled = 1;
      end
    join
    cycles(8);

    case (test_name)
      "sc_sweep": begin
        watchdog_ns = 200.0e3;
        test_sc_sweep();
      end
      "list": begin
        watchdog_ns = 400.0e3;
        test_list();
      end
      "workload": begin
        watchdog_ns = 500.0e3;
        test_workload();
      end
      "latency": begin
        watchdog_ns = 100.0e3;
        test_latency();
      end
      "corner": begin
        watchdog_ns = 400.0e3;
        test_corner();
      end
      "malformed": begin
        watchdog_ns = 200.0e3;
        test_malformed();
      end
      "backpressure": begin
        watchdog_ns = 600.0e3;
        test_backpressure();
      end
      "ahb": begin
        watchdog_ns = 300.0e3;
        test_ahb();
      end
      "ladder": begin
        watchdog_ns = 500.0e3;
        test_ladder();
      end
      "reset_decoder": begin
        watchdog_ns = 400.0e3;
        test_reset_decoder();
      end
      "reset_fabric": begin
        watchdog_ns = 400.0e3;
        test_reset_fabric();
      end
      "reset_both": begin
        watchdog_ns = 400.0e3;
        test_reset_both();
      end
      default:
        report_error({"unknown test ", test_name});
    endcase
    if (error_count() == 0)
      check_quiet();
    end_run();
  end

endmodule
