module pbc_lane
  import pbc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   tri_valid,
  input  logic [REC_BEAT_W-1:0]  tri_data,
  output logic                   tri_credit,

  output logic                   code_valid,
  output logic [CODE_W-1:0]      code_data,
  output logic [CODE_LEN_W-1:0]  code_len,
  output logic [CODE_KIND_W-1:0] code_kind,
  input  logic                   code_credit
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // the partition reset arrives late in the cycle, so only the port registers take it
  // directly and the rest of the lane leaves reset one edge later, with the first beat.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port registers
  logic                  beat_valid;
  logic [REC_BEAT_W-1:0] beat_data;
  logic                  credit;
  logic                  issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      credit <= 1'b0;
      tri_credit <= 1'b0;
    end else begin
      beat_valid <= tri_valid;
      credit <= code_credit;
      tri_credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= tri_data;
  end

  // input queue
  logic            head_valid;
  logic [142:0]    head_record;
  logic [2:0][6:0] head_vertex_set;
  logic [2:0]      head_edge_bank;
  logic [2:0][5:0] head_edge_set;
  logic [2:0]      head_edge_swap;

  pbc_lane_intake u_intake (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .dequeue(issue),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_vertex_set(head_vertex_set),
    .head_edge_bank(head_edge_bank),
    .head_edge_set(head_edge_set),
    .head_edge_swap(head_edge_swap)
  );

  logic [1:0]       head_kind;
  logic [2:0][31:0] head_index;
  logic             head_end;
  logic             head_limit;

  assign head_kind = head_record[1:0];
  assign head_index[0] = head_record[33:2];
  assign head_index[1] = head_record[65:34];
  assign head_index[2] = head_record[97:66];
  assign head_end = head_record[98];
  assign head_limit = head_record[99];

  // issue
  logic       issue_tri;
  logic       issue_start;
  logic       issue_close;
  logic       issue_config;
  logic [1:0] reserve;
  logic [3:0] vertex_load;
  logic       list_room;
  logic [2:0] backlog;
  logic       stall;
  logic [1:0] busy;
  logic [1:0] start_sent;
  logic       last_two_literals;
  logic       block_ctx;
  logic       ending;

  pbc_lane_issue u_issue (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_end(head_end),
    .vertex_load(vertex_load),
    .list_room(list_room),
    .backlog(backlog),
    .stall(stall),
    .next_busy(busy[!block_ctx]),
    .last_two_literals(last_two_literals),
    .issue(issue),
    .issue_tri(issue_tri),
    .issue_start(issue_start),
    .issue_close(issue_close),
    .issue_config(issue_config),
    .reserve(reserve),
    .ending(ending)
  );

  // configuration and block context
  logic [15:0] region_size;
  logic [58:0] start_fields;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      region_size <= RESET_SIZE;
      block_ctx <= 1'b1;
    end else begin
      if (issue_config) begin
        region_size <= head_record[74:59];
      end
      if (issue_start) begin
        block_ctx <= !block_ctx;
      end
    end
  end

  assign start_fields = {head_record[142:136], head_record[135], head_record[134], region_size,
                         head_record[133:100]};

  // pipeline stages 1 to 5
  logic             s1_valid;
  logic             s1_tri;
  logic             s1_lookup;
  logic             issue_lookup;
  logic             s1_start;
  logic             s1_end;
  logic             s1_limit;
  logic             s1_close;
  logic [1:0]       s1_reason;
  logic             s1_ctx;
  logic [2:0][31:0] s1_index;
  logic [2:0][6:0]  s1_vertex_set;
  logic [2:0]       s1_edge_bank;
  logic [2:0][5:0]  s1_edge_set;
  logic [2:0]       s1_edge_swap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_tri <= 1'b0;
      s1_lookup <= 1'b0;
    end else begin
      s1_valid <= issue_tri || issue_close;
      s1_tri <= issue_tri;
      s1_lookup <= issue_lookup;
    end
  end

  logic s1_clk;

  pbc_clock_gate u_s1_gate (
    .clk(clk),
    .enable(issue_tri || issue_close),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_start <= issue_start;
    s1_end <= head_end || issue_close;
    s1_limit <= head_limit && !issue_close;
    s1_close <= issue_close;
    s1_reason <= issue_close ? head_record[3:2] : 2'b00;
    s1_ctx <= issue_start ? !block_ctx : block_ctx;
    s1_index <= head_index;
    s1_vertex_set <= head_vertex_set;
    s1_edge_bank <= head_edge_bank;
    s1_edge_set <= head_edge_set;
    s1_edge_swap <= head_edge_swap;
  end

  // stage 2
  logic             s2_valid;
  logic             s2_tri;
  logic             s2_start;
  logic             s2_end;
  logic             s2_limit;
  logic             s2_close;
  logic [1:0]       s2_reason;
  logic             s2_ctx;
  logic [2:0][31:0] s2_index;
  logic [2:0][6:0]  s2_vertex_set;
  logic [2:0]       s2_edge_bank;
  logic [2:0][5:0]  s2_edge_set;
  logic [2:0]       s2_edge_swap;
  logic [2:0]       s2_same_index;
  logic [2:0]       s2_same_set;
  logic             s2_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_tri <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_tri <= s1_tri;
    end
  end

  pbc_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  // A block start, and a triangle issued two cycles behind one, resolve against a flushed
  // table and use no word that the vertex and edge tables read, so both skip those reads.
  assign issue_lookup = issue_tri && !issue_start && !(s2_tri && s2_start);

  always_ff @(posedge s2_clk) begin
    s2_start <= s1_start;
    s2_end <= s1_end;
    s2_limit <= s1_limit;
    s2_close <= s1_close;
    s2_reason <= s1_reason;
    s2_ctx <= s1_ctx;
    s2_index <= s1_index;
    s2_vertex_set <= s1_vertex_set;
    s2_edge_bank <= s1_edge_bank;
    s2_edge_set <= s1_edge_set;
    s2_edge_swap <= s1_edge_swap;
    s2_same_index[0] <= s1_index[0] == s1_index[1];
    s2_same_index[1] <= s1_index[0] == s1_index[2];
    s2_same_index[2] <= s1_index[1] == s1_index[2];
    s2_same_set[0] <= s1_vertex_set[0] == s1_vertex_set[1];
    s2_same_set[1] <= s1_vertex_set[0] == s1_vertex_set[2];
    s2_same_set[2] <= s1_vertex_set[1] == s1_vertex_set[2];
  end

  // stage 3
  logic             s3_valid;
  logic             s3_tri;
  logic             s3_start;
  logic             s3_end;
  logic             s3_limit;
  logic             s3_close;
  logic [1:0]       s3_reason;
  logic             s3_ctx;
  logic [2:0][31:0] s3_index;
  logic [2:0][6:0]  s3_vertex_set;
  logic [2:0]       s3_edge_bank;
  logic [2:0][5:0]  s3_edge_set;
  logic [2:0]       s3_edge_swap;
  logic [2:0]       s3_same_index;
  logic [2:0]       s3_same_set;
  logic             s3_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s3_tri <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_tri <= s2_tri;
    end
  end

  pbc_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_start <= s2_start;
    s3_end <= s2_end;
    s3_limit <= s2_limit;
    s3_close <= s2_close;
    s3_reason <= s2_reason;
    s3_ctx <= s2_ctx;
    s3_index <= s2_index;
    s3_vertex_set <= s2_vertex_set;
    s3_edge_bank <= s2_edge_bank;
    s3_edge_set <= s2_edge_set;
    s3_edge_swap <= s2_edge_swap;
    s3_same_index <= s2_same_index;
    s3_same_set <= s2_same_set;
  end

  // stage 4
  logic             s4_valid;
  logic             s4_tri;
  logic             s4_start;
  logic             s4_end;
  logic             s4_limit;
  logic             s4_close;
  logic [1:0]       s4_reason;
  logic             s4_ctx;
  logic [2:0][31:0] s4_index;
  logic             s4_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_tri <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_tri <= s3_tri;
    end
  end

  pbc_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_start <= s3_start;
    s4_end <= s3_end;
    s4_limit <= s3_limit;
    s4_close <= s3_close;
    s4_reason <= s3_reason;
    s4_ctx <= s3_ctx;
    s4_index <= s3_index;
  end

  // stage 5
  logic        s5_valid;
  logic        s5_tri;
  logic        s5_start;
  logic        s5_end;
  logic        s5_ctx;
  logic [21:0] s5_summary;
  logic [8:0]  block_triangles;
  logic [8:0]  block_slots;
  logic        block_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
      s5_tri <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_tri <= s4_tri;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_start <= s4_start;
      s5_end <= s4_end;
      s5_ctx <= s4_ctx;
      s5_summary <= {s4_reason, block_full, s4_limit, block_slots, block_triangles};
    end
  end

  // vertex table
  logic [2:0][1:0]      s3_holds;
  logic [2:0][1:0][7:0] s3_slot;
  logic [2:0]           s3_ptr;
  logic [2:0][24:0]     s2_tag;
  logic [2:0][24:0]     s3_tag;
  logic [2:0]           last_hit;
  logic [2:0]           last_new;
  logic [2:0]           last_way;
  logic [2:0][7:0]      last_slot;
  logic [2:0]           last_defined;
  logic [7:0]           last_number;
  logic [7:0]           s3_number;

  for (genvar p = 0; p < 3; p++) begin : g_tag
    assign s2_tag[p] = s2_index[p][31:7];
    assign s3_tag[p] = s3_index[p][31:7];
  end

  pbc_lane_vertex u_vertex (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .issue_lookup(issue_lookup),
    .issue_set0(head_vertex_set[0]),
    .issue_set1(head_vertex_set[1]),
    .s1_lookup(s1_lookup),
    .s1_set2(s1_vertex_set[2]),
    .s2_tri(s2_tri),
    .s2_start(s2_start),
    .s2_set(s2_vertex_set),
    .s2_tag(s2_tag),
    .s3_holds(s3_holds),
    .s3_slot(s3_slot),
    .s3_ptr(s3_ptr),
    .s3_tri(s3_tri),
    .s3_start(s3_start),
    .s3_set(s3_vertex_set),
    .s3_tag(s3_tag),
    .last_new(last_new),
    .last_way(last_way),
    .last_slot(last_slot),
    .s4_tri(s4_tri),
    .queue_load(vertex_load)
  );

  // edge table
  logic [2:0]      s3_match;
  logic [2:0][7:0] s3_t;
  logic [2:0][1:0] s3_e;

  pbc_lane_edge u_edge (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .issue_lookup(issue_lookup),
    .issue_bank(head_edge_bank[1:0]),
    .issue_set(head_edge_set[1:0]),
    .s1_lookup(s1_lookup),
    .s1_bank(s1_edge_bank),
    .s1_set2(s1_edge_set[2]),
    .s2_tri(s2_tri),
    .s2_start(s2_start),
    .s2_bank(s2_edge_bank),
    .s2_set(s2_edge_set),
    .s2_index(s2_index),
    .s2_swap(s2_edge_swap),
    .s3_match(s3_match),
    .s3_t(s3_t),
    .s3_e(s3_e),
    .s3_tri(s3_tri),
    .s3_start(s3_start),
    .s3_bank(s3_edge_bank),
    .s3_set(s3_edge_set),
    .s3_index(s3_index),
    .s3_swap(s3_edge_swap),
    .s3_number(s3_number),
    .last_defined(last_defined),
    .s4_tri(s4_tri),
    .s5_tri(s5_tri)
  );

  // resolve
  pbc_lane_resolve u_resolve (
    .clk(clk),
    .rst_n(reset_n),
    .s3_tri(s3_tri),
    .s3_start(s3_start),
    .s3_holds(s3_holds),
    .s3_slot(s3_slot),
    .s3_ptr(s3_ptr),
    .s3_same_index(s3_same_index),
    .s3_same_set(s3_same_set),
    .s3_number(s3_number),
    .last_hit(last_hit),
    .last_new(last_new),
    .last_way(last_way),
    .last_slot(last_slot),
    .last_defined(last_defined),
    .last_two_literals(last_two_literals),
    .last_number(last_number),
    .block_triangles(block_triangles),
    .block_slots(block_slots),
    .block_full(block_full)
  );

  // history ring and edge confirmation
  logic       candidate;
  logic [1:0] candidate_k;
  logic [7:0] candidate_t;
  logic [1:0] candidate_e;
  logic       reuse;
  logic       swap;

  pbc_lane_confirm u_confirm (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .s3_tri(s3_tri),
    .s3_match(s3_match),
    .s3_t(s3_t),
    .s3_e(s3_e),
    .s4_tri(s4_tri),
    .last_hit(last_hit),
    .last_slot(last_slot),
    .last_defined(last_defined),
    .last_number(last_number),
    .candidate(candidate),
    .candidate_k(candidate_k),
    .candidate_t(candidate_t),
    .candidate_e(candidate_e),
    .s5_tri(s5_tri),
    .reuse(reuse),
    .swap(swap)
  );

  // triangle codes
  logic [99:0] plain_code;
  logic [6:0]  plain_length;
  logic [46:0] reused_code;
  logic [5:0]  reused_length;
  logic        two_beats;

  pbc_lane_encode u_encode (
    .clk(clk),
    .s4_tri(s4_tri),
    .last_hit(last_hit),
    .last_slot(last_slot),
    .s4_index(s4_index),
    .last_two_literals(last_two_literals),
    .candidate_k(candidate_k),
    .candidate_t(candidate_t),
    .candidate_e(candidate_e),
    .plain_code(plain_code),
    .plain_length(plain_length),
    .reused_code(reused_code),
    .reused_length(reused_length),
    .two_beats(two_beats)
  );

  // vertex list
  logic        list_valid;
  logic [63:0] list_data;
  logic [6:0]  list_length;
  logic        list_ctx;
  logic        list_last;
  logic        list_taken;

  pbc_lane_list u_list (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .room(list_room),
    .s4_valid(s4_valid),
    .s4_tri(s4_tri),
    .s4_start(s4_start),
    .s4_ending(s4_end),
    .s4_ctx(s4_ctx),
    .last_new(last_new),
    .s4_index(s4_index),
    .start_sent(start_sent),
    .beat_valid(list_valid),
    .beat_data(list_data),
    .beat_length(list_length),
    .beat_ctx(list_ctx),
    .beat_last(list_last),
    .beat_taken(list_taken)
  );

  // code beats to the packer
  logic [1:0] first_codes;

  pbc_lane_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .e5_valid(s5_valid),
    .e5_start(s5_start),
    .e5_code(s5_tri),
    .e5_two(s5_tri && two_beats),
    .e5_end(s5_end),
    .e5_ctx(s5_ctx),
    .e5_plain(plain_code),
    .e5_plain_length(plain_length),
    .e5_reused(reused_code),
    .e5_reused_length(reused_length),
    .e5_reuse(reuse),
    .e5_swap(swap),
    .e5_summary(s5_summary),
    .start_issue(issue_start),
    .start_ctx(!block_ctx),
    .start_fields(start_fields),
    .list_valid(list_valid),
    .list_data(list_data),
    .list_length(list_length),
    .list_ctx(list_ctx),
    .list_last(list_last),
    .list_taken(list_taken),
    .ending(ending),
    .credit(credit),
    .code_valid(code_valid),
    .code_data(code_data),
    .code_len(code_len),
    .code_kind(code_kind),
    .backlog(backlog),
    .stall(stall),
    .busy(busy),
    .start_sent(start_sent),
    .first_codes(first_codes)
  );

