module odm_block_sync
  import odm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [TRIBUTARIES-1:0] trib_enable,
  input  logic [TRIBUTARIES-1:0] trib_drained,
  input  logic                   word_valid,
  input  logic [TRIBUTARIES-1:0] word_select,
  input  logic                   word_mark,
  input  logic [WORD_W-1:0]      word_data,
  output logic [TRIBUTARIES-1:0] block_locked,
  output logic [TRIBUTARIES-1:0] trib_in_flight,
  output logic                   out_valid,
  output logic [TRIBUTARIES-1:0] out_select,
  output logic                   out_lost,
  output logic [1:0]             out_block_valid,
  output logic [1:0]             out_block_first,
  output logic [2*BLOCK_W-1:0]   out_block_data
);

  // a context holds at most 65 bits and its offset is that count plus one, so an
  // offset of 0 skips the first bit of the next word after a slip past the word end
  localparam int HELD_W = BLOCK_W - 1;
  localparam int OFFSET_W = 7;
  localparam int OFFSETS = BLOCK_W + 1;
  localparam int OFFSET_CODES = 1 << OFFSET_W;
  localparam int STREAM_W = HELD_W + WORD_W;
  localparam int WINDOW_W = 2 * BLOCK_W + 1;
  localparam int EXTENDED_W = STREAM_W + 6;
  localparam int COARSE_W = WINDOW_W + 15;
  localparam int PADDED_W = EXTENDED_W + 64;
  localparam int STATE_W = 12;
  localparam logic [OFFSET_W-1:0] START_OFFSET = OFFSET_W'(1);

  // one header test after clause 49
  // state {locked, fresh, count[5:0], invalid[3:0]}, result {slip, pass, first, state}
  function automatic logic [STATE_W+2:0] header_test(input logic [STATE_W-1:0] state, input logic header_valid);
    logic       locked;
    logic       fresh;
    logic [5:0] count;
    logic [3:0] invalid;
    logic       slip;
    logic       pass;
    logic       first;
    locked = state[11];
    fresh = state[10];
    count = state[9:4];
    invalid = state[3:0];
    slip = !header_valid && (!locked || invalid == 4'd15);
    pass = locked && !slip;
    first = pass && fresh;
    if (slip) begin
      locked = 1'b0;
      fresh = 1'b0;
      count = '0;
      invalid = '0;
    end else if (count == 6'd63) begin
      if (invalid == '0 && !locked) begin
        locked = 1'b1;
        fresh = 1'b1;
      end else if (pass) begin
        fresh = 1'b0;
      end
      count = '0;
      invalid = '0;
    end else begin
      if (pass) begin
        fresh = 1'b0;
      end
      count = count + 6'd1;
      invalid = invalid + 4'(!header_valid);
    end
    return {slip, pass, first, locked, fresh, count, invalid};
  endfunction

  // contexts
  logic [OFFSET_W-1:0] context_offset [TRIBUTARIES];
  logic [STATE_W-1:0]  context_state [TRIBUTARIES];
  logic [HELD_W-1:0]   context_held [TRIBUTARIES];

  logic [OFFSET_W-1:0] selected_offset;
  logic [STATE_W-1:0]  selected_state;
  logic [HELD_W-1:0]   selected_held;

  always_comb begin
    selected_offset = '0;
    selected_state = '0;
    selected_held = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      selected_offset = selected_offset | (context_offset[t] & {OFFSET_W{word_select[t]}});
      selected_state = selected_state | (context_state[t] & {STATE_W{word_select[t]}});
      selected_held = selected_held | (context_held[t] & {HELD_W{word_select[t]}});
    end
  end

  // a mark restarts the search at this word
  logic [OFFSET_W-1:0] offset;
  logic [STATE_W-1:0]  state_in;

  assign offset = word_mark ? START_OFFSET : selected_offset;
  assign state_in = word_mark ? '0 : selected_state;

  // header checks at every offset
  logic [STREAM_W-1:0]   stream;
  logic [STREAM_W-60:0]  pair_valid;
  logic [OFFSET_CODES-1:0] first_header;
  logic [OFFSET_CODES-1:0] second_header;
  logic [OFFSET_CODES-1:0] second_header_slipped;

  // offsets above the last one never occur and read as invalid
  assign stream = {selected_held, word_data};
  assign pair_valid = stream[STREAM_W-1:59] ^ stream[STREAM_W-2:58];
  assign first_header = {(OFFSET_CODES-OFFSETS)'(0), pair_valid[OFFSETS+66:67]};
  assign second_header = {(OFFSET_CODES-OFFSETS)'(0), pair_valid[OFFSETS:1]};
  assign second_header_slipped = {(OFFSET_CODES-OFFSETS)'(0), pair_valid[OFFSETS-1:0]};

  // two tests a word
  logic [STATE_W+2:0]  first_result;
  logic [STATE_W+2:0]  second_result;
  logic                first_slip;
  logic                second_test;
  logic                second_valid;
  logic [STATE_W-1:0]  state_out;
  logic [OFFSET_W-1:0] offset_next;
  logic                first_pass;
  logic                second_pass;
  logic                first_first;
  logic                second_first;
  logic                lost;

  assign first_result = header_test(state_in, first_header[offset]);
  assign first_slip = first_result[STATE_W+2];
  assign second_test = first_slip ? offset >= OFFSET_W'(6) : offset >= OFFSET_W'(5);
  assign second_valid = first_slip ? second_header_slipped[offset] : second_header[offset];
  assign second_result = header_test(first_result[STATE_W-1:0], second_valid);
  assign state_out = second_test ? second_result[STATE_W-1:0] : first_result[STATE_W-1:0];

  always_comb begin
    if (!second_test) begin
      offset_next = offset + OFFSET_W'(62) - OFFSET_W'(first_slip);
    end else begin
      offset_next = offset - OFFSET_W'(4) - OFFSET_W'(first_slip) - OFFSET_W'(second_result[STATE_W+2]);
    end
  end

  assign first_pass = first_result[STATE_W+1];
  assign first_first = first_result[STATE_W];
  assign second_pass = second_test && second_result[STATE_W+1];
  assign second_first = second_test && second_result[STATE_W];
  assign lost = selected_state[11] && !state_out[11];

  // a removed tributary finishes its words first, and its partial block is dropped
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset || (!trib_enable[t] && trib_drained[t])) begin
        context_offset[t] <= START_OFFSET;
        context_state[t] <= '0;
      end else if (word_valid && word_select[t]) begin
        context_offset[t] <= offset_next;
        context_state[t] <= state_out;
      end
    end
  end

  // the remainder of a word is always its own last bits
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (word_valid && word_select[t]) begin
        context_held[t] <= word_data[HELD_W-1:0];
      end
    end
  end

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : g_locked
    assign block_locked[t] = context_state[t][11];
  end

  // coarse alignment in steps of 16 bits
  logic [PADDED_W-1:0] padded;
  logic [COARSE_W-1:0] coarse_shifted;

  assign padded = {64'b0, stream, 6'b0};
  assign coarse_shifted = COARSE_W'(padded >> {offset[6:4], 4'b0});

  // stage register
  logic                   c_valid;
  logic [TRIBUTARIES-1:0] c_select;
  logic                   c_lost;
  logic                   c_first_pass;
  logic                   c_second_pass;
  logic                   c_first_first;
  logic                   c_second_first;
  logic                   c_first_slip;
  logic [3:0]             c_fine_high;
  logic [3:0]             c_fine_low;
  logic [COARSE_W-1:0]    c_coarse;

  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_lost <= 1'b0;
      c_first_pass <= 1'b0;
      c_second_pass <= 1'b0;
    end else begin
      c_valid <= word_valid;
      c_lost <= word_valid && lost;
      c_first_pass <= word_valid && first_pass;
      c_second_pass <= word_valid && second_pass;
    end
  end

  always_ff @(posedge clk) begin
    c_select <= word_select;
    c_first_first <= first_first;
    c_second_first <= second_first;
    c_first_slip <= first_slip;
    c_fine_high <= offset[3:0];
    c_fine_low <= offset[3:0];
    c_coarse <= coarse_shifted;
  end

  assign trib_in_flight = c_select & {TRIBUTARIES{c_valid}};

  // fine alignment, the select duplicated for each half of the window
  logic [WINDOW_W-BLOCK_W-1:0] fine_high;
  logic [BLOCK_W-1:0]          fine_low;
  logic [WINDOW_W-1:0]         window;

  assign fine_high = (WINDOW_W-BLOCK_W)'(c_coarse[COARSE_W-1:BLOCK_W] >> c_fine_high);
  assign fine_low = BLOCK_W'(c_coarse[BLOCK_W+14:0] >> c_fine_low);
  assign window = {fine_high, fine_low};

  // blocks numbered in line order
  logic [BLOCK_W-1:0] first_block;
  logic [BLOCK_W-1:0] second_block;

  always_comb begin
    for (int i = 0; i < BLOCK_W; i++) begin
      first_block[i] = window[WINDOW_W-1-i];
      second_block[i] = c_first_slip ? window[BLOCK_W-1-i] : window[BLOCK_W-i];
    end
  end

  // the second block passes alone only as the first block after a lock
  assign out_valid = c_valid;
  assign out_select = c_select;
  assign out_lost = c_lost;
  assign out_block_valid = {c_second_pass, c_first_pass};
  assign out_block_first = {c_second_first, c_first_first};
  assign out_block_data = {second_block, first_block};

endmodule
