`timescale 1ns/1ps

module cdc_fifo_tb;
  import odm_pkg::*;

  localparam int WORDS = 25000;
  localparam int ENTRY_W = WORD_W + 4;

  logic write_clk;
  logic read_clk;
  logic write_reset;
  logic read_reset;
  logic write_valid;
  logic [ENTRY_W-1:0] write_entry;
  logic read_valid;
  logic [ENTRY_W-1:0] read_entry;
  logic busy;

  odm_cdc_fifo dut (
    .write_clk   (write_clk),
    .write_reset (write_reset),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .read_clk    (read_clk),
    .read_reset  (read_reset),
    .read_flush  (1'b0),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .busy        (busy)
  );

  int ppm;
  longint write_half_fs;
  bit writing;
  int written;
  int received;
  logic [ENTRY_W-1:0] sent [$];

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    $finish;
  endtask

  initial begin
    read_clk = 1'b0;
    forever #0.5 read_clk = ~read_clk;
  end

  // 873.5 MHz shifted by ppm, edges placed on the 1 ps grid without drift
  initial begin
    longint edge_fs;
    longint last_ps;
    longint next_ps;
    write_clk = 1'b0;
    #0.01;
    edge_fs = 333000;
    last_ps = 0;
    forever begin
      next_ps = edge_fs / 1000;
      #((next_ps - last_ps) * 1ps);
      last_ps = next_ps;
      write_clk = ~write_clk;
      edge_fs = edge_fs + write_half_fs;
    end
  end

  always @(posedge write_clk) begin
    logic [ENTRY_W-1:0] entry;
    if (writing && written < WORDS) begin
      entry = {32'(written), {$urandom, $urandom, $urandom}, 4'($urandom)};
      sent.push_back(entry);
      written <= written + 1;
      write_valid <= 1'b1;
      write_entry <= entry;
    end else begin
      write_valid <= 1'b0;
      write_entry <= {ENTRY_W{1'b1}};
    end
  end

  always @(posedge read_clk) begin
    if (!read_reset) begin
      if ($isunknown(read_valid))
        fail("read_valid unknown");
      if (read_valid) begin
        if (sent.size() == 0)
          fail("entry read that was never written");
        else if (read_entry !== sent[0])
          fail($sformatf("entry %0d reads %h, expected %h", received, read_entry, sent[0]));
        else begin
          void'(sent.pop_front());
          received++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 20;
    write_half_fs = longint'(572409.85 / (1.0 + ppm * 1.0e-6));
    writing = 1'b0;
    written = 0;
    received = 0;
    write_valid = 1'b0;
    write_entry = '0;
    write_reset = 1'b1;
    read_reset = 1'b1;
    #30.2;
    @(negedge read_clk);
    read_reset = 1'b0;
    @(negedge write_clk);
    write_reset = 1'b0;
    #20.0;
    writing = 1'b1;
    while (written < WORDS)
      #100.0;
    #50.0;
    if (received != WORDS)
      fail($sformatf("%0d of %0d entries arrived", received, WORDS));
    if (busy !== 1'b0)
      fail("busy stays set once the FIFO is empty");
    $display("%0d entries in order at %0d ppm", received, ppm);
    $display("BENCH PASS");
    $finish;
  end

endmodule