`ifndef SYNTHESIS
  // judge nothing before reset_n has been low for two edges in a row. A random start state can
  // hold it low for one edge while the levels that feed this one are still unset, and the top
  // never resets a partition for less than the stretch.
  bit reset_low;
  bit reset_seen;

  initial begin
    reset_low = 1'b0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_low <= !reset_n;
    if (!reset_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // first code beat of a triangle on the port within eight cycles of its issue,
  // not counting cycles in which a beat waited for a code credit. One beat can carry the
  // first bits of up to three triangles.
  int unsigned cycle;
  int unsigned waited;
  int unsigned issued_at [16];
  int unsigned waited_at [16];
  logic [3:0]  issue_slot;
  logic [3:0]  check_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= 0;
      waited <= 0;
      issue_slot <= '0;
      check_slot <= '0;
    end else begin
      cycle <= cycle + 1;
      waited <= waited + stall;
      if (issue_tri) begin
        issued_at[issue_slot] <= cycle;
        waited_at[issue_slot] <= waited;
        issue_slot <= issue_slot + 1'b1;
      end
      if (first_codes != 2'd0) begin
        for (int n = 0; n < 3; n++) begin
          assert (!reset_seen || n >= first_codes
                  || cycle + 1 - issued_at[4'(check_slot + n)]
                     <= 8 + (waited - waited_at[4'(check_slot + n)]))
            else $error("code beat left %0d cycles after its issue",
                        cycle + 1 - issued_at[4'(check_slot + n)]);
        end
        check_slot <= check_slot + 4'(first_codes);
      end
    end
  end
`endif

endmodule
