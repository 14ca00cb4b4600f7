module odm_registers
  import odm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  reset_hold,

  input  logic                                  access_valid,
  input  logic                                  access_write,
  input  logic [13:0]                           access_address,
  input  logic [31:0]                           access_wdata,
  output logic                                  access_done,
  output logic [31:0]                           access_rdata,

  output logic [3:0]                            port_enable,
  output logic [4*TRIBUTARIES-1:0]              trib_enable,
  output logic [4*15*TRIBUTARIES-1:0]           trib_region,
  output logic [4*SLOT_W*TRIBUTARIES-1:0]       trib_slots,
  output logic [4*SLOT_W*TRIBUTARIES-1:0]       trib_last_slot,
  output logic [4*SLOTS-1:0]                    slot_valid,
  output logic [4*TRIB_W*SLOTS-1:0]             slot_tributary,

  input  logic [3:0]                            line_up,
  input  logic [3:0]                            line_open,
  input  logic [3:0]                            port_open,
  input  logic [3:0]                            buffer_open,
  input  logic [3:0]                            frame_locked,
  input  logic [3:0]                            multiframe_locked,
  input  logic [4*TRIBUTARIES-1:0]              trib_cm_valid,
  input  logic [4*TRIBUTARIES-1:0]              trib_aligned,
  input  logic [4*CM_W*TRIBUTARIES-1:0]         trib_cm,
  input  logic [3:0]                            lock_loss_toggle,
  input  logic [4*TRIBUTARIES-1:0]              crc_error_toggle,
  input  logic [4*TRIBUTARIES-1:0]              align_loss_toggle,
  input  logic [4*TRIBUTARIES-1:0]              block_locked,
  input  logic [4*TRIBUTARIES-1:0]              overflow_toggle
);

  localparam int PORTS = 4;
  localparam int T = TRIBUTARIES;
  localparam int REGION_W = 15;
  localparam int COUNT_W = 16;
  localparam int COUNTERS = 2 + 3 * T;
  localparam int TSEL_W = (T > 1) ? $clog2(T) : 1;
  localparam int GROUP = 16;
  localparam int GROUPS = (SLOTS + GROUP - 1) / GROUP;
  localparam int GROUP_COUNT_W = $clog2(GROUP + 1);
  localparam int GROUP_INDEX_W = $clog2(GROUP);
  localparam int PAIRS = (GROUPS + 1) / 2;

  localparam logic [31:0] ID_VALUE = 32'h4F44_4D01;

  // word offsets inside a port's 1 KB window
  localparam int PORT_CTRL_OFFSET   = 'h00;
  localparam int PORT_STATUS_OFFSET = 'h01;
  localparam int LINE_DOWN_OFFSET   = 'h02;
  localparam int LOCK_LOSS_OFFSET   = 'h03;
  localparam int TRIB_OFFSET        = 'h10;
  localparam int TRIB_STRIDE        = 8;
  localparam int TRIB_CTRL_FIELD    = 0;
  localparam int TRIB_REGION_FIELD  = 1;
  localparam int TRIB_INFO_FIELD    = 2;
  localparam int TRIB_COUNT_FIELD   = 3;
  localparam int SLOT_OFFSET        = 'h80;

  function automatic logic [7:0] counter_offset(input int index);
    if (index == 0) begin
      return 8'(LINE_DOWN_OFFSET);
    end
    if (index == 1) begin
      return 8'(LOCK_LOSS_OFFSET);
    end
    return 8'(TRIB_OFFSET + TRIB_STRIDE * ((index - 2) / 3) + TRIB_COUNT_FIELD + (index - 2) % 3);
  endfunction

  function automatic logic [GROUP_COUNT_W-1:0] count_group(input logic [GROUP-1:0] bits);
    logic [1:0] pair [GROUP/2];
    logic [2:0] quad [GROUP/4];
    logic [3:0] octet [GROUP/8];
    for (int i = 0; i < GROUP / 2; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < GROUP / 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < GROUP / 8; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  function automatic logic [GROUP_INDEX_W-1:0] highest_in_group(input logic [GROUP-1:0] bits);
    logic [GROUP_INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP; i++) begin
      if (bits[i]) begin
        index = GROUP_INDEX_W'(i);
      end
    end
    return index;
  endfunction

  // access decode, one copy for each port to split the write fanout
  logic                stage1_valid;
  logic                global_select;
  logic                global_write;
  logic                global_word;
  logic [31:0]         global_wdata;
  logic [PORTS-1:0]    port_select;
  logic [PORTS-1:0]    port_write;
  logic [7:0]          port_offset [PORTS];
  logic [14:0]         port_wdata [PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid  <= 1'b0;
      global_select <= 1'b0;
      global_write  <= 1'b0;
    end else begin
      stage1_valid  <= access_valid;
      global_select <= access_valid && (access_address[13:1] == '0);
      global_write  <= access_valid && access_write && (access_address == 14'h0001);
    end
  end

  always_ff @(posedge clk) begin
    global_word  <= access_address[0];
    global_wdata <= access_wdata;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_access
    logic port_hit;

    assign port_hit = (access_address[13:10] == 4'h1) && (access_address[9:8] == 2'(p));

    always_ff @(posedge clk) begin
      if (reset) begin
        port_select[p] <= 1'b0;
        port_write[p]  <= 1'b0;
      end else begin
        port_select[p] <= access_valid && port_hit;
        port_write[p]  <= access_valid && access_write && port_hit;
      end
    end

    // bits [15:8] and [6:0] hold every writable field of a port
    always_ff @(posedge clk) begin
      port_offset[p] <= access_address[7:0];
      port_wdata[p]  <= {access_wdata[15:8], access_wdata[6:0]};
    end
  end

  // global registers
  logic [31:0] scratch;
  logic [31:0] global_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (global_write) begin
      scratch <= global_wdata;
    end
  end

  assign global_read = global_select ? (global_word ? scratch : ID_VALUE) : '0;

  // per port registers
  logic [31:0] port_read [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                     local_reset;
    logic                     count_enable;
    logic                     enable_reg;
    logic [T-1:0]             trib_enable_reg;
    logic [6:0]               trib_base [T];
    logic [7:0]               trib_size [T];
    logic [SLOTS-1:0]         slot_valid_reg;
    logic [TRIB_W-1:0]        slot_owner [SLOTS];
    logic [SLOT_W-1:0]        info_slots [T];
    logic [SLOT_W-1:0]        info_last [T];
    logic [COUNT_W-1:0]       count [COUNTERS];
    logic [COUNTERS-1:0]      count_event;
    logic [COUNTERS-1:0]      count_clear;
    logic [7:0]               offset;
    logic [14:0]              wdata;
    logic                     write;
    logic [31:0]              status;
    logic [31:0]              read_value;

    assign offset = port_offset[p];
    assign wdata  = port_wdata[p];
    assign write  = port_write[p];

    always_ff @(posedge clk) begin
      local_reset  <= reset;
      count_enable <= !reset_hold;
    end

    // status sampling
    logic               line_up_prev;
    logic               frame_locked_q;
    logic               multiframe_locked_q;
    logic [T-1:0]       cm_valid_q;
    logic [T-1:0]       aligned_q;
    logic [T-1:0]       block_locked_q;
    logic [CM_W-1:0]    cm_q [T];
    logic               lock_loss_q;
    logic               lock_loss_prev;
    logic [T-1:0]       crc_error_q;
    logic [T-1:0]       crc_error_prev;
    logic [T-1:0]       align_loss_q;
    logic [T-1:0]       align_loss_prev;
    logic [T-1:0]       overflow_q;
    logic [T-1:0]       overflow_prev;

    always_ff @(posedge clk) begin
      line_up_prev        <= line_up[p];
      frame_locked_q      <= frame_locked[p];
      multiframe_locked_q <= multiframe_locked[p];
      cm_valid_q          <= trib_cm_valid[T*p +: T];
      aligned_q           <= trib_aligned[T*p +: T];
      block_locked_q      <= block_locked[T*p +: T];
      lock_loss_q         <= lock_loss_toggle[p];
      lock_loss_prev      <= lock_loss_q;
      crc_error_q         <= crc_error_toggle[T*p +: T];
      crc_error_prev      <= crc_error_q;
      align_loss_q        <= align_loss_toggle[T*p +: T];
      align_loss_prev     <= align_loss_q;
      overflow_q          <= overflow_toggle[T*p +: T];
      overflow_prev       <= overflow_q;
    end

    for (genvar t = 0; t < T; t++) begin : g_cm
      always_ff @(posedge clk) begin
        cm_q[t] <= trib_cm[CM_W*(T*p+t) +: CM_W];
      end
    end

    // control registers
    always_ff @(posedge clk) begin
      if (local_reset) begin
        enable_reg <= 1'b0;
      end else if (write && offset == 8'(PORT_CTRL_OFFSET)) begin
        enable_reg <= wdata[0];
      end
    end

    for (genvar t = 0; t < T; t++) begin : g_trib
      localparam logic [7:0] BASE = 8'(TRIB_OFFSET + TRIB_STRIDE * t);

      always_ff @(posedge clk) begin
        if (local_reset) begin
          trib_enable_reg[t] <= 1'b0;
        end else if (write && offset == BASE + 8'(TRIB_CTRL_FIELD)) begin
          trib_enable_reg[t] <= wdata[0];
        end
      end

      always_ff @(posedge clk) begin
        if (local_reset) begin
          trib_base[t] <= 7'(32 * t);
          trib_size[t] <= 8'd32;
        end else if (write && offset == BASE + 8'(TRIB_REGION_FIELD)) begin
          trib_base[t] <= wdata[6:0];
          trib_size[t] <= wdata[14:7];
        end
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (local_reset) begin
          slot_valid_reg[s] <= 1'b0;
          slot_owner[s]     <= '0;
        end else if (write && offset == 8'(SLOT_OFFSET + s)) begin
          slot_valid_reg[s] <= wdata[3];
          slot_owner[s]     <= wdata[TRIB_W-1:0];
        end
      end
    end

    // A write clears a counter before the event of the same cycle is counted,
    // so a counter written in the cycle of an event reads 1.
    assign count_event[0] = count_enable && line_up_prev && !line_up[p];
    assign count_event[1] = count_enable && (lock_loss_q != lock_loss_prev);

    for (genvar t = 0; t < T; t++) begin : g_trib_event
      assign count_event[2+3*t] = count_enable && (crc_error_q[t] != crc_error_prev[t]);
      assign count_event[3+3*t] = count_enable && (align_loss_q[t] != align_loss_prev[t]);
      assign count_event[4+3*t] = count_enable && (overflow_q[t] != overflow_prev[t]);
    end

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
      assign count_clear[i] = write && (offset == counter_offset(i));

      always_ff @(posedge clk) begin
        if (local_reset) begin
          count[i] <= '0;
        end else if (count_clear[i]) begin
          count[i] <= COUNT_W'(count_event[i]);
        end else if (count_event[i] && count[i] != '1) begin
          count[i] <= count[i] + 1'b1;
        end
      end
    end

    // slot map summary, one tributary per cycle in turn
    logic [TSEL_W-1:0]        info_tributary;
    logic [TSEL_W-1:0]        group_tributary;
    logic                     group_valid;
    logic [GROUP_COUNT_W-1:0] group_count [GROUPS];
    logic [GROUP_INDEX_W-1:0] group_highest [GROUPS];
    logic [GROUPS-1:0]        group_any;
    logic [GROUPS*GROUP-1:0]  match;

    always_ff @(posedge clk) begin
      if (local_reset || info_tributary == TSEL_W'(T - 1)) begin
        info_tributary <= '0;
      end else begin
        info_tributary <= info_tributary + 1'b1;
      end
    end

    always_comb begin
      match = '0;
      for (int s = 0; s < SLOTS; s++) begin
        match[s] = slot_valid_reg[s] && (slot_owner[s] == TRIB_W'(info_tributary));
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset) begin
        group_valid <= 1'b0;
      end else begin
        group_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      group_tributary <= info_tributary;
      for (int g = 0; g < GROUPS; g++) begin
        group_count[g]   <= count_group(match[GROUP*g +: GROUP]);
        group_highest[g] <= highest_in_group(match[GROUP*g +: GROUP]);
        group_any[g]     <= |match[GROUP*g +: GROUP];
      end
    end

    // pair the group counts, then add the pairs
    logic [TSEL_W-1:0]        pair_tributary;
    logic                     pair_valid;
    logic [SLOT_W-1:0]        pair_count [PAIRS];
    logic [SLOT_W-1:0]        pair_highest;
    logic [SLOT_W-1:0]        group_highest_slot;
    logic [SLOT_W-1:0]        slots_total;

    always_comb begin
      group_highest_slot = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_any[g]) begin
          group_highest_slot = SLOT_W'(GROUP * g) + SLOT_W'(group_highest[g]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= group_valid;
      end
    end

    always_ff @(posedge clk) begin
      pair_tributary <= group_tributary;
      pair_highest   <= group_highest_slot;
      for (int i = 0; i < PAIRS; i++) begin
        if (2 * i + 1 < GROUPS) begin
          pair_count[i] <= SLOT_W'(group_count[2*i]) + SLOT_W'(group_count[2*i+1]);
        end else begin
          pair_count[i] <= SLOT_W'(group_count[2*i]);
        end
      end
    end

    always_comb begin
      slots_total = '0;
      for (int i = 0; i < PAIRS; i++) begin
        slots_total = slots_total + pair_count[i];
      end
    end

    for (genvar t = 0; t < T; t++) begin : g_info
      always_ff @(posedge clk) begin
        if (local_reset) begin
          info_slots[t] <= '0;
          info_last[t]  <= '0;
        end else if (pair_valid && pair_tributary == TSEL_W'(t)) begin
          info_slots[t] <= slots_total;
          info_last[t]  <= pair_highest;
        end
      end
    end

    // status word
    always_comb begin
      status                = '0;
      status[0]             = line_up[p];
      status[1]             = frame_locked_q;
      status[2]             = multiframe_locked_q;
      status[4 +: T]        = cm_valid_q;
      status[8 +: T]        = aligned_q;
      status[12 +: T]       = block_locked_q;
      status[16]            = line_open[p];
      status[17]            = port_open[p];
      status[18]            = buffer_open[p];
    end

    // read mux, a parallel and-or over the decoded offsets
    always_comb begin
      read_value = '0;
      if (offset == 8'(PORT_CTRL_OFFSET)) begin
        read_value[0] = enable_reg;
      end
      if (offset == 8'(PORT_STATUS_OFFSET)) begin
        read_value = read_value | status;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        if (offset == counter_offset(i)) begin
          read_value[COUNT_W-1:0] = read_value[COUNT_W-1:0] | count[i];
        end
      end
      for (int t = 0; t < T; t++) begin
        if (offset == 8'(TRIB_OFFSET + TRIB_STRIDE * t + TRIB_CTRL_FIELD)) begin
          read_value[0] = read_value[0] | trib_enable_reg[t];
        end
        if (offset == 8'(TRIB_OFFSET + TRIB_STRIDE * t + TRIB_REGION_FIELD)) begin
          read_value[6:0]  = read_value[6:0] | trib_base[t];
          read_value[15:8] = read_value[15:8] | trib_size[t];
        end
        if (offset == 8'(TRIB_OFFSET + TRIB_STRIDE * t + TRIB_INFO_FIELD)) begin
          read_value[6:0]   = read_value[6:0] | info_slots[t];
          read_value[14:8]  = read_value[14:8] | info_last[t];
          read_value[29:16] = read_value[29:16] | cm_q[t];
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (offset == 8'(SLOT_OFFSET + s)) begin
          read_value[TRIB_W-1:0] = read_value[TRIB_W-1:0] | slot_owner[s];
          read_value[3]          = read_value[3] | slot_valid_reg[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      port_read[p] <= port_select[p] ? read_value : '0;
    end

    // outputs to the partition and the client path
    assign port_enable[p]            = enable_reg;
    assign trib_enable[T*p +: T]     = trib_enable_reg;
    assign slot_valid[SLOTS*p +: SLOTS] = slot_valid_reg;

    for (genvar t = 0; t < T; t++) begin : g_trib_out
      assign trib_region[REGION_W*(T*p+t) +: REGION_W] = {trib_size[t], trib_base[t]};
      assign trib_slots[SLOT_W*(T*p+t) +: SLOT_W]      = info_slots[t];
      assign trib_last_slot[SLOT_W*(T*p+t) +: SLOT_W]  = info_last[t];
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot_out
      assign slot_tributary[TRIB_W*(SLOTS*p+s) +: TRIB_W] = slot_owner[s];
    end
  end

  // access stages 2 and 3
  logic        stage2_valid;
  logic [31:0] global_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      access_done  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      access_done  <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    global_read_q <= global_read;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      access_rdata <= global_read_q | port_read[0] | port_read[1] | port_read[2] | port_read[3];
    end
  end

endmodule
