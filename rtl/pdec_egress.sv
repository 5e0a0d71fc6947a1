// Result formatter

module pdec_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [15:0]  res_tag,
  input  logic [7:0]   res_a,
  input  logic         res_pass,
  input  logic         res_error,
  input  logic [1:0]   res_list,
  input  logic [139:0] res_payload,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,

  output logic         holding
);

  logic [1:0]         entry_valid;
  logic               write_pointer;
  logic               read_pointer;
  logic [1:0]         beat;

  logic [1:0][27:0]   entry_header;
  logic [1:0][139:0]  entry_payload;

  logic               push;
  logic               pop;
  logic               send;
  logic [27:0]        header;
  logic [191:0]       payload;
  logic [1:0]         last_beat;
  logic [63:0]        beat_data;

  // Accept a result into the free entry
  assign res_ready = ~entry_valid[write_pointer];
  assign push = res_valid & res_ready;

  // Store each entry behind its own gate
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [27:0]  stored_header;
    logic [139:0] stored_payload;

    pdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_header <= {res_list, res_error, res_pass, res_a, res_tag};
      stored_payload <= res_payload;
    end

    assign entry_header[e] = stored_header;
    assign entry_payload[e] = stored_payload;
  end

  // Pick the head beat
  assign header = entry_header[read_pointer];
  assign payload = {52'd0, entry_payload[read_pointer]};
  assign last_beat = 2'((header[23:16] + 8'd63) >> 6);

  always_comb begin
    case (beat)
      2'd0:    beat_data = {36'd0, header};
      2'd1:    beat_data = payload[63:0];
      2'd2:    beat_data = payload[127:64];
      default: beat_data = payload[191:128];
    endcase
  end

  // Drive the stream
  // tdata is forced to zero while tvalid is low, so that the port never shows a stale entry.
  assign m_axis_tvalid = entry_valid[read_pointer] & ~rst;
  assign m_axis_tdata = m_axis_tvalid ? beat_data : 64'd0;
  assign m_axis_tlast = m_axis_tvalid & beat == last_beat;
  assign send = m_axis_tvalid & m_axis_tready;
  assign pop = send & beat == last_beat;
  assign holding = |entry_valid;

  // Track entries and beats
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      beat <= 2'd0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= ~read_pointer;
        beat <= 2'd0;
      end else if (send) begin
        beat <= beat + 2'd1;
      end
    end
  end

endmodule
