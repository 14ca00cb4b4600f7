`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD = 10.0;
  localparam real RX_PERIOD = 1.1447;
  localparam int RESET_CYCLES = 8;
  localparam real RUN_NS = 3000.0;
  localparam int FRAME_WORDS = 1020;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;

  logic [127:0] line_data [4];
  logic [3:0] line_frame = '0;
  logic [3:0] line_valid = '0;
  logic [3:0] cli_ready = '0;
  logic [3:0] cli_valid;
  logic [131:0] cli_data [4];
  logic [2:0] cli_tag [4];
  logic [3:0] cli_empty;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic [103:0] scan_out;

  athenry_odm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .line_data0  (line_data[0]),
    .line_frame0 (line_frame[0]),
    .line_valid0 (line_valid[0]),
    .line_data1  (line_data[1]),
    .line_frame1 (line_frame[1]),
    .line_valid1 (line_valid[1]),
    .line_data2  (line_data[2]),
    .line_frame2 (line_frame[2]),
    .line_valid2 (line_valid[2]),
    .line_data3  (line_data[3]),
    .line_frame3 (line_frame[3]),
    .line_valid3 (line_valid[3]),
    .cli_valid0  (cli_valid[0]),
    .cli_ready0  (cli_ready[0]),
    .cli_data0   (cli_data[0]),
    .cli_tag0    (cli_tag[0]),
    .cli_empty0  (cli_empty[0]),
    .cli_valid1  (cli_valid[1]),
    .cli_ready1  (cli_ready[1]),
    .cli_data1   (cli_data[1]),
    .cli_tag1    (cli_tag[1]),
    .cli_empty1  (cli_empty[1]),
    .cli_valid2  (cli_valid[2]),
    .cli_ready2  (cli_ready[2]),
    .cli_data2   (cli_data[2]),
    .cli_tag2    (cli_tag[2]),
    .cli_empty2  (cli_empty[2]),
    .cli_valid3  (cli_valid[3]),
    .cli_ready3  (cli_ready[3]),
    .cli_data3   (cli_data[3]),
    .cli_tag3    (cli_tag[3]),
    .cli_empty3  (cli_empty[3]),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // a repeatable sequence whatever the simulator's seed
  function automatic logic [31:0] shuffle(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // clocks, the lines each at their own phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  for (genvar p = 0; p < 4; p++) begin : g_line
    initial begin
      #(0.17 * (p + 1));
      forever #(RX_PERIOD / 2) rx_clk[p] = ~rx_clk[p];
    end

    // every reset pin low from the start for exactly its minimum length
    initial begin
      #(0.17 * (p + 1) + RESET_CYCLES * RX_PERIOD);
      rx_rst_n[p] = 1'b1;
    end

    // known line words with a frame start every frame
    int word = 0;
    logic [31:0] state = 32'h1234_5678 + p;
    initial line_data[p] = '0;
    always @(posedge rx_clk[p]) begin
      state = shuffle(state);
      line_valid[p] <= state[2:0] != 0;
      line_data[p] <= {4{state}} ^ {32'(word), 96'h0};
      line_frame[p] <= word == 0;
      word <= word == FRAME_WORDS - 1 ? 0 : word + 1;
    end
  end

  initial begin
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  end

  initial begin
    #(RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
  end

  // the client holds off for the first microsecond, then takes beats at random
  logic [31:0] ready_state = 32'h0BAD_F00D;

  initial begin
    #1000.0;
    forever begin
      @(posedge core_clk);
      ready_state = shuffle(ready_state);
      cli_ready <= ready_state[3:0];
    end
  end

  // register accesses once reg_rst_n has ended
  task automatic access(logic write, logic [15:0] address, logic [31:0] data);
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    do @(negedge reg_clk); while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    do @(negedge reg_clk); while (cfg_ack !== 1'b0);
  endtask

  initial begin
    wait (reg_rst_n === 1'b1);
    access(1'b0, 16'h0000, '0);
    access(1'b1, 16'h0004, 32'h5A5A_0F0F);
    access(1'b0, 16'h0004, '0);
    for (int s = 0; s < 80; s += 4)
      access(1'b1, 16'h1200 + 16'(4 * s), 32'h8);
    access(1'b1, 16'h1040, 32'h1);
    access(1'b1, 16'h1000, 32'h1);
    for (int p = 0; p < 4; p++)
      access(1'b0, 16'h1004 + 16'(p * 16'h400), '0);
    access(1'b0, 16'h1048, '0);
  end

  // checks
  int unknown = 0;
  int samples = 0;
  int core_edges = 0;

  function automatic void report(string name, logic [1023:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("%0.3f ns: %s is unknown (%0h)", $realtime, name, value);
    end
  endfunction

  // cli_valid from the third core_clk edge of core_rst_n on
  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_edges <= core_edges + 1;

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      samples++;
      report("cli_valid", 1024'(cli_valid));
    end
    if (core_rst_n === 1'b1) begin
      report("cli_empty", 1024'(cli_empty));
      report("cli_tag", 1024'({cli_tag[3], cli_tag[2], cli_tag[1], cli_tag[0]}));
      report("word_valid", 1024'(dut.word_valid));
      report("stat_busy", 1024'(dut.stat_busy));
      report("stat_frame_locked", 1024'(dut.frame_locked));
      report("stat_multiframe_locked", 1024'(dut.multiframe_locked));
      report("stat_trib_cm_valid", 1024'(dut.trib_cm_valid));
      report("stat_trib_aligned", 1024'(dut.trib_aligned));
      report("stat_trib_cm", 1024'(dut.trib_cm));
      report("stat_lock_loss_toggle", 1024'(dut.lock_loss_toggle));
      report("stat_crc_error_toggle", 1024'(dut.crc_error_toggle));
      report("stat_align_loss_toggle", 1024'(dut.align_loss_toggle));
    end
  end

  int acknowledged = 0;

  always @(negedge reg_clk) begin
    if (reg_rst_n === 1'b1) begin
      report("cfg_ack", 1024'(cfg_ack));
      if (cfg_ack === 1'b1) begin
        acknowledged++;
        report("cfg_rdata", 1024'(cfg_rdata));
      end
    end
  end

  initial begin
    #RUN_NS;
    if (unknown == 0 && acknowledged > 0)
      $display("XPROP PASS: %0d core_clk samples and %0d acknowledged reg_clk cycles, no control output unknown",
               samples, acknowledged);
    else
      $error("XPROP FAIL: %0d unknown control outputs in %0d core_clk samples, %0d acknowledged reg_clk cycles",
             unknown, samples, acknowledged);
    $finish;
  end

endmodule
