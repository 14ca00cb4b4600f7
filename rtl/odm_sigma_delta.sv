module odm_sigma_delta
  import odm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic [TRIBUTARIES-1:0]        trib_enable,
  input  logic [SLOT_W*TRIBUTARIES-1:0] trib_slots,
  input  logic [SLOTS-1:0]              slot_valid,
  input  logic [TRIB_W*SLOTS-1:0]       slot_tributary,
  input  logic [TRIBUTARIES-1:0]        trib_cm_valid,
  input  logic [CM_W*TRIBUTARIES-1:0]   trib_cm,
  input  logic [TRIBUTARIES-1:0]        trib_restart,
  input  logic                          pay_valid,
  input  logic [WORD_W-1:0]             pay_data,
  input  logic                          pay_half,
  input  logic [3:0]                    pay_phase,
  input  logic                          pay_mf_start,
  output logic                          byte_valid,
  output logic [WORD_W-1:0]             byte_data,
  output logic [TRIB_W*WORD_BYTES-1:0]  byte_owner,
  output logic [WORD_BYTES-1:0]         byte_take,
  output logic [TRIBUTARIES-1:0]        byte_restart,
  output logic                          busy
);

  localparam int HALF_BYTES = WORD_BYTES / 2;
  localparam int GROUPS = SLOTS / HALF_BYTES;
  localparam int INDEX_W = $clog2(TRIBUTARIES);
  localparam int COUNT_W = $clog2(WORD_BYTES + 1);
  localparam int RANK_W = $clog2(WORD_BYTES);
  localparam int SPAN_W = SLOT_W + 1;
  localparam int DIFF_W = SLOT_W + 2;
  localparam int SUM_W = ACC_W + 1;

  // owner lookup
  logic [3:0]                     phase_high;
  logic [HALF_BYTES-1:0]          valid_low;
  logic [HALF_BYTES-1:0]          valid_high;
  logic [TRIB_W*HALF_BYTES-1:0]   owner_low;
  logic [TRIB_W*HALF_BYTES-1:0]   owner_high;
  logic [TRIB_W*WORD_BYTES-1:0]   lookup_owner;
  logic [WORD_BYTES-1:0]          lookup_ok;

  always_comb begin
    phase_high = (pay_phase == 4'(GROUPS - 1)) ? 4'd0 : pay_phase + 4'd1;
    valid_low = '0;
    valid_high = '0;
    owner_low = '0;
    owner_high = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pay_phase == 4'(g)) begin
        valid_low = slot_valid[HALF_BYTES*g +: HALF_BYTES];
        owner_low = slot_tributary[TRIB_W*HALF_BYTES*g +: TRIB_W*HALF_BYTES];
      end
      if (phase_high == 4'(g)) begin
        valid_high = slot_valid[HALF_BYTES*g +: HALF_BYTES];
        owner_high = slot_tributary[TRIB_W*HALF_BYTES*g +: TRIB_W*HALF_BYTES];
      end
    end
    lookup_owner = {owner_high, owner_low};
    for (int b = 0; b < WORD_BYTES; b++) begin
      lookup_ok[b] = (b < HALF_BYTES) ? valid_low[b] : valid_high[b - HALF_BYTES] && !pay_half;
      if (lookup_owner[TRIB_W*b +: TRIB_W] >= TRIB_W'(TRIBUTARIES)) begin
        lookup_ok[b] = 1'b0;
      end
    end
  end

  logic                          s1_valid;
  logic                          s1_mf_start;
  logic                          s1_group;
  logic                          s1_split;
  logic [TRIBUTARIES-1:0]        s1_restart;
  logic [TRIBUTARIES-1:0]        s1_cm_valid;
  logic [WORD_W-1:0]             s1_data;
  logic [TRIB_W*WORD_BYTES-1:0]  s1_owner;
  logic [WORD_BYTES-1:0]         s1_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_mf_start <= 1'b0;
      s1_group <= 1'b0;
      s1_restart <= '0;
    end else begin
      s1_valid <= pay_valid;
      s1_mf_start <= pay_valid && pay_mf_start;
      s1_group <= pay_valid && (pay_phase == '0 || (pay_phase == 4'(GROUPS - 1) && !pay_half));
      s1_restart <= trib_restart;
    end
  end

  always_ff @(posedge clk) begin
    s1_split <= pay_phase != '0;
    s1_cm_valid <= trib_cm_valid;
    s1_data <= pay_data;
    s1_owner <= lookup_owner;
    s1_ok <= pay_valid ? lookup_ok : '0;
  end

  logic [TRIBUTARIES-1:0][ACC_W-1:0] accumulator;
  logic [TRIBUTARIES-1:0][ACC_W-1:0] step;
  logic [TRIBUTARIES-1:0]            full;
  logic [TRIBUTARIES-1:0]            active;
  logic [TRIBUTARIES-1:0]            data_flag;
  logic [TRIBUTARIES-1:0][ACC_W-1:0] accumulator_next;
  logic [TRIBUTARIES-1:0][ACC_W-1:0] step_now;
  logic [TRIBUTARIES-1:0]            full_now;
  logic [TRIBUTARIES-1:0]            active_now;
  logic [TRIBUTARIES-1:0]            flag_old;
  logic [TRIBUTARIES-1:0]            flag_new;
  logic                              new_multiframe;

  always_comb begin
    new_multiframe = s1_valid && s1_mf_start;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      logic [ACC_W-1:0] sum;
      logic [SUM_W-1:0] over;
      logic             wrap;
      full_now[t] = ACC_W'(trib_cm[CM_W*t +: CM_W]) == ACC_W'(GMP_P);
      step_now[t] = full_now[t] ? '0 : ACC_W'(trib_cm[CM_W*t +: CM_W]);
      sum = accumulator[t] + step[t];
      over = SUM_W'(accumulator[t]) + SUM_W'(step[t]) + SUM_W'((1 << SUM_W) - GMP_P);
      wrap = !over[SUM_W-1];
      if (new_multiframe) begin
        active_now[t] = s1_cm_valid[t] && !s1_restart[t] && trib_slots[SLOT_W*t +: SLOT_W] != '0;
        flag_old[t] = 1'b0;
        flag_new[t] = full_now[t];
        accumulator_next[t] = step_now[t];
      end else begin
        active_now[t] = active[t] && !s1_restart[t];
        flag_old[t] = data_flag[t];
        flag_new[t] = full[t] || wrap;
        accumulator_next[t] = s1_group ? (wrap ? over[ACC_W-1:0] : sum) : accumulator[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
      data_flag <= '0;
      active <= '0;
    end else begin
      accumulator <= accumulator_next;
      data_flag <= s1_group ? flag_new : flag_old;
      active <= active_now;
    end
  end

  always_ff @(posedge clk) begin
    if (new_multiframe) begin
      step <= step_now;
      full <= full_now;
    end
  end

  logic [WORD_BYTES-1:0] take;

  always_comb begin
    for (int b = 0; b < WORD_BYTES; b++) begin
      take[b] = 1'b0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (s1_ok[b] && s1_owner[TRIB_W*b +: INDEX_W] == INDEX_W'(t) && active_now[t] && trib_enable[t]) begin
          take[b] = (s1_group && !(s1_split && b < HALF_BYTES)) ? flag_new[t] : flag_old[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_valid <= 1'b0;
      byte_take <= '0;
      byte_restart <= '0;
    end else begin
      byte_valid <= s1_valid;
      byte_take <= take;
      byte_restart <= s1_restart;
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= s1_data;
    byte_owner <= s1_owner;
  end

  assign busy = s1_valid || byte_valid || (|s1_restart) || (|byte_restart);

endmodule
