module pbc_packer_context
  import pbc_pkg::*;
#(
  parameter int TW = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // beat from the port register
  input  logic                   beat_valid,
  input  logic [CODE_W-1:0]      beat_data,
  input  logic [CODE_LEN_W-1:0]  beat_len,
  input  logic [CODE_KIND_W-1:0] beat_kind,

  // block trackers
  input  logic [TW-1:0]          free_tracker,
  output logic                   tracker_alloc,
  output logic [ADDR_W-1:0]      tracker_base,

  // completed block
  output logic                   header_push,
  output logic [TW-1:0]          header_tracker,
  output logic [63:0]            header_row,

  // work for the bit packer
  output logic                   op_valid,
  output logic                   op_ctx,
  output logic [TW-1:0]          op_tracker,
  output logic                   op_start,
  output logic                   op_code,
  output logic                   op_list,
  output logic                   op_flush,
  output logic [CODE_W-1:0]      op_data,
  output logic [5:0]             op_offset,
  output logic                   op_row_done,
  output logic                   op_keep,
  output logic [1:0]             op_row,
  output logic [8:0]             op_word,
  output logic                   op_mark_code,
  output logic [1:0]             op_code_last,
  output logic                   op_mark_list,
  output logic [1:0]             op_list_last
);

  // per context state
  logic [TW-1:0] ctx_tracker [2];
  logic [15:0]   ctx_size [2];
  logic [6:0]    ctx_errors [2];
  logic          ctx_continued [2];
  logic          ctx_wrapped [2];
  logic          ctx_cap_large [2];
  logic [7:0]    ctx_cap [2];
  logic [15:0]   ctx_bits [2];
  logic [8:0]    ctx_list [2];
  logic          ctx_ended [2];
  logic [8:0]    ctx_triangles [2];
  logic [8:0]    ctx_list_length [2];
  logic [3:0]    ctx_end_flags [2];
  logic [15:0]   ctx_written [2];
  logic          ctx_cut [2];

  // beat decode
  logic ctx;
  logic is_start;
  logic is_code;
  logic is_list;
  logic is_end;

  assign ctx = beat_kind[2];
  assign is_start = beat_valid && beat_kind[1:0] == BEAT_START;
  assign is_code = beat_valid && beat_kind[1:0] == BEAT_CODE;
  assign is_list = beat_valid && beat_kind[1:0] == BEAT_LIST;
  assign is_end = beat_valid && beat_kind[1:0] == BEAT_END;

  // start fields
  logic [15:0] start_size;
  logic [15:0] start_cap;

  assign start_size = beat_data[49:34];
  assign start_cap = start_size - 16'(CODE_WORD0);

  // code position
  logic [15:0] bits;
  logic [7:0]  word_index;
  logic [6:0]  row_fill;
  logic        row_done;
  logic        in_region;

  assign bits = ctx_bits[ctx];
  assign word_index = bits[15:8];
  assign row_fill = {1'b0, bits[5:0]} + beat_len;
  assign row_done = row_fill[6];
  assign in_region = ctx_cap_large[ctx] || word_index < ctx_cap[ctx];

  // code beat bits above code_len are not guaranteed zero
  logic [CODE_W-1:0] len_mask;

  always_comb begin
    for (int b = 0; b < CODE_W; b++) begin
      len_mask[b] = CODE_LEN_W'(b) < beat_len;
    end
  end

  // list position
  logic [8:0] list_count;
  logic       list_pair;
  logic [8:0] list_next;

  assign list_count = ctx_list[ctx];
  assign list_pair = beat_len[6];
  assign list_next = list_count + (list_pair ? 9'd2 : 9'd1);

  // block end
  logic [8:0]  end_list_length;
  logic        cut;
  logic [15:0] written;

  assign end_list_length = beat_data[17:9];
  assign cut = !ctx_cap_large[ctx] && (word_index > ctx_cap[ctx] || (word_index == ctx_cap[ctx] && bits[7:0] != 8'd0));
  assign written = cut ? {ctx_cap[ctx], 8'd0} : bits;

  // completion by the end beat or by the last list beat
  logic list_done_at_end;
  logic list_done_at_list;

  assign list_done_at_end = is_end && list_count == end_list_length;
  assign list_done_at_list = is_list && ctx_ended[ctx] && list_next == ctx_list_length[ctx];

  assign tracker_alloc = is_start;
  assign tracker_base = beat_data[ADDR_W-1:0];
  assign header_push = list_done_at_end || list_done_at_list;
  assign header_tracker = ctx_tracker[ctx];

  always_comb begin
    if (is_end) begin
      header_row = {ctx_size[ctx], ctx_errors[ctx], beat_data[21:19], cut, ctx_wrapped[ctx], beat_data[18], ctx_continued[ctx], written, beat_data[17:0]};
    end else begin
      header_row = {ctx_size[ctx], ctx_errors[ctx], ctx_end_flags[ctx][3:1], ctx_cut[ctx], ctx_wrapped[ctx], ctx_end_flags[ctx][0], ctx_continued[ctx], ctx_written[ctx], ctx_list_length[ctx], ctx_triangles[ctx]};
    end
  end

  // context registers
  for (genvar c = 0; c < 2; c++) begin : g_ctx
    logic start_here;
    logic end_here;
    logic start_clk;
    logic end_clk;

    assign start_here = is_start && ctx == 1'(c);
    assign end_here = is_end && ctx == 1'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_bits[c] <= '0;
        ctx_list[c] <= '0;
        ctx_ended[c] <= 1'b0;
      end else if (start_here) begin
        ctx_bits[c] <= '0;
        ctx_list[c] <= '0;
        ctx_ended[c] <= 1'b0;
      end else if (ctx == 1'(c)) begin
        if (is_code) begin
          ctx_bits[c] <= bits + 16'(beat_len);
        end
        if (is_list) begin
          ctx_list[c] <= list_next;
        end
        if (is_end) begin
          ctx_ended[c] <= 1'b1;
        end
      end
    end

    pbc_clock_gate u_start_gate (
      .clk(clk),
      .enable(start_here),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    logic [TW-1:0] tracker;
    logic [15:0]   size;
    logic [6:0]    errors;
    logic          continued;
    logic          wrapped;
    logic          cap_large;
    logic [7:0]    cap;

    always_ff @(posedge start_clk) begin
      tracker <= free_tracker;
      size <= start_size;
      errors <= beat_data[58:52];
      continued <= beat_data[50];
      wrapped <= beat_data[51];
      cap_large <= start_cap[15:8] != 8'd0;
      cap <= start_cap[7:0];
    end

    assign ctx_tracker[c] = tracker;
    assign ctx_size[c] = size;
    assign ctx_errors[c] = errors;
    assign ctx_continued[c] = continued;
    assign ctx_wrapped[c] = wrapped;
    assign ctx_cap_large[c] = cap_large;
    assign ctx_cap[c] = cap;

    pbc_clock_gate u_end_gate (
      .clk(clk),
      .enable(end_here),
      .scan_en(scan_en),
      .gated_clk(end_clk)
    );

    logic [8:0]  triangles;
    logic [8:0]  list_length;
    logic [3:0]  end_flags;
    logic [15:0] written_bits;
    logic        was_cut;

    always_ff @(posedge end_clk) begin
      triangles <= beat_data[8:0];
      list_length <= end_list_length;
      end_flags <= beat_data[21:18];
      written_bits <= written;
      was_cut <= cut;
    end

    assign ctx_triangles[c] = triangles;
    assign ctx_list_length[c] = list_length;
    assign ctx_end_flags[c] = end_flags;
    assign ctx_written[c] = written_bits;
    assign ctx_cut[c] = was_cut;
  end

  // op register
  logic op_clk;

  pbc_clock_gate u_op_gate (
    .clk(clk),
    .enable(beat_valid),
    .scan_en(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= beat_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    op_ctx <= ctx;
    op_tracker <= ctx_tracker[ctx];
    op_start <= is_start;
    op_code <= is_code;
    op_list <= is_list;
    op_flush <= is_end && in_region && bits[5:0] != 6'd0;
    op_offset <= bits[5:0];
    op_row_done <= row_done;
    op_keep <= in_region;
    op_mark_code <= in_region && ((is_code && row_done && bits[7:6] == 2'd3) || (is_end && bits[7:0] != 8'd0));
    op_code_last <= (is_end && bits[5:0] == 6'd0) ? bits[7:6] - 2'd1 : bits[7:6];
    op_mark_list <= (is_list && (list_next[2:0] == 3'd0 || list_done_at_list)) || (list_done_at_end && list_count[2:0] != 3'd0);
    op_list_last <= is_list ? 2'((list_next[2:0] - 3'd1) >> 1) : 2'((list_count[2:0] - 3'd1) >> 1);
    if (is_list) begin
      op_data <= list_pair ? beat_data : {32'd0, beat_data[31:0]};
      op_row <= list_count[2:1];
      op_word <= 9'd1 + 9'(list_count[8:3]);
    end else begin
      op_data <= is_code ? (beat_data & len_mask) : '0;
      op_row <= bits[7:6];
      op_word <= 9'(CODE_WORD0) + 9'(word_index);
    end
  end

endmodule
