module odm_cdc_fifo
  import odm_pkg::*;
(
  input  logic              write_clk,
  input  logic              write_reset,
  input  logic              write_valid,
  input  logic [WORD_W+3:0] write_entry,
  input  logic              read_clk,
  input  logic              read_reset,
  input  logic              read_flush,
  output logic              read_valid,
  output logic [WORD_W+3:0] read_entry,
  output logic              busy
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = 4;

  logic [WORD_W+3:0] storage [DEPTH];

  logic [POINTER_W-1:0] write_count;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_gray_seen;
  logic [DEPTH-1:0]     write_select;
  logic [POINTER_W-1:0] read_count;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_seen;

  logic                 full;
  logic                 write_go;
  logic [POINTER_W-1:0] write_next;
  logic                 available;
  logic                 read_go;
  logic [POINTER_W-1:0] read_next;

  // pointer crossings
  odm_sync #(.WIDTH(POINTER_W)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  odm_sync #(.WIDTH(POINTER_W)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // write side
  assign full = write_gray == {~read_gray_seen[POINTER_W-1 -: 2], read_gray_seen[POINTER_W-3:0]};
  assign write_go = write_valid && !full && !write_reset;
  assign write_next = write_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_count <= '0;
      write_gray <= '0;
      write_select <= DEPTH'(1);
    end else if (write_go) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // one-hot select, so each entry enable is a single gate behind flops
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge write_clk) begin
      if (write_go && write_select[i]) begin
        storage[i] <= write_entry;
      end
    end
  end

  // The check starts once a reset has acted. The start value serves only
  // simulation, which may begin from a random state; synthesis drops this flop.
  logic checking = 1'b0;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_reset && checking) begin
      assert (!(write_valid && full));
    end
  end

  // read side, one entry a cycle
  // a flush reads and discards, so the read pointer still moves one gray step at a time
  assign available = read_gray != write_gray_seen;
  assign read_go = available && !read_reset;
  assign read_next = read_count + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go && !read_flush;
      if (read_go) begin
        read_count <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_go) begin
      read_entry <= storage[read_count[POINTER_W-2:0]];
    end
  end

  assign busy = available || read_valid;

endmodule
