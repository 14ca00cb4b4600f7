module odm_compactor_network
  import odm_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic [WORD_BYTES*WIDTH-1:0] data_in,
  input  logic [41:0]                 plan,
  input  logic [3:0]                  rotate,
  output logic [WORD_BYTES*WIDTH-1:0] data_out
);

  // inverse butterfly. Stage k joins blocks of 2^k elements into blocks of 2^(k+1) and keeps
  // the chosen elements of each block in a run that starts at rotate plus the chosen elements
  // ahead of the block, modulo the block size. The chosen element of rank r ends at
  // (rotate + r) mod 16.
  localparam int STAGE0_LOW = 0;
  localparam int STAGE0_BASE = 8;
  localparam int STAGE1_LOW = 15;
  localparam int STAGE1_BASE = 23;
  localparam int STAGE2_LOW = 29;
  localparam int STAGE2_BASE = 35;
  localparam int STAGE3_LOW = 38;

  for (genvar k = 0; k < 4; k++) begin : stage
    localparam int HALF = 1 << k;
    localparam int SIZE = 2 << k;

    logic [WORD_BYTES-1:0][WIDTH-1:0] level_in;
    logic [WORD_BYTES-1:0][WIDTH-1:0] level_out;

    if (k == 0) begin : first
      assign level_in = data_in;
    end else begin : later
      assign level_in = stage[k-1].level_out;
    end

    always_comb begin
      for (int i = 0; i < WORD_BYTES / SIZE; i++) begin
        logic [4:0] low;
        logic [4:0] ahead;
        logic [4:0] start;
        logic [4:0] place;
        low = '0;
        ahead = '0;
        case (k)
          0: begin
            low = 5'(plan[STAGE0_LOW + i]);
            if (i > 0) begin
              ahead = 5'(plan[STAGE0_BASE + i - 1]);
            end
          end
          1: begin
            low = 5'(plan[STAGE1_LOW + 2*i +: 2]);
            if (i > 0) begin
              ahead = 5'(plan[STAGE1_BASE + 2*(i-1) +: 2]);
            end
          end
          2: begin
            low = 5'(plan[STAGE2_LOW + 3*i +: 3]);
            if (i > 0) begin
              ahead = 5'(plan[STAGE2_BASE +: 3]);
            end
          end
          default: begin
            low = 5'(plan[STAGE3_LOW +: 4]);
          end
        endcase
        start = (5'(rotate) + ahead) & 5'(SIZE - 1);
        for (int p = 0; p < SIZE; p++) begin
          place = (5'(p) - start) & 5'(SIZE - 1);
          if (place < low) begin
            level_out[SIZE*i + p] = level_in[SIZE*i + p % HALF];
          end else begin
            level_out[SIZE*i + p] = level_in[SIZE*i + HALF + p % HALF];
          end
        end
      end
    end
  end

  assign data_out = stage[3].level_out;

endmodule
