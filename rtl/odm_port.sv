module odm_port
  import odm_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rx_clk,
  input  logic                          core_reset,
  input  logic                          rx_reset,
  input  logic [WORD_W-1:0]             line_data,
  input  logic                          line_frame,
  input  logic                          line_valid,
  input  logic                          conf_enable,
  input  logic                          conf_line_up,
  input  logic [TRIBUTARIES-1:0]        conf_trib_enable,
  input  logic [SLOT_W*TRIBUTARIES-1:0] conf_trib_slots,
  input  logic [SLOT_W*TRIBUTARIES-1:0] conf_trib_last_slot,
  input  logic [SLOTS-1:0]              conf_slot_valid,
  input  logic [TRIB_W*SLOTS-1:0]       conf_slot_tributary,
  output logic                          word_valid,
  output logic [TRIB_W-1:0]             word_tributary,
  output logic                          word_restart,
  output logic [WORD_W-1:0]             word_data,
  output logic                          stat_busy,
  output logic                          stat_frame_locked,
  output logic                          stat_multiframe_locked,
  output logic [TRIBUTARIES-1:0]        stat_trib_cm_valid,
  output logic [TRIBUTARIES-1:0]        stat_trib_aligned,
  output logic [CM_W*TRIBUTARIES-1:0]   stat_trib_cm,
  output logic                          stat_lock_loss_toggle,
  output logic [TRIBUTARIES-1:0]        stat_crc_error_toggle,
  output logic [TRIBUTARIES-1:0]        stat_align_loss_toggle,
  input  logic                          scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]   scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]   scan_out,
  input  logic [3:0]                    spare_in,
  output logic [3:0]                    spare_out
);

  localparam int DOWN_HOLD = 32;

  // scan is stitched after synthesis
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_en, scan_in};
  assign scan_out = '0;

  // spare pins for metal-only fixes, taken up by spare flops in the layout
  logic unused_spare;

  assign unused_spare = &{1'b0, spare_in};
  assign spare_out = '0;

  // reset pipelines
  logic core_reset_early;
  logic reset;
  logic rx_reset_early;
  logic line_reset;
  logic core_reset_line;
  logic line_reset_seen;

  always_ff @(posedge core_clk) begin
    core_reset_early <= core_reset;
    reset <= core_reset_early;
  end

  always_ff @(posedge rx_clk) begin
    rx_reset_early <= rx_reset;
    line_reset <= rx_reset_early;
  end

  odm_sync u_core_reset_sync (
    .clk      (rx_clk),
    .async_in (core_reset_early),
    .sync_out (core_reset_line)
  );

  odm_sync u_line_reset_sync (
    .clk      (core_clk),
    .async_in (line_reset),
    .sync_out (line_reset_seen)
  );

  // line input flops
  logic [WORD_W-1:0] line_data_q;
  logic              line_frame_q;
  logic              line_valid_q;

  always_ff @(posedge rx_clk) begin
    line_data_q <= line_data;
    line_frame_q <= line_frame;
  end

  always_ff @(posedge rx_clk) begin
    if (line_reset) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= line_valid;
    end
  end

  // provisioning flops
  logic                          conf_enable_q;
  logic                          conf_line_up_q;
  logic [TRIBUTARIES-1:0]        conf_trib_enable_q;
  logic [SLOT_W*TRIBUTARIES-1:0] conf_trib_slots_q;
  logic [SLOT_W*TRIBUTARIES-1:0] conf_trib_last_slot_q;
  logic [SLOTS-1:0]              conf_slot_valid_q;
  logic [TRIB_W*SLOTS-1:0]       conf_slot_tributary_q;
  logic [TRIBUTARIES-1:0]        trib_enable;

  always_ff @(posedge core_clk) begin
    conf_enable_q <= conf_enable;
    conf_line_up_q <= conf_line_up;
    conf_trib_enable_q <= conf_trib_enable;
    conf_trib_slots_q <= conf_trib_slots;
    conf_trib_last_slot_q <= conf_trib_last_slot;
    conf_slot_valid_q <= conf_slot_valid;
    conf_slot_tributary_q <= conf_slot_tributary;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      trib_enable <= '0;
    end else begin
      trib_enable <= conf_trib_enable_q & {TRIBUTARIES{conf_enable_q}};
    end
  end

  // line side
  logic              frame_locked;
  logic              multiframe_locked;
  logic              write_valid;
  logic [WORD_W+3:0] write_entry;

  odm_framer u_framer (
    .clk               (rx_clk),
    .reset             (line_reset),
    .write_block       (core_reset_line),
    .line_data         (line_data_q),
    .line_frame        (line_frame_q),
    .line_valid        (line_valid_q),
    .frame_locked      (frame_locked),
    .multiframe_locked (multiframe_locked),
    .write_valid       (write_valid),
    .write_entry       (write_entry)
  );

  // crossing
  logic              line_down;
  logic              line_down_q;
  logic              read_valid;
  logic [WORD_W+3:0] read_entry;
  logic              fifo_busy;

  odm_cdc_fifo u_fifo (
    .write_clk   (rx_clk),
    .write_reset (core_reset_line),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .read_clk    (core_clk),
    .read_reset  (reset),
    .read_flush  (line_down_q),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .busy        (fifo_busy)
  );

  // lock view
  // a lock held by a stopped line side is stale, so after a line-down the
  // view stays 0 until the line side has shown frame lock low
  logic [1:0] lock_seen;
  logic       lock_stale;
  logic       line_active;
  logic       frame_view;
  logic       multiframe_view;

  odm_sync #(.WIDTH(2)) u_lock_sync (
    .clk      (core_clk),
    .async_in ({frame_locked, multiframe_locked}),
    .sync_out (lock_seen)
  );

  assign line_down = !conf_line_up_q || line_reset_seen;
  assign line_active = !line_down && !lock_stale;
  assign frame_view = line_active && lock_seen[1];
  assign multiframe_view = frame_view && lock_seen[0];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lock_stale <= 1'b0;
      line_down_q <= 1'b1;
      stat_frame_locked <= 1'b0;
      stat_multiframe_locked <= 1'b0;
      stat_lock_loss_toggle <= 1'b0;
    end else begin
      if (line_down) begin
        lock_stale <= 1'b1;
      end else if (!lock_seen[1]) begin
        lock_stale <= 1'b0;
      end
      line_down_q <= line_down;
      stat_frame_locked <= frame_view;
      stat_multiframe_locked <= multiframe_view;
      stat_lock_loss_toggle <= stat_lock_loss_toggle ^ (stat_multiframe_locked && !multiframe_view);
    end
  end

  // gmp decode
  logic                          pay_valid;
  logic [WORD_W-1:0]             pay_data;
  logic                          pay_half;
  logic [3:0]                    pay_phase;
  logic                          pay_mf_start;
  logic [TRIBUTARIES-1:0]        trib_cm_valid;
  logic [CM_W*TRIBUTARIES-1:0]   trib_cm;
  logic [TRIBUTARIES-1:0]        trib_restart;
  logic [TRIBUTARIES-1:0]        crc_error;
  logic                          decoder_busy;

  odm_gmp_decoder u_decoder (
    .clk            (core_clk),
    .reset          (reset),
    .trib_enable    (trib_enable),
    .trib_last_slot (conf_trib_last_slot_q),
    .lock_view      (stat_multiframe_locked),
    .line_down      (line_down_q),
    .entry_valid    (read_valid),
    .entry          (read_entry),
    .pay_valid      (pay_valid),
    .pay_data       (pay_data),
    .pay_half       (pay_half),
    .pay_phase      (pay_phase),
    .pay_mf_start   (pay_mf_start),
    .trib_cm_valid  (trib_cm_valid),
    .trib_cm        (trib_cm),
    .trib_restart   (trib_restart),
    .crc_error      (crc_error),
    .busy           (decoder_busy)
  );

  // byte marking
  logic                       byte_valid;
  logic [WORD_W-1:0]          byte_data;
  logic [TRIB_W*WORD_BYTES-1:0] byte_owner;
  logic [WORD_BYTES-1:0]      byte_take;
  logic [TRIBUTARIES-1:0]     byte_restart;
  logic                       sigma_delta_busy;

  odm_sigma_delta u_sigma_delta (
    .clk            (core_clk),
    .reset          (reset),
    .trib_enable    (trib_enable),
    .trib_slots     (conf_trib_slots_q),
    .slot_valid     (conf_slot_valid_q),
    .slot_tributary (conf_slot_tributary_q),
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
    .busy           (sigma_delta_busy)
  );

  // compaction
  logic [TRIBUTARIES-1:0]        pack_valid;
  logic [WORD_W*TRIBUTARIES-1:0] pack_data;
  logic [TRIBUTARIES-1:0]        pack_restart;
  logic [TRIBUTARIES-1:0]        trib_aligned;
  logic [TRIBUTARIES-1:0]        align_loss;
  logic                          compactor_busy;

  odm_compactor u_compactor (
    .clk          (core_clk),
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
    .busy         (compactor_busy)
  );

  // word queue
  logic              queue_busy;

  odm_word_queue u_word_queue (
    .clk            (core_clk),
    .reset          (reset),
    .pack_valid     (pack_valid),
    .pack_data      (pack_data),
    .pack_restart   (pack_restart),
    .word_valid     (word_valid),
    .word_tributary (word_tributary),
    .word_restart   (word_restart),
    .word_data      (word_data),
    .busy           (queue_busy)
  );

  // tributary status and events
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stat_trib_cm_valid <= '0;
      stat_trib_cm <= '0;
      stat_trib_aligned <= '0;
      stat_crc_error_toggle <= '0;
      stat_align_loss_toggle <= '0;
    end else begin
      if (pay_valid && pay_mf_start) begin
        stat_trib_cm_valid <= trib_cm_valid & trib_enable & ~trib_restart;
        stat_trib_cm <= trib_cm;
      end else begin
        stat_trib_cm_valid <= stat_trib_cm_valid & trib_enable & ~trib_restart;
      end
      stat_trib_aligned <= trib_aligned;
      stat_crc_error_toggle <= stat_crc_error_toggle ^ crc_error;
      stat_align_loss_toggle <= stat_align_loss_toggle ^ align_loss;
    end
  end

  // busy, held through the handling of a line-down
  logic [$clog2(DOWN_HOLD)-1:0] down_count;
  logic                         down_start;

  assign down_start = line_down && !line_down_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      down_count <= '0;
      stat_busy <= 1'b0;
    end else begin
      if (down_start) begin
        down_count <= '1;
      end else if (down_count != '0) begin
        down_count <= down_count - 1'b1;
      end
      stat_busy <= fifo_busy || decoder_busy || sigma_delta_busy || compactor_busy || queue_busy
                   || word_valid || down_start || down_count != '0;
    end
  end

endmodule
