// Four-state reset check
`timescale 1ns/1ps

module pdec_reset_x_tb;

  localparam int CHAINS = $bits(dut.scan_out);

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int errors = 0;

  pdec dut (.*);

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Check one control output
  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        $display("RESET-X: %s bit %0d is %b at %t", name, i, value[i], $realtime);
        errors++;
        break;
      end
    end
  endtask

  task automatic check_outputs(input bit in_reset);
    expect_known("s_axis_tready", s_axis_tready, 1);
    expect_known("m_axis_tvalid", m_axis_tvalid, 1);
    expect_known("m_axis_tlast", m_axis_tlast, 1);
    expect_known("m_axis_tdata", m_axis_tdata, 64);
    expect_known("ahb_hreadyout", ahb_hreadyout, 1);
    expect_known("ahb_hresp", ahb_hresp, 1);
    expect_known("ahb_hrdata", ahb_hrdata, 32);
    expect_known("scan_out", scan_out, CHAINS);
    if (in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      $display("RESET-X: stream port open during reset at %t", $realtime);
      errors++;
    end
  endtask

  initial begin
    // Hold both resets for the minimum length
    $timeformat(-9, 1, " ns", 10);
    $display("reset-x: both resets low for 32 ns");
    #32;
    check_outputs(1'b1);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // Watch the outputs after release
    $display("reset-x: resets released, checking outputs for 200 ns");
    repeat (200) begin
      @(negedge clk);
      check_outputs(1'b0);
    end
    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
