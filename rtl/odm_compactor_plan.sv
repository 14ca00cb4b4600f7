module odm_compactor_plan
  import odm_pkg::*;
(
  input  logic [WORD_BYTES-1:0] take,
  output logic [41:0]           plan,
  output logic [4:0]            count
);

  // field offsets, shared with odm_compactor_network
  localparam int STAGE0_LOW = 0;
  localparam int STAGE0_BASE = 8;
  localparam int STAGE1_LOW = 15;
  localparam int STAGE1_BASE = 23;
  localparam int STAGE2_LOW = 29;
  localparam int STAGE2_BASE = 35;
  localparam int STAGE3_LOW = 38;

  logic [7:0][1:0] pair;
  logic [3:0][2:0] quad;
  logic [1:0][3:0] octet;
  logic [3:1][1:0] before_quad;
  logic [7:1]      before_pair;

  // block counts
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(take[2*i]) + 2'(take[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
    end
    count = 5'(octet[0]) + 5'(octet[1]);
  end

  // bytes ahead of each block, modulo the block size
  always_comb begin
    before_quad[1] = quad[0][1:0];
    before_quad[2] = octet[0][1:0];
    before_quad[3] = octet[0][1:0] + quad[2][1:0];
    for (int i = 1; i < 8; i++) begin
      if (i == 1) begin
        before_pair[i] = pair[0][0];
      end else if (i % 2 == 0) begin
        before_pair[i] = before_quad[i/2][0];
      end else begin
        before_pair[i] = before_quad[i/2][0] ^ pair[i-1][0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      plan[STAGE0_LOW + i] = take[2*i];
    end
    for (int i = 1; i < 8; i++) begin
      plan[STAGE0_BASE + i - 1] = before_pair[i];
    end
    for (int i = 0; i < 4; i++) begin
      plan[STAGE1_LOW + 2*i +: 2] = pair[2*i];
    end
    for (int i = 1; i < 4; i++) begin
      plan[STAGE1_BASE + 2*(i-1) +: 2] = before_quad[i];
    end
    for (int i = 0; i < 2; i++) begin
      plan[STAGE2_LOW + 3*i +: 3] = quad[2*i];
    end
    plan[STAGE2_BASE +: 3] = octet[0][2:0];
    plan[STAGE3_LOW +: 4] = octet[0];
  end

endmodule
