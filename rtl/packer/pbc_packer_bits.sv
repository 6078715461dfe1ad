module pbc_packer_bits
  import pbc_pkg::*;
#(
  parameter int TW = 4,
  parameter int SW = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // work from the context stage
  input  logic              op_valid,
  input  logic              op_ctx,
  input  logic [TW-1:0]     op_tracker,
  input  logic              op_start,
  input  logic              op_code,
  input  logic              op_list,
  input  logic              op_flush,
  input  logic [CODE_W+55:0] op_data,
  input  logic [2:0]        op_offset,
  input  logic              op_row_done,
  input  logic              op_in_region,
  input  logic [1:0]        op_row,
  input  logic [7:0]        op_index,
  input  logic              op_mark_code,
  input  logic [1:0]        op_code_last,
  input  logic              op_mark_list,
  input  logic [1:0]        op_list_last,

  // staging slots
  input  logic [SW-1:0]     free_slot,
  output logic              alloc,
  output logic [TW-1:0]     alloc_tracker,
  output logic [8:0]        alloc_word,

  // staging write, one row per cycle
  output logic              stage_write,
  output logic [SW+1:0]     stage_write_addr,
  output logic [63:0]       stage_write_data,

  // completed words, applied with the write
  output logic              mark_code,
  output logic [SW-1:0]     mark_code_slot,
  output logic [1:0]        mark_code_last,
  output logic              mark_list,
  output logic [SW-1:0]     mark_list_slot,
  output logic [1:0]        mark_list_last
);

  logic [63:0]   partial [2];
  logic          code_open [2];
  logic [SW-1:0] code_slot [2];
  logic          list_open [2];
  logic [SW-1:0] list_slot [2];

  // bit part of the alignment
  logic [126:0] shifted;
  logic [63:0]  merged;

  assign shifted = {7'd0, op_data} << op_offset;
  assign merged = partial[op_ctx] | shifted[63:0];

  // row and slot of this op
  logic          write_code;
  logic          write_list;
  logic          write_any;
  logic          stream_open;
  logic [SW-1:0] stream_slot;
  logic [SW-1:0] write_slot;

  assign write_code = op_valid && (op_flush || (op_code && op_row_done && op_in_region));
  assign write_list = op_valid && op_list;
  assign write_any = write_code || write_list;
  assign stream_open = op_list ? list_open[op_ctx] : code_open[op_ctx];
  assign stream_slot = op_list ? list_slot[op_ctx] : code_slot[op_ctx];
  assign write_slot = stream_open ? stream_slot : free_slot;

  assign alloc = write_any && !stream_open;
  assign alloc_tracker = op_tracker;
  assign alloc_word = op_list ? 9'(op_index) + 9'd1 : 9'(op_index) + 9'(CODE_WORD0);

  // partial rows and open slots
  for (genvar c = 0; c < 2; c++) begin : g_ctx
    logic        here;
    logic        partial_clk;
    logic [63:0] bits;

    assign here = op_valid && op_ctx == 1'(c);

    pbc_clock_gate u_partial_gate (
      .clk(clk),
      .enable(here && (op_start || op_code)),
      .scan_en(scan_en),
      .gated_clk(partial_clk)
    );

    // a start clears the row, because a cut stream leaves bits behind
    always_ff @(posedge partial_clk) begin
      if (op_start) begin
        bits <= '0;
      end else if (op_row_done) begin
        bits <= {1'b0, shifted[126:64]};
      end else begin
        bits <= merged;
      end
    end

    assign partial[c] = bits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        code_open[c] <= 1'b0;
        list_open[c] <= 1'b0;
      end else if (here) begin
        if (op_mark_code) begin
          code_open[c] <= 1'b0;
        end else if (write_code) begin
          code_open[c] <= 1'b1;
        end
        if (op_mark_list) begin
          list_open[c] <= 1'b0;
        end else if (write_list) begin
          list_open[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (here && write_code) begin
        code_slot[c] <= write_slot;
      end
      if (here && write_list) begin
        list_slot[c] <= write_slot;
      end
    end
  end

  // staging write and word marks, one cycle later
  logic row_clk;

  pbc_clock_gate u_row_gate (
    .clk(clk),
    .enable(write_any),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    stage_write_addr <= {write_slot, op_row};
    stage_write_data <= op_list ? op_data[63:0] : merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      mark_code <= 1'b0;
      mark_list <= 1'b0;
    end else begin
      stage_write <= write_any;
      mark_code <= op_valid && op_mark_code;
      mark_list <= op_valid && op_mark_list;
    end
  end

  always_ff @(posedge clk) begin
    mark_code_slot <= write_code ? write_slot : code_slot[op_ctx];
    mark_code_last <= op_code_last;
    mark_list_slot <= write_list ? write_slot : list_slot[op_ctx];
    mark_list_last <= op_list_last;
  end

endmodule
