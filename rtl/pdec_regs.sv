// Decoder-domain registers

module pdec_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fabric_rst,
  input  logic        request,
  input  logic [2:0]  request_index,
  input  logic        request_write,
  input  logic [1:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,

  input  logic [5:0]  count_pulse,
  input  logic [2:0]  status,
  output logic [1:0]  ladder
);

  logic               request_seen;
  logic               fabric_reset_seen;
  logic               armed;
  logic               acknowledge_reg;
  logic               access;
  logic               register_clk;
  logic [5:0][31:0]   count;
  logic [31:0]        read_value;

  // Synchronize the request and the fabric reset
  pdec_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  pdec_sync #(.WIDTH(1)) u_fabric_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_rst),
    .q   (fabric_reset_seen)
  );

  // Answer the request
  // A request is served only after it has been seen low since either reset, so a request that the fabric side has already ended with ERROR is never served late.
  assign access = armed & request_seen & ~acknowledge_reg & ~fabric_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge_reg <= 1'b0;
    end else begin
      if (fabric_reset_seen) begin
        armed <= 1'b0;
      end else if (~request_seen) begin
        armed <= 1'b1;
      end
      if (~request_seen) begin
        acknowledge_reg <= 1'b0;
      end else if (access) begin
        acknowledge_reg <= 1'b1;
      end
    end
  end

  assign acknowledge = acknowledge_reg;

  // Select the read value
  always_comb begin
    case (request_index)
      3'd0:    read_value = {30'd0, ladder};
      3'd1:    read_value = {29'd0, status};
      default: read_value = count[request_index - 3'd2];
    endcase
  end

  // Gate the register file
  pdec_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|count_pulse) | access | rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // Hold the read data
  always_ff @(posedge register_clk) begin
    if (access) begin
      acknowledge_data <= read_value;
    end
  end

  // Write the ladder
  always_ff @(posedge register_clk) begin
    if (rst) begin
      ladder <= 2'b11;
    end else if (access & request_write) begin
      ladder <= request_data;
    end
  end

  // Count results
  always_ff @(posedge register_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (rst) begin
        count[i] <= 32'd0;
      end else if (count_pulse[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

endmodule
