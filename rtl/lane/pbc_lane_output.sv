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

  input  logic                  credit,
  output logic                  code_valid,
  output logic [CODE_W-1:0]     code_data,
  output logic [CODE_LEN_W-1:0] code_len,
  output logic [CODE_KIND_W-1:0] code_kind,

  output logic [2:0]            backlog,
  output logic                  stall,
  output logic [1:0]            busy,
  output logic [1:0]            start_sent,
  output logic                  first_code
);

  localparam int DEPTH = 4;

  // beats still owed by a record: start, first code, second code, end
  typedef struct packed {
    logic        ctx;
    logic [99:0] data;
    logic [6:0]  first_length;
    logic [6:0]  second_length;
    logic [21:0] summary;
  } record_t;

  record_t     incoming;
  logic [3:0]  incoming_owed;
  logic [99:0] reused_data;
  logic [6:0]  plain_first_length;

  assign reused_data = {53'b0, e5_reused[46:14], e5_swap, e5_reused[12:0]};
  assign plain_first_length = e5_two ? 7'd64 : e5_plain_length;
  assign incoming = '{ctx: e5_ctx,
                      data: e5_reuse ? reused_data : e5_plain,
                      first_length: e5_reuse ? {1'b0, e5_reused_length} : plain_first_length,
                      second_length: e5_plain_length - 7'd64,
                      summary: e5_summary};
  assign incoming_owed = e5_valid ? {e5_end, e5_two, e5_code, e5_start} : 4'b0000;

  record_t    entry [DEPTH];
  logic [3:0] owed [DEPTH];
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic [2:0] count;

  // the head is the oldest stored record, or the one arriving now
  logic       stored;
  record_t    head;
  logic [3:0] head_owed;
  logic [3:0] beat;
  logic [3:0] owed_after;
  logic       can_send;
  logic       send_code;
  logic       send_list;
  logic       push;
  logic [3:0] push_owed;
  logic       pop;

  assign stored = count != 3'd0;
  assign head = stored ? entry[read_ptr] : incoming;
  assign head_owed = stored ? owed[read_ptr] : incoming_owed;
  assign beat = head_owed & -head_owed;
  assign owed_after = head_owed & ~beat;

  logic [4:0] credits;

  assign can_send = credits != 5'd0;
  assign send_code = head_owed != 4'b0000 && can_send;
  assign send_list = head_owed == 4'b0000 && list_valid && can_send;
  assign list_taken = send_list;

  assign pop = stored && send_code && owed_after == 4'b0000;
  assign push = e5_valid && (stored || !send_code || owed_after != 4'b0000);
  assign push_owed = (!stored && send_code) ? owed_after : incoming_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        owed[i] <= 4'b0000;
      end
    end else begin
      if (stored && send_code) begin
        owed[read_ptr] <= owed_after;
      end
      if (push) begin
        owed[write_ptr] <= push_owed;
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
  assign stall = head_owed != 4'b0000 && !can_send;
  assign first_code = send_code && beat[1];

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
      if (send_code && beat[0]) begin
        start_sent[head.ctx] <= 1'b1;
      end
      if (send_code && beat[3]) begin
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

  // the ring decides reuse late in the cycle, so a first code beat that goes out as it
  // arrives takes reuse as its last select.
  logic        direct_code;
  logic [99:0] head_data;
  logic [6:0]  head_first_length;
  logic [63:0] other_data;
  logic [6:0]  other_length;

  assign direct_code = !stored && beat[1];
  assign head_data = stored ? entry[read_ptr].data : e5_plain;
  assign head_first_length = stored ? entry[read_ptr].first_length : plain_first_length;

  always_comb begin
    other_data = '0;
    other_length = '0;
    type_next = BEAT_START;
    ctx_next = head.ctx;
    if (send_list) begin
      other_data = list_data;
      other_length = list_length;
      type_next = BEAT_LIST;
      ctx_next = list_ctx;
    end else if (beat[0]) begin
      other_data = {5'b0, start_record[head.ctx]};
    end else if (beat[1]) begin
      other_data = head_data[63:0];
      other_length = head_first_length;
      type_next = BEAT_CODE;
    end else if (beat[2]) begin
      other_data = {28'b0, head_data[99:64]};
      other_length = head.second_length;
      type_next = BEAT_CODE;
    end else begin
      other_data = {42'b0, head.summary};
      type_next = BEAT_END;
    end
  end

  assign data_next = (direct_code && e5_reuse) ? reused_data[63:0] : other_data;
  assign length_next = (direct_code && e5_reuse) ? {1'b0, e5_reused_length} : other_length;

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
    end
  end
`endif

endmodule
