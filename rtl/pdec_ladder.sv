// Candidate and rerun ladder control

module pdec_ladder (
  input  logic           clk,
  input  logic           rst,
  input  logic           cand_valid,
  input  logic           cand_error,
  input  logic           cand_half,
  input  logic [3:0]     cand_n,
  input  logic [7:0]     cand_k,
  input  logic [15:0]    cand_rnti,
  input  logic [15:0]    cand_tag,
  input  logic [1:0]     cand_ladder,
  output logic           core_ready,
  output logic           cand_take,
  output logic           pass_start,
  output logic [1:0]     pass_mode,
  output logic [3:0]     pass_n,
  output logic [7:0]     pass_k,
  output logic [15:0]    pass_rnti,
  output logic           pass_half,
  input  logic           pass_end,
  input  logic           result_valid,
  input  logic           result_pass,
  input  logic [139:0]   result_payload,
  output logic           res_valid,
  input  logic           res_ready,
  output logic [15:0]    res_tag,
  output logic [7:0]     res_a,
  output logic           res_pass,
  output logic           res_error,
  output logic [1:0]     res_list,
  output logic [139:0]   res_payload,
  output logic [5:0]     count_pulse,
  output logic           core_busy
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_START = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_VERDICT = 3'd3;
  localparam logic [2:0] STATE_RESULT = 3'd4;

  localparam logic [1:0] MODE_SC = 2'd0;
  localparam logic [1:0] MODE_LIST2 = 2'd1;
  localparam logic [1:0] MODE_LIST4 = 2'd2;

  logic [2:0]  state;
  logic [1:0]  ladder;
  logic [15:0] tag;
  logic        error;
  logic        passed;
  logic        retry_list2;
  logic        retry_list4;

  assign core_ready = state == STATE_IDLE;
  assign cand_take = state == STATE_IDLE && cand_valid;
  assign pass_start = state == STATE_START;
  assign core_busy = state != STATE_IDLE;

  // Pick the next rung after a failed pass
  assign retry_list2 = pass_mode == MODE_SC && ladder[0];
  assign retry_list4 = pass_mode != MODE_LIST4 && ladder[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      pass_mode <= MODE_SC;
      ladder <= 2'b00;
      error <= 1'b0;
      passed <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (cand_valid) begin
            pass_mode <= MODE_SC;
            ladder <= cand_ladder;
            error <= cand_error;
            passed <= 1'b0;
            state <= cand_error ? STATE_RESULT : STATE_START;
          end
        end
        STATE_START: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (pass_end) begin
            state <= STATE_VERDICT;
          end
        end
        STATE_VERDICT: begin
          if (result_valid) begin
            passed <= result_pass;
            if (!result_pass && retry_list2) begin
              pass_mode <= MODE_LIST2;
              state <= STATE_START;
            end else if (!result_pass && retry_list4) begin
              pass_mode <= MODE_LIST4;
              state <= STATE_START;
            end else begin
              state <= STATE_RESULT;
            end
          end
        end
        default: begin
          if (res_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the candidate's fields
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_n <= 4'd0;
      pass_k <= 8'd0;
      pass_rnti <= 16'd0;
      pass_half <= 1'b0;
      tag <= 16'd0;
    end else if (cand_take) begin
      pass_n <= cand_n;
      pass_k <= cand_k;
      pass_rnti <= cand_rnti;
      pass_half <= cand_half;
      tag <= cand_tag;
    end
  end

  // Present the result
  assign res_valid = state == STATE_RESULT;
  assign res_tag = tag;
  assign res_a = error ? 8'd0 : pass_k - 8'd24;
  assign res_pass = passed;
  assign res_error = error;
  assign res_list = error ? 2'd0 : pass_mode;
  assign res_payload = error ? 140'd0 : result_payload;

  // Count each result once as it leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      count_pulse <= 6'd0;
    end else if (res_valid && res_ready) begin
      count_pulse[0] <= 1'b1;
      count_pulse[1] <= passed && pass_mode == MODE_SC;
      count_pulse[2] <= passed && pass_mode == MODE_LIST2;
      count_pulse[3] <= passed && pass_mode == MODE_LIST4;
      count_pulse[4] <= !passed && !error;
      count_pulse[5] <= error;
    end else begin
      count_pulse <= 6'd0;
    end
  end

endmodule
