// Testbench definitions

package pdec_tb_pkg;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5044_4543;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LADDER = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_CANDIDATES = 8'h0C;
  localparam logic [7:0] ADDRESS_LAST = 8'h20;
  localparam int COUNTERS = 6;
  localparam logic [1:0] LADDER_RESET = 2'b11;

  // counter order of the register map
  localparam int COUNT_CANDIDATES = 0;
  localparam int COUNT_PASS_SC = 1;
  localparam int COUNT_FAILURES = 4;
  localparam int COUNT_ERRORS = 5;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // case record layout
  localparam int RECORD_WORDS = 64;
  localparam int MAX_BEATS = 48;
  localparam int META_WORD = 48;
  localparam int RESULT_WORD = 49;
  localparam int CLASS_WORD = 55;

  // result beats, header first
  typedef logic [3:0][63:0] result_t;

  typedef struct {
    bit to_dut;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [7:0] address;
    logic [31:0] write_data;
    int other_waits;
    realtime not_before;
    int id;
    bit error;
    logic [31:0] read_data;
    int waits;
    realtime start_time;
    realtime end_time;
  } transfer_t;

  // header fields
  function automatic int header_length(logic [63:0] header);
    return int'(header[23:16]);
  endfunction

  function automatic bit header_pass(logic [63:0] header);
    return header[24];
  endfunction

  function automatic bit header_error(logic [63:0] header);
    return header[25];
  endfunction

  function automatic int header_list(logic [63:0] header);
    return int'(header[27:26]);
  endfunction

  function automatic int result_beat_count(logic [63:0] header);
    return 1 + (header_length(header) + 63) / 64;
  endfunction

  function automatic string list_name(int code);
    case (code)
      0: return "SC";
      1: return "list 2";
      2: return "list 4";
      default: return "list ?";
    endcase
  endfunction

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string direction_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string describe_header(logic [63:0] header);
    if (header_error(header))
      return $sformatf("tag %04h error", header[15:0]);
    return $sformatf("tag %04h A %0d %s %s", header[15:0], header_length(header), list_name(header_list(header)),
                     header_pass(header) ? string'("pass") : string'("fail"));
  endfunction

  // Decoder schedule at LANES = 32

  // A result leaves 15 cycles plus one per payload beat after the last issue cycle of its SC pass. Each
  // rerun adds its issue cycles, K + 2 for the traceback, 13 for start and drain and 1 to hand over.
  localparam int SC_TAIL_CYCLES = 15;
  localparam int RERUN_EXTRA_CYCLES = 16;

  // issue cycles of a node and everything below it, from the nodes of 32 leaves up
  function automatic int node_cycles(int stage, int width, bit list_mode);
    int cycles;
    cycles = list_mode ? 64 : 48;
    for (int s = 6; s <= stage; s++)
      if (s - 1 >= 6)
        cycles = 2 * ((1 << (s - 1)) / (8 * width) + 3) + 2 * cycles;
      else
        cycles = 2 * 4 + 2 * cycles;
    return cycles;
  endfunction

  function automatic int pass_issue_cycles(int n, int k, int list_size);
    int top;
    top = 2 * ((1 << n) / 8 + (n - 1 >= 6 ? 3 : 0));
    return top + 2 * node_cycles(n - 1, 4 / list_size, list_size > 1) + (list_size > 1 ? 5 * (k - 1) : 0);
  endfunction

  // cycles from the accepted last LLR beat to the last result beat, with the sink never stalled
  function automatic int result_latency(int n, int k, bit list_2_ran, bit list_4_ran);
    int cycles;
    cycles = pass_issue_cycles(n, k, 1) + SC_TAIL_CYCLES + (k - 24 + 63) / 64;
    if (list_2_ran)
      cycles += pass_issue_cycles(n, k, 2) + k + RERUN_EXTRA_CYCLES;
    if (list_4_ran)
      cycles += pass_issue_cycles(n, k, 4) + k + RERUN_EXTRA_CYCLES;
    return cycles;
  endfunction

  // register classes
  function automatic bit decoder_register(logic [7:0] address);
    return address != ADDRESS_ID;
  endfunction

  function automatic bit static_error(bit write, logic [2:0] size, logic [7:0] address);
    if (size != SIZE_WORD)
      return 1;
    if (address[1:0] != 2'b00)
      return 1;
    if (address > ADDRESS_LAST)
      return 1;
    return write && address != ADDRESS_LADDER;
  endfunction

  function automatic int counter_index(logic [7:0] address);
    return (int'(address) - int'(ADDRESS_CANDIDATES)) / 4;
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00: return "ID";
      8'h04: return "LADDER";
      8'h08: return "STATUS";
      8'h0C: return "CANDIDATES";
      8'h10: return "PASS_SC";
      8'h14: return "PASS_LIST2";
      8'h18: return "PASS_LIST4";
      8'h1C: return "FAILURES";
      8'h20: return "ERRORS";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

endpackage
