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
  input  logic [99:0]           e5_data,
  input  logic [6:0]            e5_first_length,
  input  logic [6:0]            e5_second_length,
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

  record_t    incoming;
  logic [3:0] incoming_owed;

  assign incoming = '{ctx: e5_ctx, data: e5_data, first_length: e5_first_length,
                      second_length: e5_second_length, summary: e5_summary};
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

    always_ff @(posedge entry_clk) begin
      entry[i] <= incoming;
    end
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

    always_ff @(posedge context_clk) begin
      start_record[c] <= start_fields;
    end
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
    end else if (beat[0]) begin
      data_next = {5'b0, start_record[head.ctx]};
    end else if (beat[1]) begin
      data_next = head.data[63:0];
      length_next = head.first_length;
      type_next = BEAT_CODE;
    end else if (beat[2]) begin
      data_next = {28'b0, head.data[99:64]};
      length_next = head.second_length;
      type_next = BEAT_CODE;
    end else begin
      data_next = {42'b0, head.summary};
      type_next = BEAT_END;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      credits <= 5'(CODE_CREDITS);
    end else begin
      code_valid <= send_code || send_list;
      credits <= credits - (send_code || send_list) + credit;
    end
  end

  always_ff @(posedge clk) begin
    if (send_code || send_list) begin
      code_data <= data_next;
      code_len <= length_next;
      code_kind <= {ctx_next, type_next};
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count + push - pop <= DEPTH)
        else $error("lane beat queue overflow");
      assert (credits + credit <= CODE_CREDITS)
        else $error("more code credits returned than spent");
    end
  end
`endif

endmodule
