module odm_compactor_context
  import odm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,
  input  logic                  restart,
  input  logic [4:0]            count,
  input  logic [WORD_BYTES-1:0] stream_f6,
  input  logic [WORD_BYTES-1:0] stream_28,
  input  logic [41:0]           plan,
  input  logic [WORD_W-1:0]     word_in,
  output logic                  pack_valid,
  output logic [WORD_W-1:0]     pack_data,
  output logic                  pack_restart,
  output logic                  aligned,
  output logic                  align_loss
);

  localparam int SIGNAL_BYTES = 6;
  localparam int HISTORY = SIGNAL_BYTES - 1;
  localparam int WINDOW = HISTORY + WORD_BYTES;
  localparam int MISS_LIMIT = 3;
  localparam int ROW_WORDS = 239;
  localparam int FRAME_ROWS = 4;
  localparam int HOLD_BYTES = WORD_BYTES - 1;

  // the search sees the last HISTORY bytes followed by the bytes of this word, and candidate c
  // starts at window place c. It is complete once its sixth byte is in.
  logic [HISTORY-1:0]    history_f6;
  logic [HISTORY-1:0]    history_28;
  logic [3:0]            fill;
  logic [7:0]            column;
  logic [1:0]            row;
  logic [1:0]            misses;
  logic                  first;

  logic                  clear;
  logic                  locked;
  logic [WINDOW-1:0]     window_f6;
  logic [WINDOW-1:0]     window_28;
  logic [31:0]           window_f6_wide;
  logic [31:0]           window_28_wide;
  logic [WORD_BYTES-1:0] match;
  logic [WORD_BYTES-1:0] match_after;
  logic                  frame_first;
  logic                  frame_last;
  logic [3:0]            expected;
  logic                  check;
  logic                  pass;
  logic                  lost;

  always_comb begin
    clear = restart || !enable;
    locked = aligned && !clear;
    window_f6 = {stream_f6, clear ? '0 : history_f6};
    window_28 = {stream_28, clear ? '0 : history_28};
    for (int c = 0; c < WORD_BYTES; c++) begin
      match[c] = 5'(c) < count && window_f6[c] && window_f6[c+1] && window_f6[c+2] && window_28[c+3] && window_28[c+4] && window_28[c+5];
    end

    // frame start check
    // frame starts fall on word boundaries. The signal is checked in the cycle that brings its
    // sixth byte, either while word 0 fills or together with the end of the last word of a frame.
    // It starts fill bytes back or 16 - fill bytes on, which is the same candidate modulo 16.
    frame_first = row == '0 && column == '0;
    frame_last = row == 2'(FRAME_ROWS - 1) && column == 8'(ROW_WORDS - 1);
    expected = 4'(HISTORY) - fill;
    check = locked && 5'(expected) < count && ((frame_first && fill <= 4'(HISTORY)) || (frame_last && fill > 4'(HISTORY)));
    pass = match[expected];
    lost = check && !pass && misses == 2'(MISS_LIMIT - 1);

    // after a loss the search resumes behind the failed signal
    for (int c = 0; c < WORD_BYTES; c++) begin
      match_after[c] = match[c] && 5'(c) >= 5'(expected) + 5'(SIGNAL_BYTES);
    end
  end

  // first candidate
  logic       found_any;
  logic [3:0] found_place;
  logic       after_any;
  logic [3:0] after_place;

  always_comb begin
    found_any = 1'b0;
    found_place = '0;
    after_any = 1'b0;
    after_place = '0;
    for (int c = WORD_BYTES - 1; c >= 0; c--) begin
      if (match[c]) begin
        found_any = 1'b1;
        found_place = 4'(c);
      end
      if (match_after[c]) begin
        after_any = 1'b1;
        after_place = 4'(c);
      end
    end
  end

  // packing state
  logic [3:0]            place;
  logic [4:0]            fill_found;
  logic [4:0]            fill_sum;
  logic                  aligned_next;
  logic [3:0]            fill_next;
  logic [7:0]            column_next;
  logic [1:0]            row_next;
  logic [1:0]            misses_next;
  logic                  first_next;
  logic [3:0]            rotate;
  logic [3:0]            keep;
  logic                  complete;
  logic                  emit;
  logic                  emit_restart;
  logic [HISTORY-1:0]    history_f6_next;
  logic [HISTORY-1:0]    history_28_next;

  always_comb begin
    place = locked ? after_place : found_place;
    fill_found = count + 5'(HISTORY) - 5'(place);
    fill_sum = 5'(fill) + count;

    // current alignment
    aligned_next = locked && !lost;
    complete = locked && fill_sum[4];
    emit = complete && column != '0;
    emit_restart = emit && first;
    rotate = fill;
    keep = fill;
    fill_next = fill_sum[3:0];
    column_next = column;
    row_next = row;
    misses_next = misses;
    first_next = first && !emit;
    if (complete) begin
      column_next = (column == 8'(ROW_WORDS - 1)) ? '0 : column + 8'd1;
      row_next = (column == 8'(ROW_WORDS - 1)) ? row + 2'd1 : row;
    end
    if (check) begin
      misses_next = pass ? '0 : misses + 2'd1;
    end

    // new alignment
    // behind a failed signal fewer than 16 bytes are left, so word 0 cannot complete and the
    // word of the old alignment that ends in this cycle is still sent.
    if (locked && lost && after_any) begin
      aligned_next = 1'b1;
      fill_next = fill_found[3:0];
      column_next = '0;
      row_next = '0;
      misses_next = '0;
      first_next = 1'b1;
    end else if (!locked && found_any) begin
      // word 0 of the new frame is dropped, so nothing before the signal is kept
      aligned_next = 1'b1;
      complete = fill_found[4];
      fill_next = fill_found[3:0];
      column_next = complete ? 8'd1 : 8'd0;
      row_next = '0;
      misses_next = '0;
      first_next = 1'b1;
      rotate = 4'(HISTORY) - place;
      keep = '0;
    end

    // count is at most 16, so the padding above the window is never selected
    window_f6_wide = 32'(window_f6);
    window_28_wide = 32'(window_28);
    for (int u = 0; u < HISTORY; u++) begin
      history_f6_next[u] = window_f6_wide[5'(u) + count];
      history_28_next[u] = window_28_wide[5'(u) + count];
      if (lost && 5'(u) + count <= 5'(expected) + 5'(HISTORY)) begin
        history_f6_next[u] = 1'b0;
        history_28_next[u] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      align_loss <= 1'b0;
      fill <= '0;
      column <= '0;
      row <= '0;
      misses <= '0;
      first <= 1'b0;
      history_f6 <= '0;
      history_28 <= '0;
    end else begin
      aligned <= aligned_next;
      align_loss <= aligned && (clear || lost);
      fill <= fill_next;
      column <= column_next;
      row <= row_next;
      misses <= misses_next;
      first <= first_next;
      history_f6 <= history_f6_next;
      history_28 <= history_28_next;
    end
  end

  logic        emit_q;
  logic        emit_restart_q;
  logic [41:0] plan_q;
  logic [3:0]  rotate_q;
  logic [3:0]  keep_q;
  logic        complete_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_q <= 1'b0;
      emit_restart_q <= 1'b0;
    end else begin
      emit_q <= emit;
      emit_restart_q <= emit_restart;
    end
  end

  always_ff @(posedge clk) begin
    plan_q <= plan;
    rotate_q <= rotate;
    keep_q <= keep;
    complete_q <= complete;
  end

  // byte network and holding register
  logic [WORD_W-1:0]                 routed;
  logic [HOLD_BYTES-1:0][7:0]        hold;
  logic [HOLD_BYTES-1:0][7:0]        hold_next;
  logic [WORD_BYTES-1:0][7:0]        word;

  odm_compactor_network #(
    .WIDTH (8)
  ) u_network (
    .data_in  (word_in),
    .plan     (plan_q),
    .rotate   (rotate_q),
    .data_out (routed)
  );

  always_comb begin
    for (int p = 0; p < WORD_BYTES; p++) begin
      logic held;
      held = 4'(p) < keep_q;
      word[p] = routed[8*p +: 8];
      if (p < HOLD_BYTES) begin
        if (held) begin
          word[p] = hold[p];
        end
        hold_next[p] = (held && !complete_q) ? hold[p] : routed[8*p +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold <= hold_next;
    for (int p = 0; p < WORD_BYTES; p++) begin
      pack_data[WORD_W-1-8*p -: 8] <= word[p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
      pack_restart <= 1'b0;
    end else begin
      pack_valid <= emit_q;
      pack_restart <= emit_restart_q;
    end
  end

endmodule
