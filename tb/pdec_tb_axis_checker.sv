// AXI4-Stream port checks

module pdec_tb_axis_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        enable,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tlast
);

  int errors;
  int closed_cycles;
  int refused_beats;

  logic sync_first;
  logic sync_second;
  bit stalled;
  logic [63:0] stalled_data;
  logic stalled_last;

  initial begin
    errors = 0;
    closed_cycles = 0;
    refused_beats = 0;
    sync_first = 0;
    sync_second = 0;
    stalled = 0;
  end

  function automatic void report_error(string text);
    errors++;
    $display("ERROR: [%0.1f ns] %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    bit closed;
    closed = test_mode ? !rst_n : !sync_second;
    sync_second = sync_first;
    sync_first = rst_n;

    if (enable) begin

      // ports closed while the synchronized reset is asserted
      if (closed) begin
        closed_cycles++;
        if (s_axis_tvalid)
          refused_beats++;
        if (s_axis_tready)
          report_error("s_axis_tready high during the decoder reset");
        if (m_axis_tvalid)
          report_error("m_axis_tvalid high during the decoder reset");
      end

      // egress beat held until taken
      if (stalled && !closed) begin
        if (!m_axis_tvalid)
          report_error("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)
          report_error($sformatf("m_axis beat changed from %h to %h while stalled", stalled_data, m_axis_tdata));
      end
      if (!m_axis_tvalid && m_axis_tdata != 0)
        report_error($sformatf("m_axis_tdata %h while m_axis_tvalid is low", m_axis_tdata));
      stalled = m_axis_tvalid && !m_axis_tready && !closed;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;
    end
  end

endmodule
