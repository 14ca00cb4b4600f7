module odm_buffer
  import odm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [TRIBUTARIES-1:0]      trib_enable,
  input  logic [15*TRIBUTARIES-1:0]   trib_region,
  input  logic                        word_valid,
  input  logic [TRIB_W-1:0]           word_tributary,
  input  logic                        word_restart,
  input  logic [WORD_W-1:0]           word_data,
  output logic                        sram_write_enable,
  output logic [6:0]                  sram_write_address,
  output logic [WORD_W-1:0]           sram_write_data,
  output logic                        sram_read_enable,
  output logic [6:0]                  sram_read_address,
  input  logic [WORD_W-1:0]           sram_read_data,
  input  logic                        read_credit,
  output logic                        read_issue,
  output logic                        read_valid,
  output logic [TRIBUTARIES-1:0]      read_select,
  output logic                        read_mark,
  output logic [WORD_W-1:0]           read_data,
  output logic [TRIBUTARIES-1:0]      trib_drained,
  output logic [TRIBUTARIES-1:0]      overflow_toggle,
  output logic                        busy
);

  localparam int ADDRESS_W = 7;
  localparam int BUFFER_WORDS = 128;
  localparam int COUNT_W = 8;
  localparam int REGION_W = ADDRESS_W + COUNT_W;

  // input flops
  logic              in_valid;
  logic [TRIB_W-1:0] in_tributary;
  logic              in_restart;
  logic [WORD_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tributary <= word_tributary;
    in_restart <= word_restart;
    in_data <= word_data;
  end

  // regions
  logic [ADDRESS_W-1:0] region_base [TRIBUTARIES];
  logic [COUNT_W-1:0]   region_size [TRIBUTARIES];
  logic [ADDRESS_W-1:0] region_last [TRIBUTARIES];

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : g_region
    assign region_base[t] = trib_region[REGION_W*t +: ADDRESS_W];
    assign region_size[t] = trib_region[REGION_W*t+ADDRESS_W +: COUNT_W];
    assign region_last[t] = region_base[t] + region_size[t][ADDRESS_W-1:0] - ADDRESS_W'(1);
  end

  // tributary state
  logic [ADDRESS_W-1:0]   write_pointer [TRIBUTARIES];
  logic [ADDRESS_W-1:0]   read_pointer [TRIBUTARIES];
  logic [COUNT_W-1:0]     occupancy [TRIBUTARIES];
  logic [TRIBUTARIES-1:0] empty;
  logic [TRIBUTARIES-1:0] full;
  logic [TRIBUTARIES-1:0] mark_pending;
  logic [TRIBUTARIES-1:0] toggle;

  // enable edges seen on this clock
  logic [TRIBUTARIES-1:0] enable_seen;
  logic [TRIBUTARIES-1:0] starting;
  logic [TRIBUTARIES-1:0] accepting;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_seen <= '0;
    end else begin
      enable_seen <= trib_enable;
    end
  end

  assign starting = trib_enable & ~enable_seen;
  assign accepting = trib_enable & enable_seen;

  // write side
  logic [TRIBUTARIES-1:0] in_select;
  logic [TRIBUTARIES-1:0] write_accept;
  logic [TRIBUTARIES-1:0] write_drop;
  logic [ADDRESS_W-1:0]   write_address;
  logic                   write_mark;

  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      in_select[t] = in_valid && in_tributary == TRIB_W'(t);
    end
  end

  assign write_accept = in_select & accepting & ~full;
  assign write_drop = in_select & accepting & full;

  always_comb begin
    write_address = '0;
    write_mark = in_restart;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      write_address = write_address | (write_pointer[t] & {ADDRESS_W{in_select[t]}});
      write_mark = write_mark | (mark_pending[t] & in_select[t]);
    end
  end

  assign sram_write_enable = |write_accept;
  assign sram_write_address = write_address;
  assign sram_write_data = in_data;

  // read scheduling, staying on the current tributary while it has words
  logic [TRIBUTARIES-1:0] current;
  logic [TRIBUTARIES-1:0] pick;
  logic [TRIBUTARIES-1:0] read_take;
  logic [ADDRESS_W-1:0]   read_address;

  always_comb begin
    pick = '0;
    for (int step = TRIBUTARIES - 1; step >= 0; step--) begin
      for (int t = 0; t < TRIBUTARIES; t++) begin
        if (current[(t + TRIBUTARIES - step) % TRIBUTARIES] && !empty[t]) begin
          pick = '0;
          pick[t] = 1'b1;
        end
      end
    end
  end

  assign read_issue = !(&empty) && read_credit;
  assign read_take = pick & {TRIBUTARIES{read_issue}};

  always_comb begin
    read_address = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      read_address = read_address | (read_pointer[t] & {ADDRESS_W{pick[t]}});
    end
  end

  assign sram_read_enable = read_issue;
  assign sram_read_address = read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= TRIBUTARIES'(1);
    end else if (!(&empty)) begin
      current <= pick;
    end
  end

  // pointers and occupancy
  logic [COUNT_W-1:0] occupancy_next [TRIBUTARIES];

  always_comb begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      occupancy_next[t] = occupancy[t] + COUNT_W'(write_accept[t]) - COUNT_W'(read_take[t]);
    end
  end

  // the pointers load at the first edge that sees the enable, because the region
  // may have been written while this clock was stopped; a removed tributary
  // keeps its words until they are read
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (reset || starting[t]) begin
        write_pointer[t] <= region_base[t];
        read_pointer[t] <= region_base[t];
        occupancy[t] <= '0;
        empty[t] <= 1'b1;
        full[t] <= region_size[t] == '0;
        mark_pending[t] <= 1'b1;
      end else begin
        if (write_accept[t]) begin
          write_pointer[t] <= write_pointer[t] == region_last[t] ? region_base[t] : write_pointer[t] + ADDRESS_W'(1);
        end
        if (read_take[t]) begin
          read_pointer[t] <= read_pointer[t] == region_last[t] ? region_base[t] : read_pointer[t] + ADDRESS_W'(1);
        end
        occupancy[t] <= occupancy_next[t];
        empty[t] <= occupancy_next[t] == '0;
        full[t] <= occupancy_next[t] == region_size[t];
        mark_pending[t] <= write_drop[t] || (mark_pending[t] && !write_accept[t]);
      end
    end
  end

  // overflow events
  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ write_drop;
    end
  end

  assign overflow_toggle = toggle;

  // marks beside the macros
  logic [BUFFER_WORDS-1:0] marks;

  always_ff @(posedge clk) begin
    if (sram_write_enable) begin
      marks[write_address] <= write_mark;
    end
  end

  // read pipeline
  logic                   m1_valid;
  logic [TRIBUTARIES-1:0] m1_select;
  logic [ADDRESS_W-1:0]   m1_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      m1_valid <= read_issue;
      read_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_select <= pick;
    m1_address <= read_address;
    read_select <= m1_select;
    read_mark <= marks[m1_address];
    read_data <= sram_read_data;
  end

  assign trib_drained = empty & ~(m1_select & {TRIBUTARIES{m1_valid}}) & ~(read_select & {TRIBUTARIES{read_valid}});
  assign busy = in_valid || !(&empty) || m1_valid || read_valid;

  // The check starts once a reset has acted. The start value serves only
  // simulation, which may begin from a random state; synthesis drops this flop.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the region rules keep a read away from the word being written
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && sram_write_enable && sram_read_enable) begin
      assert (sram_write_address != sram_read_address);
    end
  end

endmodule
