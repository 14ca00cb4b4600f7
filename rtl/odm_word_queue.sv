module odm_word_queue
  import odm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [TRIBUTARIES-1:0]        pack_valid,
  input  logic [WORD_W*TRIBUTARIES-1:0] pack_data,
  input  logic [TRIBUTARIES-1:0]        pack_restart,
  output logic                          word_valid,
  output logic [TRIB_W-1:0]             word_tributary,
  output logic                          word_restart,
  output logic [WORD_W-1:0]             word_data,
  output logic                          busy
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int INDEX_W = $clog2(TRIBUTARIES);
  localparam int LANE_W = $clog2(TRIBUTARIES + 1);
  localparam int ENTRY_W = WORD_W + INDEX_W + 1;
  localparam int CHECK_W = LEVEL_W + 1;

  // Entry e is written only from lane e mod T. The words of one cycle go to consecutive
  // entries, so they never share a lane.
  logic [DEPTH-1:0][ENTRY_W-1:0]       entry;
  logic [POINTER_W-1:0]                write_pointer;
  logic [POINTER_W-1:0]                read_pointer;
  logic [LEVEL_W-1:0]                  level;
  logic [LANE_W-1:0]                   arriving;
  logic [TRIBUTARIES-1:0][ENTRY_W-1:0] lane;

  always_comb begin
    logic [LANE_W-1:0] ahead;
    arriving = '0;
    lane = '0;
    ahead = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (pack_valid[t]) begin
        for (int l = 0; l < TRIBUTARIES; l++) begin
          if (INDEX_W'(write_pointer) + INDEX_W'(ahead) == INDEX_W'(l)) begin
            lane[l] = {pack_restart[t], INDEX_W'(t), pack_data[WORD_W*t +: WORD_W]};
          end
        end
        ahead = ahead + LANE_W'(1);
      end
    end
    arriving = ahead;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [POINTER_W-1:0] offset;
      offset = POINTER_W'(e) - write_pointer;
      if (CHECK_W'(offset) < CHECK_W'(arriving)) begin
        entry[e] <= lane[e % TRIBUTARIES];
      end
    end
  end

  // head to the output register
  logic               leaving;
  logic [ENTRY_W-1:0] head;

  assign leaving = level != '0;
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      word_valid <= 1'b0;
      word_restart <= 1'b0;
      word_tributary <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(arriving);
      read_pointer <= read_pointer + POINTER_W'(leaving);
      level <= level + LEVEL_W'(arriving) - LEVEL_W'(leaving);
      word_valid <= leaving;
      word_restart <= leaving && head[ENTRY_W-1];
      word_tributary <= leaving ? TRIB_W'(head[WORD_W +: INDEX_W]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= head[WORD_W-1:0];
  end

  // The check starts once a reset has acted. The start value serves only
  // simulation, which may begin from a random state; synthesis drops this flop.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checking) begin
      assert (CHECK_W'(level) + CHECK_W'(arriving) - CHECK_W'(leaving) <= CHECK_W'(DEPTH));
    end
  end

  assign busy = word_valid || level != '0;

endmodule
