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
  output logic [CODE_W+55:0]     op_data,
  output logic [2:0]             op_offset,
  output logic                   op_row_done,
  output logic                   op_in_region,
  output logic [1:0]             op_row,
  output logic [7:0]             op_index,
  output logic                   op_mark_code,
  output logic [1:0]             op_code_last,
  output logic                   op_mark_list,
  output logic [1:0]             op_list_last
);

  // beat decode
  logic ctx;
  logic is_start;
  logic is_code;
  logic is_list;
  logic is_end;
  logic list_pair;

  assign ctx = beat_kind[2];
  assign is_start = beat_valid && beat_kind[1:0] == BEAT_START;
  assign is_code = beat_valid && beat_kind[1:0] == BEAT_CODE;
  assign is_list = beat_valid && beat_kind[1:0] == BEAT_LIST;
  assign is_end = beat_valid && beat_kind[1:0] == BEAT_END;
  assign list_pair = beat_len[6];

  // code beat bits above code_len are not guaranteed zero
  logic [CODE_W-1:0] len_mask;

  always_comb begin
    for (int b = 0; b < CODE_W; b++) begin
      len_mask[b] = CODE_LEN_W'(b) < beat_len;
    end
  end

  // both contexts are evaluated side by side and the beat's one is picked last
  logic [TW-1:0] ctx_tracker [2];
  logic [15:0]   ctx_size [2];
  logic [6:0]    ctx_errors [2];
  logic          ctx_continued [2];
  logic          ctx_wrapped [2];
  logic          ctx_cap_large [2];
  logic [7:0]    ctx_cap [2];
  logic [15:0]   ctx_bits [2];
  logic [8:0]    ctx_list [2];
  logic [8:0]    ctx_list_length [2];
  logic [8:0]    ctx_triangles [2];
  logic [3:0]    ctx_end_flags [2];
  logic          ctx_in_region [2];
  logic          ctx_row_done [2];
  logic [8:0]    ctx_list_next [2];
  logic          ctx_done_by_list [2];
  logic          ctx_done_by_end [2];
  logic          ctx_cut [2];
  logic [15:0]   ctx_written [2];
  logic          ctx_flush [2];
  logic          ctx_mark_code [2];
  logic [1:0]    ctx_code_last [2];
  logic          ctx_mark_list [2];
  logic [1:0]    ctx_list_last [2];

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    logic          here;
    logic          ended;
    logic [15:0]   start_cap;
    logic          start_clk;
    logic          end_clk;
    logic [TW-1:0] tracker;
    logic [15:0]   size;
    logic [6:0]    errors;
    logic          continued;
    logic          wrapped;
    logic          cap_large;
    logic [7:0]    cap;
    logic [8:0]    triangles;
    logic [8:0]    list_length;
    logic [3:0]    end_flags;

    assign here = ctx == 1'(c);

    // position in the code stream and the list
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_bits[c] <= '0;
        ctx_list[c] <= '0;
        ended <= 1'b0;
      end else if (here) begin
        if (is_start) begin
          ctx_bits[c] <= '0;
          ctx_list[c] <= '0;
          ended <= 1'b0;
        end
        if (is_code) begin
          ctx_bits[c] <= ctx_bits[c] + 16'(beat_len);
        end
        if (is_list) begin
          ctx_list[c] <= ctx_list_next[c];
        end
        if (is_end) begin
          ended <= 1'b1;
        end
      end
    end

    assign ctx_row_done[c] = {1'b0, ctx_bits[c][5:0]} + beat_len > 7'd63;
    assign ctx_in_region[c] = ctx_cap_large[c] || ctx_bits[c][15:8] < ctx_cap[c];
    assign ctx_list_next[c] = ctx_list[c] + (list_pair ? 9'd2 : 9'd1);
    assign ctx_done_by_list[c] = ended && ctx_list_next[c] == ctx_list_length[c];
    assign ctx_done_by_end[c] = ctx_list[c] == beat_data[17:9];

    // op fields for a beat of this context
    assign ctx_flush[c] = is_end && ctx_in_region[c] && ctx_bits[c][5:0] != 6'd0;
    assign ctx_mark_code[c] = ctx_in_region[c] && ((is_code && ctx_row_done[c] && ctx_bits[c][7:6] == 2'd3) || (is_end && ctx_bits[c][7:0] != 8'd0));
    assign ctx_code_last[c] = (is_end && ctx_bits[c][5:0] == 6'd0) ? ctx_bits[c][7:6] - 2'd1 : ctx_bits[c][7:6];
    assign ctx_mark_list[c] = (is_list && (ctx_list_next[c][2:0] == 3'd0 || ctx_done_by_list[c])) || (is_end && ctx_done_by_end[c] && ctx_list[c][2:0] != 3'd0);
    assign ctx_list_last[c] = is_list ? 2'((ctx_list_next[c][2:0] - 3'd1) >> 1) : 2'((ctx_list[c][2:0] - 3'd1) >> 1);

    // bits written once the stream has ended
    assign ctx_cut[c] = !ctx_cap_large[c] && (ctx_bits[c][15:8] > ctx_cap[c] || (ctx_bits[c][15:8] == ctx_cap[c] && ctx_bits[c][7:0] != 8'd0));
    assign ctx_written[c] = ctx_cut[c] ? {ctx_cap[c], 8'd0} : ctx_bits[c];

    // fields of the start beat
    assign start_cap = beat_data[49:34] - 16'(CODE_WORD0);

    pbc_clock_gate u_start_gate (
      .clk(clk),
      .enable(is_start && here),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk) begin
      tracker <= free_tracker;
      size <= beat_data[49:34];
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

    // fields of the end beat
    pbc_clock_gate u_end_gate (
      .clk(clk),
      .enable(is_end && here),
      .scan_en(scan_en),
      .gated_clk(end_clk)
    );

    always_ff @(posedge end_clk) begin
      triangles <= beat_data[8:0];
      list_length <= beat_data[17:9];
      end_flags <= beat_data[21:18];
    end

    assign ctx_triangles[c] = triangles;
    assign ctx_list_length[c] = list_length;
    assign ctx_end_flags[c] = end_flags;
  end

  // the beat's context
  logic [15:0] bits;
  logic [8:1]  list_count;
  logic        done_by_list;
  logic        done_by_end;

  assign bits = ctx_bits[ctx];
  assign list_count = ctx_list[ctx][8:1];
  assign done_by_list = is_list && ctx_done_by_list[ctx];
  assign done_by_end = is_end && ctx_done_by_end[ctx];

  assign tracker_alloc = is_start;
  assign tracker_base = beat_data[ADDR_W-1:0];

  // the header row is built a cycle after completion, from the stored fields
  logic done_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_push <= 1'b0;
    end else begin
      header_push <= done_by_list || done_by_end;
    end
  end

  always_ff @(posedge clk) begin
    done_ctx <= ctx;
  end

  assign header_tracker = ctx_tracker[done_ctx];
  assign header_row = {
    ctx_size[done_ctx],
    ctx_errors[done_ctx],
    ctx_end_flags[done_ctx][3:1],
    ctx_cut[done_ctx],
    ctx_wrapped[done_ctx],
    ctx_end_flags[done_ctx][0],
    ctx_continued[done_ctx],
    ctx_written[done_ctx],
    ctx_list_length[done_ctx],
    ctx_triangles[done_ctx]
  };

  // byte part of the alignment, the bit part follows in the bit packer
  logic [CODE_W+55:0] byte_shifted;

  assign byte_shifted = {56'd0, beat_data & len_mask} << {bits[5:3], 3'd0};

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
    op_flush <= ctx_flush[ctx];
    op_offset <= bits[2:0];
    op_row_done <= ctx_row_done[ctx];
    op_in_region <= ctx_in_region[ctx];
    op_mark_code <= ctx_mark_code[ctx];
    op_code_last <= ctx_code_last[ctx];
    op_mark_list <= ctx_mark_list[ctx];
    op_list_last <= ctx_list_last[ctx];
    if (is_list) begin
      op_data <= {56'd0, list_pair ? beat_data : {32'd0, beat_data[31:0]}};
      op_row <= list_count[2:1];
      op_index <= {2'd0, list_count[8:3]};
    end else begin
      op_data <= is_code ? byte_shifted : '0;
      op_row <= bits[7:6];
      op_index <= bits[15:8];
    end
  end

endmodule
