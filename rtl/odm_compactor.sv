module odm_compactor
  import odm_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [TRIBUTARIES-1:0]       trib_enable,
  input  logic                         byte_valid,
  input  logic [WORD_W-1:0]            byte_data,
  input  logic [TRIB_W*WORD_BYTES-1:0] byte_owner,
  input  logic [WORD_BYTES-1:0]        byte_take,
  input  logic [TRIBUTARIES-1:0]       byte_restart,
  output logic [TRIBUTARIES-1:0]       pack_valid,
  output logic [WORD_W*TRIBUTARIES-1:0] pack_data,
  output logic [TRIBUTARIES-1:0]       pack_restart,
  output logic [TRIBUTARIES-1:0]       trib_aligned,
  output logic [TRIBUTARIES-1:0]       align_loss,
  output logic                         busy
);

  // bytes in stream order, byte 0 lowest
  logic [WORD_W-1:0]     stream_data;
  logic [WORD_BYTES-1:0] is_f6;
  logic [WORD_BYTES-1:0] is_28;

  always_comb begin
    for (int p = 0; p < WORD_BYTES; p++) begin
      stream_data[8*p +: 8] = byte_data[WORD_W-1-8*p -: 8];
      is_f6[p] = stream_data[8*p +: 8] == 8'hF6;
      is_28[p] = stream_data[8*p +: 8] == 8'h28;
    end
  end

  // plans and packed signal flags of each context
  logic [TRIBUTARIES-1:0][WORD_BYTES-1:0]   take;
  logic [TRIBUTARIES-1:0][41:0]             plan;
  logic [TRIBUTARIES-1:0][4:0]              count;
  logic [TRIBUTARIES-1:0][WORD_BYTES-1:0]   packed_f6;
  logic [TRIBUTARIES-1:0][WORD_BYTES-1:0]   packed_28;

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : planner
    logic [2*WORD_BYTES-1:0] marks;
    logic [2*WORD_BYTES-1:0] packed_marks;

    always_comb begin
      for (int p = 0; p < WORD_BYTES; p++) begin
        take[t][p] = byte_valid && byte_take[p] && byte_owner[TRIB_W*p +: TRIB_W] == TRIB_W'(t);
        marks[2*p +: 2] = {is_28[p], is_f6[p]};
        packed_f6[t][p] = packed_marks[2*p];
        packed_28[t][p] = packed_marks[2*p+1];
      end
    end

    odm_compactor_plan u_plan (
      .take  (take[t]),
      .plan  (plan[t]),
      .count (count[t])
    );

    odm_compactor_network #(
      .WIDTH (2)
    ) u_marks (
      .data_in  (marks),
      .plan     (plan[t]),
      .rotate   (4'd0),
      .data_out (packed_marks)
    );
  end

  logic                                   c1_valid;
  logic [TRIBUTARIES-1:0]                 c1_restart;
  logic [WORD_W-1:0]                      c1_data;
  logic [TRIBUTARIES-1:0][41:0]           c1_plan;
  logic [TRIBUTARIES-1:0][4:0]            c1_count;
  logic [TRIBUTARIES-1:0][WORD_BYTES-1:0] c1_f6;
  logic [TRIBUTARIES-1:0][WORD_BYTES-1:0] c1_28;
  logic                                   c2_valid;
  logic [WORD_W-1:0]                      c2_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c1_restart <= '0;
      c1_count <= '0;
      c2_valid <= 1'b0;
    end else begin
      c1_valid <= byte_valid;
      c1_restart <= byte_restart;
      c1_count <= count;
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_data <= stream_data;
    c1_plan <= plan;
    c1_f6 <= packed_f6;
    c1_28 <= packed_28;
    c2_data <= c1_data;
  end

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : contexts
    odm_compactor_context u_context (
      .clk          (clk),
      .reset        (reset),
      .enable       (trib_enable[t]),
      .restart      (c1_restart[t]),
      .count        (c1_count[t]),
      .stream_f6    (c1_f6[t]),
      .stream_28    (c1_28[t]),
      .plan         (c1_plan[t]),
      .word_in      (c2_data),
      .pack_valid   (pack_valid[t]),
      .pack_data    (pack_data[WORD_W*t +: WORD_W]),
      .pack_restart (pack_restart[t]),
      .aligned      (trib_aligned[t]),
      .align_loss   (align_loss[t])
    );
  end

  assign busy = c1_valid || c2_valid || (|c1_restart) || (|pack_valid);

endmodule
