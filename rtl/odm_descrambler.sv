module odm_descrambler
  import odm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   in_valid,
  input  logic [TRIBUTARIES-1:0] in_select,
  input  logic                   in_lost,
  input  logic [1:0]             in_block_valid,
  input  logic [1:0]             in_block_first,
  input  logic [2*BLOCK_W-1:0]   in_block_data,
  output logic                   out_valid,
  output logic [TRIBUTARIES-1:0] out_select,
  output logic                   out_lost,
  output logic [1:0]             out_block_valid,
  output logic [2*BLOCK_W-1:0]   out_block_data
);

  localparam int STATE_W = 58;
  localparam int TAP = 39;
  localparam int PAYLOAD_W = BLOCK_W - 2;
  localparam int SEQUENCE_W = STATE_W + 2 * PAYLOAD_W;

  // scrambled payload bits in line order, oldest first
  logic [STATE_W-1:0]    context_state [TRIBUTARIES];
  logic [STATE_W-1:0]    selected_state;
  logic [SEQUENCE_W-1:0] sequence_bits;
  logic [2*PAYLOAD_W-1:0] descrambled;

  always_comb begin
    selected_state = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      selected_state = selected_state | (context_state[t] & {STATE_W{in_select[t]}});
    end
  end

  assign sequence_bits = {in_block_data[2*BLOCK_W-1:BLOCK_W+2], in_block_data[BLOCK_W-1:2], selected_state};

  always_comb begin
    for (int i = 0; i < 2 * PAYLOAD_W; i++) begin
      descrambled[i] = sequence_bits[STATE_W+i] ^ sequence_bits[STATE_W+i-TAP] ^ sequence_bits[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (in_select[t] && in_block_valid[1]) begin
        context_state[t] <= sequence_bits[SEQUENCE_W-1 -: STATE_W];
      end else if (in_select[t] && in_block_valid[0]) begin
        context_state[t] <= sequence_bits[STATE_W+PAYLOAD_W-1 -: STATE_W];
      end
    end
  end

  // the first block after each lock only loads the state
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_lost <= 1'b0;
      out_block_valid <= '0;
    end else begin
      out_valid <= in_valid;
      out_lost <= in_lost;
      out_block_valid <= in_block_valid & ~in_block_first;
    end
  end

  always_ff @(posedge clk) begin
    out_select <= in_select;
    out_block_data[1:0] <= in_block_data[1:0];
    out_block_data[BLOCK_W-1:2] <= descrambled[PAYLOAD_W-1:0];
    out_block_data[BLOCK_W+1:BLOCK_W] <= in_block_data[BLOCK_W+1:BLOCK_W];
    out_block_data[2*BLOCK_W-1:BLOCK_W+2] <= descrambled[2*PAYLOAD_W-1:PAYLOAD_W];
  end

endmodule
