// AHB-Lite slave

module pdec_fabric (
  input  logic        hclk,
  input  logic        rst,
  input  logic        decoder_rst,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic [1:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [31:0] IDENTIFICATION = 32'h5044_4543;

  logic        acknowledge_seen;
  logic        decoder_reset_seen;

  logic        access;
  logic [5:0]  word;
  logic        refused;

  logic        pending;
  logic        pending_write;
  logic [2:0]  pending_index;
  logic        request_reg;
  logic        error_first;
  logic        error_second;
  logic [31:0] read_data;
  logic        start_request;

  // Synchronize the acknowledge and the decoder reset
  pdec_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  pdec_sync #(.WIDTH(1)) u_decoder_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (decoder_rst),
    .q   (decoder_reset_seen)
  );

  // Decode the address phase
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[7:2];
  assign refused = ahb_hsize != 3'b010
                 | ahb_haddr[1:0] != 2'b00
                 | word > 6'd8
                 | (ahb_hwrite & word != 6'd1)
                 | (word != 6'd0 & decoder_reset_seen);

  // Raise the request once the previous acknowledge has fallen
  assign start_request = pending & ~request_reg & ~acknowledge_seen & ~decoder_reset_seen & ~rst;

  // Step the response
  // In reset, an access that is pending or starting still ends with the two-cycle ERROR, so the bus never sees a dropped data phase.
  always_ff @(posedge hclk) begin
    if (rst) begin
      pending <= 1'b0;
      request_reg <= 1'b0;
      error_first <= pending | access;
      error_second <= error_first;
      read_data <= 32'd0;
    end else begin
      error_first <= 1'b0;
      error_second <= error_first;
      read_data <= 32'd0;
      if (pending) begin
        if (decoder_reset_seen) begin
          pending <= 1'b0;
          request_reg <= 1'b0;
          error_first <= 1'b1;
        end else if (request_reg & acknowledge_seen) begin
          pending <= 1'b0;
          request_reg <= 1'b0;
          if (~pending_write) begin
            read_data <= acknowledge_data;
          end
        end else if (start_request) begin
          request_reg <= 1'b1;
        end
      end else if (access) begin
        if (refused) begin
          error_first <= 1'b1;
        end else if (word == 6'd0) begin
          read_data <= IDENTIFICATION;
        end else begin
          pending <= 1'b1;
        end
      end
    end
  end

  // Capture the decoder access
  always_ff @(posedge hclk) begin
    if (access & ~pending) begin
      pending_write <= ahb_hwrite;
      pending_index <= 3'(word - 6'd1);
    end
  end

  // Hold the request data
  // These stay unchanged from the rise of the request until its acknowledge has fallen again.
  always_ff @(posedge hclk) begin
    if (start_request) begin
      request_index <= pending_index;
      request_write <= pending_write;
      request_data <= ahb_hwdata[1:0];
    end
  end

  assign request = request_reg;

  // Drive the response
  assign ahb_hreadyout = ~(pending | error_first);
  assign ahb_hresp = error_first | error_second;
  assign ahb_hrdata = read_data;

endmodule
