module tb_odm_sigma_delta;

  localparam int MAX_LINES = 131072;
  localparam int MAX_CM = 16;
  localparam int DRAIN_CYCLES = 64;

  logic         clk;
  logic         reset;
  logic [3:0]   trib_enable;
  logic [27:0]  trib_slots;
  logic [79:0]  slot_valid;
  logic [239:0] slot_tributary;
  logic [3:0]   trib_cm_valid;
  logic [55:0]  trib_cm;
  logic [3:0]   trib_restart;
  logic         pay_valid;
  logic [127:0] pay_data;
  logic         pay_half;
  logic [3:0]   pay_phase;
  logic         pay_mf_start;
  logic         byte_valid;
  logic [127:0] byte_data;
  logic [47:0]  byte_owner;
  logic [15:0]  byte_take;
  logic [3:0]   byte_restart;
  logic         busy;

  odm_sigma_delta dut (
    .clk            (clk),
    .reset          (reset),
    .trib_enable    (trib_enable),
    .trib_slots     (trib_slots),
    .slot_valid     (slot_valid),
    .slot_tributary (slot_tributary),
    .trib_cm_valid  (trib_cm_valid),
    .trib_cm        (trib_cm),
    .trib_restart   (trib_restart),
    .pay_valid      (pay_valid),
    .pay_data       (pay_data),
    .pay_half       (pay_half),
    .pay_phase      (pay_phase),
    .pay_mf_start   (pay_mf_start),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_owner     (byte_owner),
    .byte_take      (byte_take),
    .byte_restart   (byte_restart),
    .busy           (busy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // case files
  logic [255:0] config_memory [0:7];
  logic [119:0] cm_memory [0:MAX_CM-1];
  logic [83:0]  line_memory [0:MAX_LINES-1];
  string        case_name;
  string        case_directory;
  int           line_count;

  // expected events: a line index for a word, minus one minus the index for a restart
  int           expected [$];
  int           in_flight;
  longint       cycle;
  longint       words_out;
  longint       taken [4];

  function automatic logic [127:0] word_data(input int n);
    logic [31:0] value;
    value = 32'(n);
    return {value * 32'h9E3779B1, value ^ 32'hC3A55A3C, ~value, value * 32'h85EBCA6B};
  endfunction

  task automatic fail(input string message);
    $display("FAIL sigma_delta %s: cycle %0d, output word %0d: %s", case_name, cycle, words_out, message);
    $fatal(1, "sigma_delta mismatch");
  endtask

  // stimulus
  initial begin
    logic [83:0] line;
    int          cm_index;
    int          valid_words;

    if (!$value$plusargs("case=%s", case_name)) case_name = "mix";
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    $readmemh({case_directory, "/sigma_delta_", case_name, ".cfg.hex"}, config_memory);
    $readmemh({case_directory, "/sigma_delta_", case_name, ".cm.hex"}, cm_memory);
    $readmemh({case_directory, "/sigma_delta_", case_name, ".words.hex"}, line_memory);
    line_count = int'(config_memory[0][31:0]);
    if (line_count <= 0 || line_count > MAX_LINES) begin
      fail($sformatf("bad line count %0d", line_count));
    end

    trib_enable = config_memory[2][3:0];
    trib_slots = config_memory[3][27:0];
    slot_valid = config_memory[4][79:0];
    slot_tributary = config_memory[5][239:0];
    trib_cm_valid = '0;
    trib_cm = '0;
    trib_restart = '0;
    pay_valid = 1'b0;
    pay_data = '0;
    pay_half = 1'b0;
    pay_phase = '0;
    pay_mf_start = 1'b0;
    reset = 1'b1;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    cm_index = 0;
    valid_words = 0;
    for (int i = 0; i < line_count; i++) begin
      line = line_memory[i];
      repeat (int'(line[83:80])) begin
        pay_valid = 1'b0;
        pay_half = 1'b0;
        pay_mf_start = 1'b0;
        pay_phase = '0;
        trib_restart = '0;
        pay_data = word_data(-1 - i);
        @(negedge clk);
      end
      pay_valid = line[79];
      pay_half = line[78];
      pay_mf_start = line[77];
      pay_phase = line[75:72];
      trib_restart = line[71:68];
      trib_cm_valid = line[67:64];
      if (line[76]) begin
        trib_cm = cm_memory[cm_index][55:0];
        cm_index++;
      end
      if (line[71:68] != '0) begin
        expected.push_back(-1 - i);
      end
      if (line[79]) begin
        pay_data = word_data(valid_words);
        valid_words++;
        expected.push_back(i);
      end else begin
        pay_data = word_data(-1 - i);
      end
      @(negedge clk);
    end
    pay_valid = 1'b0;
    pay_mf_start = 1'b0;
    trib_restart = '0;

    repeat (DRAIN_CYCLES) begin
      if (expected.size() == 0) break;
      @(negedge clk);
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d events still expected %0d cycles after the last input", expected.size(), DRAIN_CYCLES));
    end
    repeat (4) @(negedge clk);
    if (busy !== 1'b0) begin
      fail("busy still set after every word has left");
    end
    for (int t = 0; t < 4; t++) begin
      if (taken[t] != longint'(config_memory[6][32*t +: 32])) begin
        fail($sformatf("tributary %0d took %0d bytes, expected %0d", t, taken[t], config_memory[6][32*t +: 32]));
      end
    end
    $display("PASS sigma_delta %s: %0d lines, %0d words, bytes taken %0d %0d %0d %0d, %0d cycles",
             case_name, line_count, words_out, taken[0], taken[1], taken[2], taken[3], cycle);
    $finish;
  end

  // checks on every output, in order
  always @(posedge clk) begin
    if (reset) begin
      in_flight <= 0;
      cycle <= 0;
    end else begin
      automatic int count = in_flight;
      automatic int event_line;
      automatic logic [83:0] line;
      automatic int slot;
      automatic logic [127:0] data_expected;

      cycle <= cycle + 1;
      if (cycle > 64'd4000000) fail("timeout");
      if (count > 0 && busy !== 1'b1) begin
        fail($sformatf("busy is %b with %0d events in_flight", busy, count));
      end
      if ($isunknown(byte_valid) || $isunknown(byte_restart)) begin
        fail("byte_valid or byte_restart unknown");
      end

      if (byte_restart != '0) begin
        if (expected.size() == 0 || expected[0] >= 0) begin
          fail($sformatf("byte_restart %b where a word or nothing was expected", byte_restart));
        end
        event_line = -1 - expected.pop_front();
        if (byte_restart != line_memory[event_line][71:68]) begin
          fail($sformatf("byte_restart %b, expected %b (line %0d)", byte_restart, line_memory[event_line][71:68],
                         event_line));
        end
        count--;
      end

      if (byte_valid) begin
        if (expected.size() == 0 || expected[0] < 0) begin
          fail("byte_valid where a restart or nothing was expected");
        end
        event_line = expected.pop_front();
        line = line_memory[event_line];
        data_expected = word_data(int'(words_out));
        if (byte_data !== data_expected) begin
          fail($sformatf("byte_data %h, expected %h (line %0d)", byte_data, data_expected, event_line));
        end
        if (byte_take !== line[15:0]) begin
          fail($sformatf("byte_take %h, expected %h (line %0d, phase %0d, half %b, mf_start %b)", byte_take,
                         line[15:0], event_line, line[75:72], line[78], line[77]));
        end
        for (int b = 0; b < 16; b++) begin
          slot = (8 * int'(line[75:72]) + b) % 80;
          if (slot_valid[slot] && !(line[78] && b >= 8) && byte_owner[3*b +: 3] !== line[16+3*b +: 3]) begin
            fail($sformatf("byte_owner of byte %0d is %0d, expected %0d (line %0d, slot %0d)", b,
                           byte_owner[3*b +: 3], line[16+3*b +: 3], event_line, slot));
          end
          if (byte_take[b]) begin
            if (byte_owner[3*b+2]) fail($sformatf("byte %0d taken for tributary %0d", b, byte_owner[3*b +: 3]));
            taken[byte_owner[3*b +: 2]]++;
          end
        end
        words_out++;
        count--;
      end

      if (pay_valid) count++;
      if (trib_restart != '0) count++;
      in_flight <= count;
    end
  end

endmodule
