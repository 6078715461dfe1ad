module pbc_lane_output
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  e5_valid,
  input  logic                  e5_start,
  input  logic                  e5_code,
  input  logic                  e5_two,
  input  logic                  e5_end,
  input  logic                  e5_ctx,
  input  logic [99:0]           e5_plain,
  input  logic [6:0]            e5_plain_length,
  input  logic [46:0]           e5_reused,
  input  logic [5:0]            e5_reused_length,
  input  logic                  e5_reuse,
  input  logic                  e5_swap,
  input  logic [21:0]           e5_summary,

  input  logic                  start_issue,
  input  logic                  start_ctx,
  input  logic [58:0]           start_fields,

  input  logic                  list_valid,
  input  logic [63:0]           list_data,
  input  logic [6:0]            list_length,
  input  logic                  list_ctx,
  input  logic                  list_last,
  output logic                  list_taken,
  input  logic                  ending,

  input  logic                  credit,
  output logic                  code_valid,
  output logic [CODE_W-1:0]     code_data,
  output logic [CODE_LEN_W-1:0] code_len,
  output logic [CODE_KIND_W-1:0] code_kind,

  output logic [2:0]            backlog,
  output logic                  stall,
  output logic [1:0]            busy,
  output logic [1:0]            start_sent,
  output logic [1:0]            first_codes
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        ctx;
    logic [99:0] data;
    logic [6:0]  length;
    logic [21:0] summary;
  } record_t;

  // parts still owed by a record: start beat, code, end beat
  localparam int START = 0;
  localparam int CODE = 1;
  localparam int END = 2;

  record_t     incoming;
  logic [2:0]  incoming_owed;
  logic [99:0] reused_data;

  assign reused_data = {53'b0, e5_reused[46:14], e5_swap, e5_reused[12:0]};
  assign incoming = '{ctx: e5_ctx,
                      data: e5_reuse ? reused_data : e5_plain,
                      length: e5_reuse ? {1'b0, e5_reused_length} : e5_plain_length,
                      summary: e5_summary};
  assign incoming_owed = e5_valid ? {e5_end, e5_code, e5_start} : 3'b000;

  // record queue
  record_t    entry [DEPTH];
  logic [2:0] owed [DEPTH];
  logic [1:0] age [DEPTH];
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic [2:0] count;

  // the head is the oldest stored record, or the one arriving now
  logic       stored;
  record_t    head;
  logic [2:0] head_owed;
  logic [1:0] head_age;

  assign stored = count != 3'd0;
  assign head = stored ? entry[read_ptr] : incoming;
  assign head_owed = stored ? owed[read_ptr] : incoming_owed;
  assign head_age = stored ? age[read_ptr] : 2'd0;

  // code bits packed into full beats across triangles. Bits wait in the pack only while a list
  // beat takes the bus and no block end is on its way, so a code beat never leaves later than
  // it would unpacked. Bits that hold a triangle's first code also leave by the time its record
  // is two cycles past stage 5, which keeps the eight-cycle latency.
  logic [99:0] pack_data;
  logic [6:0]  pack_bits;
  logic [1:0]  pack_age;
  logic [1:0]  pack_firsts;
  logic        pack_ctx;
  logic        pack_full;
  logic        pack_due;
  logic        queued_end;
  logic        may_hold;

  logic [4:0] credits;
  logic       can_send;

  always_comb begin
    queued_end = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) < count && owed[2'(read_ptr + i)][END]) begin
        queued_end = 1'b1;
      end
    end
  end

  assign can_send = credits != 5'd0;
  assign pack_full = pack_bits >= 7'd64;
  assign may_hold = list_valid && !ending && !queued_end && !(e5_valid && e5_end);
  assign pack_due = pack_bits != 7'd0 && !pack_full
                    && (!may_hold || (pack_firsts != 2'd0 && pack_age >= 2'd2));

  // a record's code joins the pack behind its bits. An arriving record's code is shifted as a
  // plain and as a reused code, so that the late reuse and swap selects come after the shifter.
  logic         can_join;
  logic [162:0] stored_shifted;
  logic [109:0] reused_shifted;
  logic [162:0] swap_bit;
  logic [162:0] joined;
  logic [7:0]   joined_bits;
  logic         joined_full;
  logic         fills_beat;
  logic         join_send;

  assign can_join = head_owed[CODE] && !head_owed[START] && !pack_full;
  // an empty pack takes a code as it is, and the shifters see zeros, so that they switch only
  // while bits wait in the pack
  logic         shifting;
  logic [99:0]  shift_plain;
  logic [46:0]  shift_reused;

  assign shifting = pack_bits != 7'd0;
  assign shift_plain = shifting ? (stored ? entry[read_ptr].data : e5_plain) : '0;
  assign shift_reused = (shifting && !stored) ? {e5_reused[46:14], 1'b0, e5_reused[12:0]} : '0;
  assign stored_shifted = {63'b0, shift_plain} << pack_bits;
  assign reused_shifted = {63'b0, shift_reused} << pack_bits;
  assign swap_bit = {162'b0, e5_swap} << (pack_bits + 7'd13);
  assign joined = !shifting ? {63'b0, head.data}
                  : {63'b0, pack_data}
                    | ((!stored && e5_reuse) ? ({53'b0, reused_shifted} | swap_bit) : stored_shifted);
  assign joined_bits = pack_bits + head.length;

  // a plain code is never shorter than the reused code of the same triangle, so the send
  // decision of an arriving record takes the plain length and needs no reuse select
  assign joined_full = joined_bits >= 8'd64;
  assign fills_beat = {1'b0, pack_bits} + {1'b0, stored ? entry[read_ptr].length : e5_plain_length}
                      >= 8'd64;
  assign join_send = fills_beat || head_owed[END] || pack_due || !may_hold || head_age >= 2'd2;

  // beat choice: a full pack, a start, a join, a due pack, an end, then a list beat
  logic send_pack;
  logic send_start;
  logic send_join;
  logic hold_join;
  logic send_end;
  logic code_owed;
  logic send_code;
  logic send_list;

  always_comb begin
    send_pack = 1'b0;
    send_start = 1'b0;
    send_join = 1'b0;
    hold_join = 1'b0;
    send_end = 1'b0;
    code_owed = 1'b1;
    if (pack_full) begin
      send_pack = can_send;
    end else if (head_owed[START]) begin
      send_start = can_send;
    end else if (can_join && join_send) begin
      send_join = can_send;
    end else if (can_join) begin
      hold_join = 1'b1;
      code_owed = 1'b0;
    end else if (pack_due) begin
      send_pack = can_send;
    end else if (head_owed == 3'b100 && pack_bits == 7'd0) begin
      send_end = can_send;
    end else begin
      code_owed = 1'b0;
    end
  end

  assign send_code = send_pack || send_start || send_join || send_end;
  assign send_list = !code_owed && list_valid && can_send;
  assign list_taken = send_list;
  assign stall = code_owed && !can_send;

  logic [2:0] owed_after;
  logic       push;
  logic [2:0] push_owed;
  logic       pop;

  always_comb begin
    owed_after = head_owed;
    if (send_start) begin
      owed_after[START] = 1'b0;
    end
    if (send_join || hold_join) begin
      owed_after[CODE] = 1'b0;
    end
    if (send_end) begin
      owed_after[END] = 1'b0;
    end
  end

  assign pop = stored && head_owed != 3'b000 && owed_after == 3'b000;
  assign push = e5_valid && (stored || owed_after != 3'b000);
  assign push_owed = stored ? incoming_owed : owed_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        owed[i] <= 3'b000;
        age[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (age[i] != 2'd3) begin
          age[i] <= age[i] + 2'd1;
        end
      end
      if (stored) begin
        owed[read_ptr] <= owed_after;
      end
      if (push) begin
        owed[write_ptr] <= push_owed;
        age[write_ptr] <= 2'd1;
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == i),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    record_t held;

    always_ff @(posedge entry_clk) begin
      held <= incoming;
    end

    assign entry[i] = held;
  end

  assign backlog = count;

  // pack state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_bits <= '0;
      pack_age <= '0;
      pack_firsts <= '0;
    end else begin
      if (send_join && joined_full) begin
        pack_bits <= joined_bits[6:0] - 7'd64;
        pack_age <= 2'd0;
        pack_firsts <= 2'd0;
      end else if (send_join || (send_pack && !pack_full)) begin
        pack_bits <= 7'd0;
        pack_age <= 2'd0;
        pack_firsts <= 2'd0;
      end else if (send_pack) begin
        pack_bits <= pack_bits - 7'd64;
        pack_age <= 2'd0;
      end else if (hold_join) begin
        pack_bits <= joined_bits[6:0];
        pack_age <= (pack_firsts != 2'd0) ? pack_age + 2'd1 : head_age + 2'd1;
        pack_firsts <= pack_firsts + 2'd1;
      end else if (pack_bits != 7'd0 && pack_age != 2'd3) begin
        pack_age <= pack_age + 2'd1;
      end
    end
  end

  // bits above pack_bits stay zero, since the next join ors into them
  logic pack_clk;

  pbc_clock_gate u_pack_gate (
    .clk(clk),
    .enable(!rst_n || hold_join || send_pack || (send_join && (shifting || fills_beat))),
    .scan_en(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      pack_data <= '0;
    end else if (send_join) begin
      pack_data <= {1'b0, joined[162:64]};
    end else if (send_pack) begin
      pack_data <= {64'b0, pack_data[99:64]};
    end else if (hold_join) begin
      pack_data <= joined[99:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send_join || hold_join) begin
      pack_ctx <= head.ctx;
    end
  end

  // triangles whose first code bit leaves in this beat
  assign first_codes = send_join ? pack_firsts + 2'd1 : send_pack ? pack_firsts : 2'd0;

  // start fields of each context, kept from the issue of its start record
  logic [1:0][58:0] start_record;

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic context_clk;

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(start_issue && start_ctx == c),
      .scan_en(scan_en),
      .gated_clk(context_clk)
    );

    logic [58:0] held;

    always_ff @(posedge context_clk) begin
      held <= start_fields;
    end

    assign start_record[c] = held;
  end

  // a context is busy until its end beat and its last list beat have gone
  logic [1:0] end_sent;
  logic [1:0] list_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent <= 2'b11;
      list_sent <= 2'b11;
      start_sent <= 2'b00;
    end else begin
      if (start_issue) begin
        end_sent[start_ctx] <= 1'b0;
        list_sent[start_ctx] <= 1'b0;
        start_sent[start_ctx] <= 1'b0;
      end
      if (send_start) begin
        start_sent[head.ctx] <= 1'b1;
      end
      if (send_end) begin
        end_sent[head.ctx] <= 1'b1;
      end
      if (send_list && list_last) begin
        list_sent[list_ctx] <= 1'b1;
      end
    end
  end

  assign busy = ~(end_sent & list_sent);

  // port registers and code credits
  logic [CODE_W-1:0]     data_next;
  logic [CODE_LEN_W-1:0] length_next;
  logic [1:0]            type_next;
  logic                  ctx_next;

  always_comb begin
    data_next = '0;
    length_next = '0;
    type_next = BEAT_START;
    ctx_next = head.ctx;
    if (send_list) begin
      data_next = list_data;
      length_next = list_length;
      type_next = BEAT_LIST;
      ctx_next = list_ctx;
    end else if (send_join) begin
      data_next = joined[63:0];
      length_next = joined_full ? 7'd64 : joined_bits[6:0];
      type_next = BEAT_CODE;
    end else if (send_pack) begin
      data_next = pack_data[63:0];
      length_next = pack_full ? 7'd64 : pack_bits;
      type_next = BEAT_CODE;
      ctx_next = pack_ctx;
    end else if (send_start) begin
      data_next = {5'b0, start_record[head.ctx]};
    end else begin
      data_next = {42'b0, head.summary};
      type_next = BEAT_END;
    end
  end

  // the send decision is late, so both counts are formed ahead of it
  logic [4:0] credits_kept;
  logic [4:0] credits_spent;

  assign credits_kept = credits + credit;
  assign credits_spent = credits + credit - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      credits <= 5'(CODE_CREDITS);
    end else begin
      code_valid <= send_code || send_list;
      credits <= (send_code || send_list) ? credits_spent : credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_len <= '0;
      code_kind <= '0;
    end else if (send_code || send_list) begin
      code_len <= length_next;
      code_kind <= {ctx_next, type_next};
    end
  end

  always_ff @(posedge clk) begin
    if (send_code || send_list) begin
      code_data <= data_next;
    end
  end

`ifndef SYNTHESIS
  // judge nothing before rst_n has been low for two edges in a row. A random start state can
  // hold it low for one edge while the levels that feed this one are still unset, and the top
  // never resets a partition for less than the stretch.
  bit reset_low;
  bit reset_seen;

  initial begin
    reset_low = 1'b0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (count + push - pop <= DEPTH)
        else $error("lane beat queue overflow");
      assert (credits + credit <= CODE_CREDITS)
        else $error("more code credits returned than spent");
      assert (!(send_start && pack_bits != 7'd0))
        else $error("block started with code bits of the last block still packed");
      assert (!((send_join || hold_join) && pack_bits != 7'd0 && pack_ctx != head.ctx))
        else $error("code of two blocks in one pack");
    end
  end
`endif

endmodule
