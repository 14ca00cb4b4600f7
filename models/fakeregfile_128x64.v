module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= {64{1'bx}};
  end

  // read port, output held between reads
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
