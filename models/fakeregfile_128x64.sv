// Channel buffer macro model

// Reads of each word, counted for the testbench
package pdec_channel_reads;
  int unsigned count [128];
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import pdec_channel_reads::*;

  logic [63:0] memory [128];

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Count every read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      count[raddr_in] = count[raddr_in] + 1;
    end
  end

  // Write port, masked by bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
