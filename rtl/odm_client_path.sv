module odm_client_path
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
  output logic                        cli_valid,
  input  logic                        cli_ready,
  output logic [2*BLOCK_W-1:0]        cli_data,
  output logic [TRIB_W-1:0]           cli_tag,
  output logic                        cli_empty,
  output logic                        busy,
  output logic [TRIBUTARIES-1:0]      block_locked,
  output logic [TRIBUTARIES-1:0]      overflow_toggle
);

  // buffer
  logic                   sram_write_enable;
  logic [6:0]             sram_write_address;
  logic [WORD_W-1:0]      sram_write_data;
  logic                   sram_read_enable;
  logic [6:0]             sram_read_address;
  logic [WORD_W-1:0]      sram_read_data;
  logic                   read_credit;
  logic                   read_issue;
  logic                   read_valid;
  logic [TRIBUTARIES-1:0] read_select;
  logic                   read_mark;
  logic [WORD_W-1:0]      read_data;
  logic [TRIBUTARIES-1:0] trib_drained;
  logic                   buffer_busy;

  odm_buffer u_buffer (
    .clk                (clk),
    .reset              (reset),
    .trib_enable        (trib_enable),
    .trib_region        (trib_region),
    .word_valid         (word_valid),
    .word_tributary     (word_tributary),
    .word_restart       (word_restart),
    .word_data          (word_data),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .sram_read_enable   (sram_read_enable),
    .sram_read_address  (sram_read_address),
    .sram_read_data     (sram_read_data),
    .read_credit        (read_credit),
    .read_issue         (read_issue),
    .read_valid         (read_valid),
    .read_select        (read_select),
    .read_mark          (read_mark),
    .read_data          (read_data),
    .trib_drained       (trib_drained),
    .overflow_toggle    (overflow_toggle),
    .busy               (buffer_busy)
  );

  odm_sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (sram_read_data)
  );

  // block lock
  logic                   sync_valid;
  logic [TRIBUTARIES-1:0] sync_select;
  logic                   sync_lost;
  logic [1:0]             sync_block_valid;
  logic [1:0]             sync_block_first;
  logic [2*BLOCK_W-1:0]   sync_block_data;
  logic [TRIBUTARIES-1:0] trib_in_flight;

  odm_block_sync u_block_sync (
    .clk             (clk),
    .reset           (reset),
    .trib_enable     (trib_enable),
    .trib_drained    (trib_drained),
    .word_valid      (read_valid),
    .word_select     (read_select),
    .word_mark       (read_mark),
    .word_data       (read_data),
    .block_locked    (block_locked),
    .trib_in_flight  (trib_in_flight),
    .out_valid       (sync_valid),
    .out_select      (sync_select),
    .out_lost        (sync_lost),
    .out_block_valid (sync_block_valid),
    .out_block_first (sync_block_first),
    .out_block_data  (sync_block_data)
  );

  // descrambling
  logic                   plain_valid;
  logic [TRIBUTARIES-1:0] plain_select;
  logic                   plain_lost;
  logic [1:0]             plain_block_valid;
  logic [2*BLOCK_W-1:0]   plain_block_data;

  odm_descrambler u_descrambler (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (sync_valid),
    .in_select       (sync_select),
    .in_lost         (sync_lost),
    .in_block_valid  (sync_block_valid),
    .in_block_first  (sync_block_first),
    .in_block_data   (sync_block_data),
    .out_valid       (plain_valid),
    .out_select      (plain_select),
    .out_lost        (plain_lost),
    .out_block_valid (plain_block_valid),
    .out_block_data  (plain_block_data)
  );

  // idle removal and pairing
  logic                 flush;
  logic                 flush_credit;
  logic                 credit_return;
  logic                 beat_valid;
  logic [2*BLOCK_W-1:0] beat_data;
  logic [$clog2(TRIBUTARIES)-1:0] beat_tributary;
  logic                 beat_empty;
  logic                 fill_busy;

  odm_fill_remove u_fill_remove (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (plain_valid),
    .in_select      (plain_select),
    .in_lost        (plain_lost),
    .in_block_valid (plain_block_valid),
    .in_block_data  (plain_block_data),
    .trib_drained   (trib_drained),
    .trib_in_flight (trib_in_flight),
    .flush_credit   (flush_credit),
    .flush          (flush),
    .credit_return  (credit_return),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tributary (beat_tributary),
    .beat_empty     (beat_empty),
    .busy           (fill_busy)
  );

  // client stream
  logic output_busy;

  odm_client_out u_client_out (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tributary (beat_tributary),
    .beat_empty     (beat_empty),
    .read_issue     (read_issue),
    .flush          (flush),
    .credit_return  (credit_return),
    .read_credit    (read_credit),
    .flush_credit   (flush_credit),
    .cli_valid      (cli_valid),
    .cli_ready      (cli_ready),
    .cli_data       (cli_data),
    .cli_tag        (cli_tag),
    .cli_empty      (cli_empty),
    .busy           (output_busy)
  );

  // every valid bit of the region, from flops
  assign busy = buffer_busy || sync_valid || plain_valid || fill_busy || output_busy;

endmodule
