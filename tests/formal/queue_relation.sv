// Kept-index relation for mutant 99

module pdec_queue_relation (
  input  logic       rst,
  input  logic       pass_start,
  input  logic [7:0] pass_k,
  input  logic [1:0] pop
);

  logic        clk;
  logic [3:0]  filled;
  logic        producer_idle;
  logic [23:0] head_column;
  logic [7:0]  head_index;
  logic        head_payload;
  logic [23:0] next_column;
  logic [7:0]  next_index;
  logic        next_payload;
  logic [3:0]  changed_filled;
  logic        changed_producer_idle;
  logic [23:0] changed_head_column;
  logic [7:0]  changed_head_index;
  logic        changed_head_payload;
  logic [23:0] changed_next_column;
  logic [7:0]  changed_next_index;
  logic        changed_next_payload;

  pdec_proof_clock u_clock (
    .clk (clk)
  );

  pdec_kept_index u_original (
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

  pdec_kept_index_changed u_changed (
    .clk           (clk),
    .rst           (rst),
    .pass_start    (pass_start),
    .pass_k        (pass_k),
    .pop           (pop),
    .filled        (changed_filled),
    .producer_idle (changed_producer_idle),
    .head_column   (changed_head_column),
    .head_index    (changed_head_index),
    .head_payload  (changed_head_payload),
    .next_column   (changed_next_column),
    .next_index    (changed_next_index),
    .next_payload  (changed_next_payload)
  );

  // Pop no more entries than the queue holds, as the queue lemma proves of path control
  always_comb begin
    assume (pop == 2'd0 || filled[pop - 2'd1]);
  end

  // Compare every output and register of the two copies
  always_comb begin
    assert (changed_filled == filled);
    assert (changed_producer_idle == producer_idle);
    assert (changed_head_column == head_column && changed_head_index == head_index);
    assert (changed_head_payload == head_payload);
    assert (changed_next_column == next_column && changed_next_index == next_index);
    assert (changed_next_payload == next_payload);
    assert (u_changed.kept_left == u_original.kept_left && u_changed.unread == u_original.unread);
    assert (u_changed.pick_valid == u_original.pick_valid);
    assert (u_changed.pick_group == u_original.pick_group && u_changed.pick_bit == u_original.pick_bit);
    assert (u_changed.index_offset == u_original.index_offset);
    assert (u_changed.queue == u_original.queue);
  end

endmodule
