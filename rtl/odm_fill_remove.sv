module odm_fill_remove
  import odm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   in_valid,
  input  logic [TRIBUTARIES-1:0] in_select,
  input  logic                   in_lost,
  input  logic [1:0]             in_block_valid,
  input  logic [2*BLOCK_W-1:0]   in_block_data,
  input  logic [TRIBUTARIES-1:0] trib_drained,
  input  logic [TRIBUTARIES-1:0] trib_in_flight,
  input  logic                   flush_credit,
  output logic                   flush,
  output logic                   credit_return,
  output logic                   beat_valid,
  output logic [2*BLOCK_W-1:0]   beat_data,
  output logic [$clog2(TRIBUTARIES)-1:0] beat_tributary,
  output logic                   beat_empty,
  output logic                   busy
);

  localparam logic [BLOCK_W-1:0] IDLE_BLOCK = BLOCK_W'({8'h1E, 2'b01});
  localparam int INDEX_W = $clog2(TRIBUTARIES);

  // idle removal
  logic [BLOCK_W-1:0] block0;
  logic [BLOCK_W-1:0] block1;
  logic               keep0;
  logic               keep1;

  assign block0 = in_block_data[BLOCK_W-1:0];
  assign block1 = in_block_data[2*BLOCK_W-1:BLOCK_W];
  assign keep0 = in_valid && in_block_valid[0] && block0 != IDLE_BLOCK;
  assign keep1 = in_valid && in_block_valid[1] && block1 != IDLE_BLOCK;

  // held blocks
  logic [TRIBUTARIES-1:0] held_valid;
  logic [BLOCK_W-1:0]     held_block [TRIBUTARIES];
  logic                   own_valid;
  logic [BLOCK_W-1:0]     own_block;

  always_comb begin
    own_valid = 1'b0;
    own_block = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      own_valid = own_valid | (held_valid[t] & in_select[t]);
      own_block = own_block | (held_block[t] & {BLOCK_W{in_select[t]}});
    end
  end

  // pairing with the held block of the word's tributary
  logic               kept_any;
  logic               kept_both;
  logic [BLOCK_W-1:0] kept_first;
  logic               word_beat;
  logic [BLOCK_W-1:0] word_low;
  logic [BLOCK_W-1:0] word_high;
  logic               hold_next;
  logic [BLOCK_W-1:0] hold_block;

  assign kept_any = keep0 || keep1;
  assign kept_both = keep0 && keep1;
  assign kept_first = keep0 ? block0 : block1;
  assign word_beat = kept_both || (own_valid && kept_any);
  assign word_low = own_valid ? own_block : kept_first;
  assign word_high = own_valid ? kept_first : block1;
  assign hold_next = !in_lost && (own_valid ^ kept_any ^ kept_both);
  assign hold_block = own_valid && !kept_any ? own_block : (own_valid && kept_both ? block1 : kept_first);

  // a lone block leaves once nothing of its tributary is behind it
  logic [TRIBUTARIES-1:0] flushable;
  logic [TRIBUTARIES-1:0] flush_pick;
  logic [BLOCK_W-1:0]     flush_block;
  logic [INDEX_W-1:0]     flush_index;
  logic [INDEX_W-1:0]     in_index;

  assign flushable = held_valid & trib_drained & ~trib_in_flight & ~(in_select & {TRIBUTARIES{in_valid}});

  always_comb begin
    flush_pick = '0;
    for (int t = TRIBUTARIES - 1; t >= 0; t--) begin
      if (flushable[t]) begin
        flush_pick = '0;
        flush_pick[t] = 1'b1;
      end
    end
  end

  always_comb begin
    flush_block = '0;
    flush_index = '0;
    in_index = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      flush_block = flush_block | (held_block[t] & {BLOCK_W{flush_pick[t]}});
      flush_index = flush_index | (INDEX_W'(t) & {INDEX_W{flush_pick[t]}});
      in_index = in_index | (INDEX_W'(t) & {INDEX_W{in_select[t]}});
    end
  end

  assign flush = !word_beat && |flushable && flush_credit;
  assign credit_return = in_valid && !word_beat;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset) begin
        held_valid[t] <= 1'b0;
      end else if (in_valid && in_select[t]) begin
        held_valid[t] <= hold_next;
      end else if (flush && flush_pick[t]) begin
        held_valid[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (in_valid && in_select[t]) begin
        held_block[t] <= hold_block;
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= word_beat || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (word_beat) begin
      beat_data <= {word_high, word_low};
      beat_tributary <= in_index;
      beat_empty <= 1'b0;
    end else begin
      beat_data <= {{BLOCK_W{1'b0}}, flush_block};
      beat_tributary <= flush_index;
      beat_empty <= 1'b1;
    end
  end

  assign busy = beat_valid || |held_valid;

endmodule
