// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 20,
  parameter int SHIFTS = 1024
);

  localparam int HEAD = 32;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  pdec dut (.*);

  // Chain table from the netlist trace: broken, domain (1 for hclk), inversion, length
  logic [18:0] chain_table [CHAINS];
  logic sent [CHAINS][SHIFTS];
  logic [30:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_shift [CHAINS];
  logic first_expected [CHAINS];
  logic first_got [CHAINS];

  // Send 0011 for the head, then PRBS31 seeded for each chain
  function automatic logic next_bit(input int chain, input int shift);
    if (shift < HEAD) begin
      return shift[1];
    end
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return lfsr[chain][0];
  endfunction

  // Compare what left each chain of one domain, then send the next bit
  task automatic shift_step(input logic domain, input int shift);
    int length;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_table[chain][15:0];
      if (chain_table[chain][17] == domain && shift >= length) begin
        expected = sent[chain][shift - length] ^ chain_table[chain][16];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_shift[chain] = shift;
            first_expected[chain] = expected;
            first_got[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
      if (chain_table[chain][17] == domain && shift < SHIFTS) begin
        sent[chain][shift] = next_bit(chain, shift);
        scan_in[chain] = sent[chain][shift];
      end
    end
  endtask

  initial begin
    string path;
    int failed;
    int length;

    // Read the chain table
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-FLUSH FAIL");
      $fatal(1, "scan_flush: no +chains=FILE given");
    end
    $readmemh(path, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (^chain_table[chain] === 1'bx) begin
        $display("SCAN-FLUSH FAIL");
        $fatal(1, "scan_flush: %s has no entry for chain %0d", path, chain);
      end
      lfsr[chain] = (31'h2545F491 ^ (31'(chain) * 31'h0019660D)) | 31'd1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan_flush: %0d chains, %0d shifts at 10 ns, scan_en and test_mode high, resets released", CHAINS, SHIFTS);

    // Shift both domains, with hclk 3 ns behind clk because the clocks are asynchronous
    fork
      begin
        shift_step(1'b0, 0);
        for (int shift = 1; shift <= SHIFTS; shift++) begin
          #5 clk = 1'b1;
          #5 clk = 1'b0;
          shift_step(1'b0, shift);
          if (shift % 100 == 0) begin
            $display("scan_flush: shift %0d of %0d at %0t", shift, SHIFTS, $time);
          end
        end
      end
      begin
        shift_step(1'b1, 0);
        #3;
        for (int shift = 1; shift <= SHIFTS; shift++) begin
          #5 hclk = 1'b1;
          #5 hclk = 1'b0;
          shift_step(1'b1, shift);
        end
      end
    join

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_table[chain][15:0];
      if (chain_table[chain][18] || mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
        $write("scan_flush: chain %2d  %-4s %4d flops  FAIL", chain, chain_table[chain][17] ? "hclk" : "clk", length);
        if (chain_table[chain][18]) begin
          $write("  broken in the trace");
        end
        if (mismatches[chain] != 0) begin
          $write("  %0d of %0d bits wrong, first at shift %0d (pattern bit %0d): expected %b, got %b", mismatches[chain],
                 compared[chain], first_shift[chain], first_shift[chain] - length, first_expected[chain],
                 first_got[chain]);
        end
        $display("");
      end else begin
        $display("scan_flush: chain %2d  %-4s %4d flops  PASS  %0d bits returned", chain,
                 chain_table[chain][17] ? "hclk" : "clk", length, compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan_flush: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN-FLUSH FAIL");
    end else begin
      $display("SCAN-FLUSH PASS");
    end
    $finish(0);
  end

endmodule
