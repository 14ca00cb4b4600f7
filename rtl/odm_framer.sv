module odm_framer
  import odm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              write_block,
  input  logic [WORD_W-1:0] line_data,
  input  logic              line_frame,
  input  logic              line_valid,
  output logic              frame_locked,
  output logic              multiframe_locked,
  output logic              write_valid,
  output logic [WORD_W+3:0] write_entry
);

  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam int ROW_WORDS = 255;
  localparam int HALF_WORD = 238;
  localparam int MULTIFRAME = 80;
  localparam int CHECKS = 5;

  logic       candidate;
  logic [1:0] row;
  logic [7:0] column;
  logic [2:0] frame_misses;
  logic [2:0] omfi_misses;
  logic [7:0] omfi_previous;
  logic       previous_good;
  logic [6:0] omfi_frame;
  logic       armed;

  // alignment checks
  logic       fas_good;
  logic       at_start;
  logic       at_omfi;
  logic       counting;
  logic       restart_position;
  logic       frame_lost;
  logic [7:0] omfi_received;
  logic [7:0] omfi_after_previous;
  logic [6:0] omfi_following;
  logic       start_write;
  logic       write_now;
  logic [6:0] entry_omfi;

  assign fas_good = line_frame && line_data[WORD_W-1 -: 48] == FAS;
  assign at_start = row == 2'd0 && column == 8'd0;
  assign at_omfi = row == 2'd3 && column == 8'd0;
  assign counting = candidate || frame_locked;
  assign restart_position = !counting || at_start || (candidate && fas_good);
  assign frame_lost = frame_locked && at_start && !fas_good && frame_misses == 3'(CHECKS - 1);
  assign omfi_received = line_data[7:0];
  assign omfi_after_previous = omfi_previous == 8'(MULTIFRAME - 1) ? 8'd0 : omfi_previous + 8'd1;
  assign omfi_following = omfi_frame == 7'(MULTIFRAME - 1) ? 7'd0 : omfi_frame + 7'd1;

  // word position
  always_ff @(posedge clk) begin
    if (reset) begin
      row <= 2'd0;
      column <= 8'd0;
    end else if (line_valid) begin
      if (restart_position) begin
        row <= 2'd0;
        column <= 8'd1;
      end else if (column == 8'(ROW_WORDS - 1)) begin
        row <= row + 2'd1;
        column <= 8'd0;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // frame lock
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= 1'b0;
      frame_locked <= 1'b0;
      frame_misses <= 3'd0;
    end else if (line_valid) begin
      if (!counting) begin
        candidate <= fas_good;
      end else if (candidate && at_start) begin
        candidate <= 1'b0;
        frame_locked <= fas_good;
        frame_misses <= 3'd0;
      end else if (frame_locked && at_start) begin
        if (fas_good) begin
          frame_misses <= 3'd0;
        end else if (frame_lost) begin
          frame_locked <= 1'b0;
          frame_misses <= 3'd0;
        end else begin
          frame_misses <= frame_misses + 3'd1;
        end
      end
    end
  end

  // multiframe lock
  always_ff @(posedge clk) begin
    if (reset) begin
      multiframe_locked <= 1'b0;
      omfi_misses <= 3'd0;
      omfi_previous <= 8'd0;
      previous_good <= 1'b0;
      omfi_frame <= 7'd0;
    end else if (!frame_locked || (line_valid && frame_lost)) begin
      multiframe_locked <= 1'b0;
      omfi_misses <= 3'd0;
      previous_good <= 1'b0;
    end else if (line_valid && at_start) begin
      omfi_frame <= omfi_following;
    end else if (line_valid && at_omfi) begin
      omfi_previous <= omfi_received;
      previous_good <= omfi_received < 8'(MULTIFRAME);
      if (!multiframe_locked) begin
        if (previous_good && omfi_received == omfi_after_previous) begin
          multiframe_locked <= 1'b1;
          omfi_frame <= omfi_received[6:0];
          omfi_misses <= 3'd0;
        end
      end else if (omfi_received == {1'b0, omfi_frame}) begin
        omfi_misses <= 3'd0;
      end else if (omfi_misses == 3'(CHECKS - 1)) begin
        multiframe_locked <= 1'b0;
        omfi_misses <= 3'd0;
      end else begin
        omfi_misses <= omfi_misses + 3'd1;
      end
    end
  end

  // write stream, from a row 1 overhead word on
  assign start_write = at_start && frame_locked && multiframe_locked && !frame_lost && !write_block;
  assign write_now = line_valid && (at_start ? start_write : armed) && column <= 8'(HALF_WORD);
  assign entry_omfi = at_start ? omfi_following : omfi_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (line_valid && at_start) begin
        armed <= start_write;
      end else begin
        armed <= armed && frame_locked && multiframe_locked && !write_block;
      end
      write_valid <= write_now && !write_block;
    end
  end

  // entry of kind flags, row and word
  // an overhead entry carries the frame's expected omfi in byte 0, where the decoder needs it at row 1
  always_ff @(posedge clk) begin
    write_entry[WORD_W+3] <= column == 8'd0;
    write_entry[WORD_W+2] <= column == 8'(HALF_WORD);
    write_entry[WORD_W+1:WORD_W] <= row;
    if (column == 8'd0) begin
      write_entry[WORD_W-1 -: 8] <= {1'b0, entry_omfi};
    end else begin
      write_entry[WORD_W-1 -: 8] <= line_data[WORD_W-1 -: 8];
    end
    write_entry[WORD_W-9:0] <= line_data[WORD_W-9:0];
  end

endmodule
