module odm_line_monitor (
  input  logic clk,
  input  logic reset,
  input  logic line_valid,
  input  logic line_frame,
  output logic active
);

  localparam int TIMEOUT = 4096;
  localparam int COUNT_W = $clog2(TIMEOUT);

  logic               valid_q;
  logic               frame_q;
  logic [COUNT_W-1:0] idle_count;

  always_ff @(posedge clk) begin
    valid_q <= line_valid;
    frame_q <= line_frame;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      idle_count <= '0;
    end else if (valid_q && frame_q) begin
      active     <= 1'b1;
      idle_count <= '0;
    end else if (active) begin
      if (idle_count == COUNT_W'(TIMEOUT - 1)) begin
        active <= 1'b0;
      end
      idle_count <= idle_count + 1'b1;
    end
  end

endmodule
