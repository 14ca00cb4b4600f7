module odm_sram_128x64 (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  // whole words only
  logic [63:0] write_mask;

  assign write_mask = '1;

  fakeregfile_128x64 u_macro_high (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rdata_out (read_data[127:64])
  );

  fakeregfile_128x64 u_macro_low (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rdata_out (read_data[63:0])
  );

endmodule
