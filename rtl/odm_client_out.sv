module odm_client_out
  import odm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 beat_valid,
  input  logic [2*BLOCK_W-1:0] beat_data,
  input  logic [$clog2(TRIBUTARIES)-1:0] beat_tributary,
  input  logic                 beat_empty,
  input  logic                 read_issue,
  input  logic                 flush,
  input  logic                 credit_return,
  output logic                 read_credit,
  output logic                 flush_credit,
  output logic                 cli_valid,
  input  logic                 cli_ready,
  output logic [2*BLOCK_W-1:0] cli_data,
  output logic [TRIB_W-1:0]    cli_tag,
  output logic                 cli_empty,
  output logic                 busy
);

  // the FIFO and the output register hold every beat that a credit allows
  localparam int DEPTH = 6;
  localparam int POINTER_W = 3;
  localparam int CREDITS = DEPTH + 1;
  localparam int CREDIT_W = 4;
  localparam int INDEX_W = $clog2(TRIBUTARIES);
  localparam int ENTRY_W = 2 * BLOCK_W + INDEX_W + 1;

  // credits, with a lone block and a returned credit counted a cycle late
  logic [CREDIT_W-1:0] credit;
  logic                flush_late;
  logic                return_late;
  logic                transfer;

  assign transfer = cli_valid && cli_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDIT_W'(CREDITS);
      flush_late <= 1'b0;
      return_late <= 1'b0;
    end else begin
      credit <= credit + CREDIT_W'(return_late) + CREDIT_W'(transfer) - CREDIT_W'(read_issue) - CREDIT_W'(flush_late);
      flush_late <= flush;
      return_late <= credit_return;
    end
  end

  // a lone block takes only a credit that the read side leaves
  assign read_credit = credit > CREDIT_W'(1) || (credit == CREDIT_W'(1) && !flush_late);
  assign flush_credit = credit > CREDIT_W'(2) || (credit == CREDIT_W'(2) && !(flush_late && read_issue)) || (credit == CREDIT_W'(1) && !flush_late && !read_issue);

  // entries written whenever a beat arrives, so that cli_ready reaches no entry
  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [CREDIT_W-1:0]  fill;
  logic                 fifo_empty;
  logic                 output_load;
  logic                 bypass;
  logic                 push;
  logic                 pop;
  logic [ENTRY_W-1:0]   beat_entry;

  assign beat_entry = {beat_empty, beat_tributary, beat_data};
  assign fifo_empty = fill == '0;
  assign output_load = !cli_valid || cli_ready;
  assign bypass = output_load && fifo_empty;
  assign push = beat_valid && !bypass;
  assign pop = output_load && !fifo_empty;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entries[write_pointer] <= beat_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + POINTER_W'(1);
      end
      fill <= fill + CREDIT_W'(push) - CREDIT_W'(pop);
    end
  end

  // output register
  logic [ENTRY_W-1:0] head_entry;
  logic [ENTRY_W-1:0] output_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entries[i] & {ENTRY_W{read_pointer == POINTER_W'(i)}});
    end
  end

  assign output_entry = fifo_empty ? beat_entry : head_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      cli_valid <= 1'b0;
    end else if (output_load) begin
      cli_valid <= !fifo_empty || beat_valid;
    end
  end

  logic [INDEX_W-1:0] output_index;

  always_ff @(posedge clk) begin
    if (output_load) begin
      {cli_empty, output_index, cli_data} <= output_entry;
    end
  end

  assign cli_tag = TRIB_W'(output_index);

  assign busy = cli_valid || !fifo_empty;

  // The check starts once a reset has acted. The start value serves only
  // simulation, which may begin from a random state; synthesis drops this flop.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // storage and credits must agree
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && fill == CREDIT_W'(DEPTH) && !pop));
      assert (credit <= CREDIT_W'(CREDITS));
    end
  end

endmodule
