module tb_odm_compactor;

  localparam int MAX_LINES = 65536;
  localparam int MAX_PACKED = 32768;
  localparam int DRAIN_CYCLES = 256;
  localparam int SETTLE_CYCLES = 16;

  logic         clk;
  logic         reset;
  logic [3:0]   trib_enable;
  logic         byte_valid;
  logic [127:0] byte_data;
  logic [47:0]  byte_owner;
  logic [15:0]  byte_take;
  logic [3:0]   byte_restart;
  logic [3:0]   pack_valid;
  logic [511:0] pack_data;
  logic [3:0]   pack_restart;
  logic [3:0]   trib_aligned;
  logic [3:0]   align_loss;
  logic         busy;

  odm_compactor dut (
    .clk          (clk),
    .reset        (reset),
    .trib_enable  (trib_enable),
    .byte_valid   (byte_valid),
    .byte_data    (byte_data),
    .byte_owner   (byte_owner),
    .byte_take    (byte_take),
    .byte_restart (byte_restart),
    .pack_valid   (pack_valid),
    .pack_data    (pack_data),
    .pack_restart (pack_restart),
    .trib_aligned (trib_aligned),
    .align_loss   (align_loss),
    .busy         (busy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // case files
  logic [127:0] config_memory [0:7];
  logic [223:0] line_memory [0:MAX_LINES-1];
  logic [163:0] packed_memory [0:MAX_PACKED-1];
  string        case_name;
  string        case_directory;
  int           line_count;
  int           packed_count;

  // expected words of each tributary, as indices into packed_memory
  int           expected [4][$];
  int           received [4];
  int           losses [4];
  longint       cycle;

  function automatic logic [127:0] noise(input int n);
    logic [31:0] value;
    value = 32'(n) * 32'h2545F491;
    return {value, value ^ 32'h6C8E9CF5, value * 32'h9E3779B1, ~value};
  endfunction

  task automatic fail(input string message);
    $display("FAIL compactor %s: cycle %0d: %s", case_name, cycle, message);
    $fatal(1, "compactor mismatch");
  endtask

  // true while some word made before `line` has not come out
  function automatic bit words_pending(input int line);
    for (int t = 0; t < 4; t++) begin
      if (expected[t].size() != 0 && int'(packed_memory[expected[t][0]][163:132]) < line) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drain(input int line);
    int waited;
    waited = 0;
    while (words_pending(line)) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_CYCLES) fail($sformatf("words made before line %0d still missing", line));
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic checkpoint(input int line, input logic [223:0] value);
    drain(line);
    if (trib_aligned !== value[199:196]) begin
      fail($sformatf("trib_aligned %b before line %0d, expected %b", trib_aligned, line, value[199:196]));
    end
    for (int t = 0; t < 4; t++) begin
      if (losses[t] != int'(value[200+4*t +: 4])) begin
        fail($sformatf("tributary %0d: %0d align_loss pulses before line %0d, expected %0d", t, losses[t], line,
                       value[200+4*t +: 4]));
      end
    end
  endtask

  // stimulus
  initial begin
    logic [223:0] line;

    if (!$value$plusargs("case=%s", case_name)) case_name = "pair";
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    $readmemh({case_directory, "/compactor_", case_name, ".cfg.hex"}, config_memory);
    $readmemh({case_directory, "/compactor_", case_name, ".words.hex"}, line_memory);
    $readmemh({case_directory, "/compactor_", case_name, ".pack.hex"}, packed_memory);
    line_count = int'(config_memory[0][31:0]);
    packed_count = int'(config_memory[1][31:0]);
    if (line_count <= 0 || line_count > MAX_LINES || packed_count > MAX_PACKED) begin
      fail($sformatf("bad sizes %0d lines, %0d packed words", line_count, packed_count));
    end
    for (int i = 0; i < packed_count; i++) begin
      expected[int'(packed_memory[i][130:128])].push_back(i);
    end

    trib_enable = config_memory[2][3:0];
    byte_valid = 1'b0;
    byte_data = '0;
    byte_owner = '0;
    byte_take = '0;
    byte_restart = '0;
    reset = 1'b1;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    for (int i = 0; i < line_count; i++) begin
      line = line_memory[i];
      if (line[219]) begin
        byte_valid = 1'b0;
        byte_restart = '0;
        checkpoint(i, line);
      end
      repeat (int'(line[223:220])) begin
        byte_valid = 1'b0;
        byte_restart = '0;
        byte_data = noise(i);
        byte_owner = noise(i + 1)[47:0];
        byte_take = noise(i + 2)[15:0];
        @(negedge clk);
      end
      byte_valid = line[216];
      byte_restart = line[195:192];
      if (line[216]) begin
        byte_data = line[127:0];
        byte_owner = line[191:144];
        byte_take = line[143:128];
      end else begin
        byte_data = noise(i);
        byte_owner = noise(i + 1)[47:0];
        byte_take = noise(i + 2)[15:0];
      end
      @(negedge clk);
    end
    byte_valid = 1'b0;
    byte_restart = '0;

    drain(line_count);
    for (int t = 0; t < 4; t++) begin
      if (expected[t].size() != 0) fail($sformatf("tributary %0d: %0d words missing", t, expected[t].size()));
      if (received[t] != int'(config_memory[3][32*t +: 32])) fail($sformatf("tributary %0d word count", t));
    end
    if (busy !== 1'b0) fail("busy still set after every tributary was restarted and drained");
    $display("PASS compactor %s: %0d lines, words %0d %0d %0d %0d, align_loss %0d %0d %0d %0d, %0d cycles",
             case_name, line_count, received[0], received[1], received[2], received[3], losses[0], losses[1],
             losses[2], losses[3], cycle);
    $finish;
  end

  // checks on every output word
  always @(posedge clk) begin
    if (reset) begin
      cycle <= 0;
    end else begin
      automatic int index;
      automatic logic [163:0] word;

      cycle <= cycle + 1;
      if (cycle > 64'd2000000) fail("timeout");
      if ($isunknown(pack_valid) || $isunknown(align_loss) || $isunknown(trib_aligned)) begin
        fail("pack_valid, align_loss or trib_aligned unknown");
      end
      if (pack_valid != '0 && busy !== 1'b1) fail("busy low while a packed word is offered");
      for (int t = 0; t < 4; t++) begin
        if (align_loss[t]) losses[t]++;
        if (pack_valid[t]) begin
          if (expected[t].size() == 0) fail($sformatf("tributary %0d: word beyond the %0d expected", t, received[t]));
          index = expected[t].pop_front();
          word = packed_memory[index];
          if (pack_data[128*t +: 128] !== word[127:0] || pack_restart[t] !== word[131]) begin
            fail($sformatf("tributary %0d word %0d (made by line %0d): data %h restart %b, expected %h restart %b",
                           t, received[t], word[163:132], pack_data[128*t +: 128], pack_restart[t], word[127:0],
                           word[131]));
          end
          received[t]++;
        end
      end
    end
  end

endmodule
