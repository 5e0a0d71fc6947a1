// Path control

module pdec_path_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             pass_start,
  input  logic [1:0]       pass_mode,
  input  logic [7:0]       pass_k,
  input  logic [15:0]      pass_rnti,
  output logic             leaf_ready,
  input  logic [1:0]       sc_valid,
  input  logic [1:0]       sc_info,
  input  logic [1:0]       sc_bit,
  input  logic             leaf_valid,
  input  logic             leaf_frozen,
  input  logic [3:0][7:0]  leaf_llr,
  output logic             surv_valid,
  output logic [3:0][1:0]  surv_parent,
  output logic [3:0]       surv_bit,
  output logic [3:0]       surv_active,
  input  logic             pass_end,
  output logic             result_valid,
  output logic             result_pass,
  output logic [139:0]     result_payload
);

  logic             list_mode;
  logic             list_four;
  logic [1:0]       sc_stage_valid;
  logic [1:0]       sc_stage_info;
  logic [1:0]       sc_stage_bit;
  logic             first_info;
  logic             second_info;
  logic [1:0]       reserved;
  logic [1:0]       pop;
  logic             list_pop;
  logic [3:0]       filled;
  logic             producer_idle;
  logic [23:0]      head_column;
  logic [7:0]       head_index;
  logic             head_payload;
  logic [23:0]      next_column;
  logic [7:0]       next_index;
  logic             next_payload;
  logic [23:0]      second_column;
  logic [7:0]       second_index;
  logic             second_payload;
  logic             target_ready;
  logic [3:0]       crc_pass;
  logic             sorter_clock;
  logic             sorter_enable;
  logic             sorter_busy;
  logic             frozen_update;
  logic [3:0][11:0] frozen_metric;
  logic [3:0][11:0] surv_metric;
  logic [3:0][11:0] metric_reg;
  logic [3:0]       active_reg;
  logic [7:0]       info_count;
  logic             end_pending;
  logic             sc_verdict;
  logic             traceback_start;
  logic             history_clock;
  logic             history_enable;
  logic             traceback_busy;
  logic             history_read;
  logic [7:0]       history_read_address;
  logic [31:0]      history_write_data;
  logic [31:0]      history_read_data;
  logic             trace_write_enable;
  logic [7:0]       trace_write_index;
  logic             trace_write_value;
  logic             traceback_done;
  logic             traceback_pass;
  logic             result_valid_reg;
  logic             result_pass_reg;

  // Latch the pass mode
  always_ff @(posedge clk) begin
    if (rst) begin
      list_mode <= 1'b0;
      list_four <= 1'b0;
    end else if (pass_start) begin
      list_mode <= pass_mode != 2'd0;
      list_four <= pass_mode == 2'd2;
    end
  end

  // Stage SC decisions for one cycle
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      sc_stage_valid <= '0;
      sc_stage_info <= '0;
      sc_stage_bit <= '0;
    end else begin
      sc_stage_valid <= sc_valid & {2{~list_mode}};
      sc_stage_info <= sc_info;
      sc_stage_bit <= sc_bit;
    end
  end

  assign first_info = sc_stage_valid[0] & sc_stage_info[0];
  assign second_info = sc_stage_valid[1] & sc_stage_info[1];
  assign reserved = {1'b0, first_info} + {1'b0, second_info};
  assign pop = reserved | {1'b0, list_pop};

  // Pop a list leaf's index the cycle after its survivors
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      list_pop <= 1'b0;
    end else begin
      list_pop <= surv_valid;
    end
  end

  // Kept table indices, one or two a cycle
  pdec_kept_index u_kept_index (
    .clk           (clk),
    .rst           (rst),
    .pass_start    (pass_start),
    .pass_k        (pass_k),
    .pop           (pop),
    .filled        (filled),
    .producer_idle (producer_idle),
    .head_column   (head_column),
    .head_index    (head_index),
    .head_payload  (head_payload),
    .next_column   (next_column),
    .next_index    (next_index),
    .next_payload  (next_payload)
  );

  assign second_column = first_info ? next_column : head_column;
  assign second_index = first_info ? next_index : head_index;
  assign second_payload = first_info ? next_payload : head_payload;

  // Hold leaves back only while fewer than two indices are free
  // The cycle after a pair never carries a leaf, so it does not lower leaf_ready.
  assign leaf_ready = producer_idle | filled[reserved + 2'd1] | reserved[1];

  // Syndromes and the CRC check
  pdec_crc u_crc (
    .clk           (clk),
    .rst           (rst),
    .pass_start    (pass_start),
    .pass_k        (pass_k),
    .pass_rnti     (pass_rnti),
    .first_flip    (first_info & sc_stage_bit[0]),
    .first_column  (head_column),
    .second_flip   (second_info & sc_stage_bit[1]),
    .second_column (second_column),
    .copy          (surv_valid),
    .copy_parent   (surv_parent),
    .copy_bit      (surv_bit),
    .target_ready  (target_ready),
    .crc_pass      (crc_pass)
  );

  // Sorter clock
  assign sorter_enable = rst | pass_start | leaf_valid & list_mode | sorter_busy;

  pdec_clock_gate u_sorter_gate (
    .clk         (clk),
    .enable      (sorter_enable),
    .test_enable (scan_en),
    .gated_clk   (sorter_clock)
  );

  pdec_sorter u_sorter (
    .clk           (sorter_clock),
    .rst           (rst),
    .pass_start    (pass_start),
    .list_four     (list_four),
    .leaf_valid    (leaf_valid & list_mode),
    .leaf_frozen   (leaf_frozen),
    .leaf_llr      (leaf_llr),
    .metric        (metric_reg),
    .active        (active_reg),
    .frozen_update (frozen_update),
    .frozen_metric (frozen_metric),
    .busy          (sorter_busy),
    .surv_valid    (surv_valid),
    .surv_parent   (surv_parent),
    .surv_bit      (surv_bit),
    .surv_active   (surv_active),
    .surv_metric   (surv_metric)
  );

  // Path metrics and active slots
  always_ff @(posedge sorter_clock) begin
    if (rst) begin
      metric_reg <= '0;
      active_reg <= '0;
    end else if (pass_start) begin
      metric_reg <= '0;
      active_reg <= 4'b0001;
    end else if (frozen_update) begin
      metric_reg <= frozen_metric;
    end else if (surv_valid) begin
      metric_reg <= surv_metric;
      active_reg <= surv_active;
    end
  end

  // Count history words
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      info_count <= '0;
    end else if (surv_valid) begin
      info_count <= info_count + 8'd1;
    end
  end

  // End of pass
  assign sc_verdict = ~list_mode & end_pending & target_ready;
  assign traceback_start = list_mode & (pass_end | end_pending) & ~sorter_busy & target_ready;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      end_pending <= 1'b0;
    end else if (sc_verdict | traceback_start) begin
      end_pending <= 1'b0;
    end else if (pass_end) begin
      end_pending <= 1'b1;
    end
  end

  // History clock
  assign history_enable = rst | pass_start | surv_valid | traceback_start | traceback_busy;

  pdec_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  assign history_write_data = {11'd0, head_payload, head_index, surv_parent, surv_bit};

  pdec_hist_ram u_hist_ram (
    .clk          (history_clock),
    .enable       (surv_valid | history_read),
    .write_enable (surv_valid),
    .addr         (surv_valid ? info_count : history_read_address),
    .write_data   (history_write_data),
    .read_data    (history_read_data)
  );

  pdec_traceback u_traceback (
    .clk          (history_clock),
    .rst          (rst),
    .pass_start   (pass_start),
    .start        (traceback_start),
    .word_count   (info_count),
    .metric       (metric_reg),
    .active       (active_reg),
    .crc_pass     (crc_pass),
    .read_data    (history_read_data),
    .busy         (traceback_busy),
    .read_enable  (history_read),
    .read_address (history_read_address),
    .write_enable (trace_write_enable),
    .write_index  (trace_write_index),
    .write_value  (trace_write_value),
    .done         (traceback_done),
    .chosen_pass  (traceback_pass)
  );

  // Payload writes, SC leaves or traceback
  pdec_payload u_payload (
    .clk           (clk),
    .rst           (rst),
    .clear         (pass_start),
    .first_enable  (list_mode ? trace_write_enable : first_info & head_payload),
    .first_index   (list_mode ? trace_write_index : head_index),
    .first_value   (list_mode ? trace_write_value : sc_stage_bit[0]),
    .second_enable (second_info & second_payload),
    .second_index  (second_index),
    .second_value  (sc_stage_bit[1]),
    .payload       (result_payload)
  );

  // Result held until the next pass
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      result_valid_reg <= 1'b0;
      result_pass_reg <= 1'b0;
    end else if (sc_verdict) begin
      result_valid_reg <= 1'b1;
      result_pass_reg <= crc_pass[0];
    end else if (traceback_done) begin
      result_valid_reg <= 1'b1;
      result_pass_reg <= traceback_pass;
    end
  end

  assign result_valid = result_valid_reg;
  assign result_pass = result_pass_reg;

endmodule
