// Payload register

module pdec_payload (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         first_enable,
  input  logic [7:0]   first_index,
  input  logic         first_value,
  input  logic         second_enable,
  input  logic [7:0]   second_index,
  input  logic         second_value,
  output logic [139:0] payload
);

  logic [139:0] payload_reg;

  // Write up to two decided bits at their payload positions
  always_ff @(posedge clk) begin
    for (int i = 0; i < 140; i++) begin
      if (rst | clear) begin
        payload_reg[i] <= 1'b0;
      end else if (first_enable && first_index == 8'(i)) begin
        payload_reg[i] <= first_value;
      end else if (second_enable && second_index == 8'(i)) begin
        payload_reg[i] <= second_value;
      end
    end
  end

  assign payload = payload_reg;

endmodule
