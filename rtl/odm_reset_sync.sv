module odm_reset_sync
  import odm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_hold
);

  localparam int STRETCH_W = $clog2(RESET_STRETCH + 1);

  logic                 reset_n_sync;
  logic [STRETCH_W-1:0] stretch;

  odm_sync u_sync (
    .clk      (clk),
    .async_in (reset_n),
    .sync_out (reset_n_sync)
  );

  assign reset = !reset_n_sync;

  // reset_hold stays up for RESET_STRETCH cycles after reset falls
  always_ff @(posedge clk) begin
    if (!reset_n_sync) begin
      stretch <= STRETCH_W'(RESET_STRETCH);
    end else if (stretch != '0) begin
      stretch <= stretch - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_hold <= !reset_n_sync || (stretch != '0);
  end

endmodule
