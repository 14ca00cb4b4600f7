`timescale 1ns/1ps

module gate_open_tb;
  import odm_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 1.1448;
  localparam int LIMIT = 4;

  logic core_clk;
  logic rx_clk;
  logic core_rst_n;
  logic rx_rst_n;
  logic line_valid;
  logic line_frame;
  logic port_enable;
  logic [TRIBUTARIES-1:0] trib_enable;

  logic core_reset;
  logic core_reset_hold;
  logic line_reset;
  logic line_reset_hold;
  logic line_active;
  logic line_gate_enable;
  logic port_gate_enable;
  logic buffer_gate_enable;
  logic partition_rx_reset;
  logic partition_core_reset;
  logic path_reset;
  logic line_up;
  logic line_open;
  logic port_open;
  logic buffer_open;
  logic line_clk;
  logic port_clk;
  logic buffer_clk;

  odm_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .reset      (core_reset),
    .reset_hold (core_reset_hold)
  );

  odm_reset_sync u_line_reset (
    .clk        (rx_clk),
    .reset_n    (rx_rst_n),
    .reset      (line_reset),
    .reset_hold (line_reset_hold)
  );

  odm_line_monitor u_line_monitor (
    .clk        (rx_clk),
    .reset      (line_reset),
    .line_valid (line_valid),
    .line_frame (line_frame),
    .active     (line_active)
  );

  odm_clock_control u_clock_control (
    .core_clk             (core_clk),
    .rx_clk               (rx_clk),
    .core_reset           (core_reset),
    .core_reset_hold      (core_reset_hold),
    .line_reset           (line_reset),
    .line_reset_hold      (line_reset_hold),
    .port_enable          (port_enable),
    .trib_enable          (trib_enable),
    .line_active          (line_active),
    .partition_busy       (1'b0),
    .path_busy            (1'b0),
    .line_gate_enable     (line_gate_enable),
    .port_gate_enable     (port_gate_enable),
    .buffer_gate_enable   (buffer_gate_enable),
    .partition_rx_reset   (partition_rx_reset),
    .partition_core_reset (partition_core_reset),
    .path_reset           (path_reset),
    .line_up              (line_up),
    .line_open            (line_open),
    .port_open            (port_open),
    .buffer_open          (buffer_open)
  );

  odm_clock_gate u_line_gate (
    .clk         (rx_clk),
    .enable      (line_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (line_clk)
  );

  odm_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (port_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (port_clk)
  );

  odm_clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (buffer_clk)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #0.37;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // frame pulses every 1020 words keep the line active
  int word;
  always @(posedge rx_clk) begin
    word <= (word == 1019) ? 0 : word + 1;
    line_valid <= 1'b1;
    line_frame <= (word == 0);
  end

  longint port_edges;
  longint buffer_edges;
  real port_edge_time;
  real buffer_edge_time;

  always @(posedge port_clk) begin
    port_edges <= port_edges + 1;
    if (port_edge_time < 0.0)
      port_edge_time = $realtime;
  end

  always @(posedge buffer_clk) begin
    buffer_edges <= buffer_edges + 1;
    if (buffer_edge_time < 0.0)
      buffer_edge_time = $realtime;
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    $finish;
  endtask

  task automatic expect_closed(string what);
    longint port_before;
    longint buffer_before;
    port_before = port_edges;
    buffer_before = buffer_edges;
    repeat (64)
      @(posedge core_clk);
    if (port_edges != port_before || buffer_edges != buffer_before)
      fail($sformatf("%s: region clocks run while the port condition is false", what));
  endtask

  // changes an enable register 50 ps after a core_clk edge, as a flop would,
  // and counts the cycles from that edge to the first edge of each region clock
  task automatic open_and_count(bit by_tributary, string what);
    real changed;
    int port_cycles;
    int buffer_cycles;
    port_edge_time = -1.0;
    buffer_edge_time = -1.0;
    @(posedge core_clk);
    changed = $realtime;
    #0.05;
    if (by_tributary)
      trib_enable = 4'b0100;
    else
      port_enable = 1'b1;
    repeat (LIMIT + 8)
      @(posedge core_clk);
    if (port_edge_time < 0.0 || buffer_edge_time < 0.0)
      fail($sformatf("%s: a region clock does not start", what));
    port_cycles = int'((port_edge_time - changed) / CORE_PERIOD);
    buffer_cycles = int'((buffer_edge_time - changed) / CORE_PERIOD);
    $display("%s: first port edge %0d cycles, first buffer edge %0d cycles after the register changed",
             what, port_cycles, buffer_cycles);
    if (port_cycles > LIMIT || buffer_cycles > LIMIT)
      fail($sformatf("%s: gate opens after more than %0d core_clk cycles", what, LIMIT));
  endtask

  initial begin
    word = 0;
    port_edges = 0;
    buffer_edges = 0;
    port_edge_time = -1.0;
    buffer_edge_time = -1.0;
    line_valid = 1'b0;
    line_frame = 1'b0;
    port_enable = 1'b0;
    trib_enable = 4'b0001;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #40.3;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #2000.0;
    if (line_active !== 1'b1)
      fail("line monitor does not see the line");
    for (int round = 0; round < 6; round++) begin
      expect_closed($sformatf("round %0d before enabling", round));
      open_and_count(1'b0, $sformatf("round %0d, PORT_CTRL", round));
      #(real'(round) * 0.23 + 3.0);
      port_enable = 1'b0;
      #200.0;
      trib_enable = 4'b0000;
      port_enable = 1'b1;
      #200.0;
      expect_closed($sformatf("round %0d with nothing provisioned", round));
      open_and_count(1'b1, $sformatf("round %0d, TRIB_CTRL", round));
      #(real'(round) * 0.31 + 5.0);
      port_enable = 1'b0;
      trib_enable = 4'b0001;
      #200.0;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
