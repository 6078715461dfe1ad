module pbc_lane_edge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  issue_lookup,
  input  logic [1:0]            issue_bank,
  input  logic [1:0][5:0]       issue_set,
  input  logic                  s1_lookup,
  input  logic [2:0]            s1_bank,
  input  logic [5:0]            s1_set2,

  input  logic                  s2_tri,
  input  logic                  s2_start,
  input  logic [2:0]            s2_bank,
  input  logic [2:0][5:0]       s2_set,
  input  logic [2:0][31:0]      s2_index,
  input  logic [2:0]            s2_swap,
  output logic [2:0]            s3_match,
  output logic [2:0][7:0]       s3_t,
  output logic [2:0][1:0]       s3_e,

  input  logic                  s3_tri,
  input  logic                  s3_start,
  input  logic [2:0]            s3_bank,
  input  logic [2:0][5:0]       s3_set,
  input  logic [2:0][31:0]      s3_index,
  input  logic [2:0]            s3_swap,
  input  logic [7:0]            s3_number,
  input  logic [2:0]            last_defined,
  input  logic                  s4_tri,
  input  logic                  s5_tri
);

  function automatic logic [53:0] edge_tag(input logic [31:0] a, input logic [31:0] b,
                                           input logic swap);
    logic [31:0] lo;
    logic [31:0] hi;
    lo = swap ? b : a;
    hi = swap ? a : b;
    return {hi[21:0], lo};
  endfunction

  typedef struct packed {
    logic        bank;
    logic [5:0]  set;
    logic [53:0] tag;
  } place_t;

  // edges of the last two triangles
  place_t      last_place [3];
  logic [7:0]  last_number;
  logic        last_start;
  logic [2:0]  last_written;
  place_t      older_place [3];
  logic [7:0]  older_number;
  logic [2:0]  older_written;

  // a bank takes at most two edges of one triangle
  assign last_written[0] = last_defined[0] && last_defined[1];
  assign last_written[1] = last_defined[1] && last_defined[2];
  assign last_written[2] = last_defined[2] && last_defined[0]
                           && !(last_defined[1] && last_place[0].bank == last_place[1].bank
                                && last_place[1].bank == last_place[2].bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_written <= '0;
    end else if (s3_tri) begin
      older_written <= s3_start ? 3'b000 : last_written;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_tri) begin
      older_place <= last_place;
      older_number <= last_number;
      last_number <= s3_number;
      last_start <= s3_start;
      for (int k = 0; k < 3; k++) begin
        last_place[k].bank <= s3_bank[k];
        last_place[k].set <= s3_set[k];
        last_place[k].tag <= edge_tag(s3_index[k], s3_index[(k + 1) % 3], s3_swap[k]);
      end
    end
  end

  // writes, first edge of each bank one cycle after resolve, second edge the cycle after
  logic [1:0]       write_en;
  logic [1:0][5:0]  write_addr;
  logic [1:0][63:0] write_data;
  logic [1:0]       has_first;
  logic [1:0]       has_second;
  logic [1:0][1:0]  first_edge;
  logic [1:0][1:0]  second_edge;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      has_first[b] = 1'b0;
      has_second[b] = 1'b0;
      first_edge[b] = 2'd0;
      second_edge[b] = 2'd0;
      for (int k = 2; k >= 0; k--) begin
        if (last_written[k] && last_place[k].bank == b) begin
          has_second[b] = has_first[b];
          second_edge[b] = first_edge[b];
          has_first[b] = 1'b1;
          first_edge[b] = k[1:0];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic [1:0] chosen;
    place_t     place;
    assign chosen = s5_tri ? second_edge[b] : first_edge[b];
    assign place = (chosen == 2'd0) ? last_place[0] : (chosen == 2'd1) ? last_place[1] : last_place[2];
    assign write_en[b] = (s4_tri && has_first[b]) || (s5_tri && has_second[b]);
    assign write_addr[b] = place.set;
    assign write_data[b] = {chosen, last_number, place.tag};
  end

  // two copies of two banks
  logic [1:0][1:0]       read_en;
  logic [1:0][1:0][5:0]  read_addr;
  logic [1:0][1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign read_en[b][0] = (issue_lookup && issue_bank[0] == b) || (s1_lookup && s1_bank[2] == b);
    assign read_addr[b][0] = s1_lookup ? s1_set2 : issue_set[0];
    assign read_en[b][1] = issue_lookup && issue_bank[1] == b;
    assign read_addr[b][1] = issue_set[1];

    for (genvar c = 0; c < 2; c++) begin : g_copy
      pbc_ram_1r1w #(.DEPTH(64), .WIDTH(64)) u_ram (
        .clk(clk),
        .scan_en(scan_en),
        .read_en(read_en[b][c]),
        .read_addr(read_addr[b][c]),
        .read_data(read_data[b][c]),
        .write_en(write_en[b]),
        .write_addr(write_addr[b]),
        .write_data(write_data[b]),
        .write_mask({64{1'b1}})
      );
    end
  end

  logic [63:0] first_data;

  always_ff @(posedge clk) begin
    if (s1_lookup) begin
      first_data <= read_data[s1_bank[0]][0];
    end
  end

  // valid bits, in groups of sixteen sets of a bank. A group is clocked only when a resolved
  // triangle writes an edge into one of its sets or a block start clears the table.
  localparam int GROUP_SETS = 16;
  localparam int BANK_GROUPS = 64 / GROUP_SETS;

  logic [1:0][63:0] valid;

  for (genvar b = 0; b < 2; b++) begin : g_valid_bank
    for (genvar g = 0; g < BANK_GROUPS; g++) begin : g_valid
      logic                  hit;
      logic                  group_clk;
      logic [GROUP_SETS-1:0] group_valid;

      always_comb begin
        hit = 1'b0;
        for (int k = 0; k < 3; k++) begin
          hit = hit || (last_written[k] && last_place[k].bank == b && last_place[k].set[5:4] == g);
        end
      end

      pbc_clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n || (s4_tri && (last_start || hit))),
        .scan_en(scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          group_valid <= '0;
        end else begin
          if (last_start) begin
            group_valid <= '0;
          end
          for (int k = 0; k < 3; k++) begin
            if (last_written[k] && last_place[k].bank == b && last_place[k].set[5:4] == g) begin
              group_valid[last_place[k].set[3:0]] <= 1'b1;
            end
          end
        end
      end

      assign valid[b][g * GROUP_SETS +: GROUP_SETS] = group_valid;
    end
  end

  // merge with the writes that the reads may lack
  logic flush;
  assign flush = s4_tri && last_start;

  logic [2:0][63:0] entry_data;
  assign entry_data[0] = first_data;
  assign entry_data[1] = read_data[s2_bank[1]][1];
  assign entry_data[2] = read_data[s2_bank[2]][0];

  logic [2:0]      match;
  logic [2:0][7:0] number;
  logic [2:0][1:0] edge_number;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [53:0] tag;
      logic        found;
      logic        found_equal;
      logic [7:0]  found_number;
      logic [1:0]  found_edge;
      tag = edge_tag(s2_index[k], s2_index[(k + 1) % 3], s2_swap[k]);
      found = 1'b0;
      found_equal = 1'b0;
      found_number = '0;
      found_edge = '0;
      for (int j = 0; j < 3; j++) begin
        if (older_written[j] && older_place[j].bank == s2_bank[k] && older_place[j].set == s2_set[k]) begin
          found = 1'b1;
          found_equal = older_place[j].tag == tag;
          found_number = older_number;
          found_edge = j[1:0];
        end
      end
      for (int j = 0; j < 3; j++) begin
        if (last_written[j] && last_place[j].bank == s2_bank[k] && last_place[j].set == s2_set[k]) begin
          found = 1'b1;
          found_equal = last_place[j].tag == tag;
          found_number = last_number;
          found_edge = j[1:0];
        end
      end
      if (found) begin
        match[k] = found_equal;
        number[k] = found_number;
        edge_number[k] = found_edge;
      end else begin
        match[k] = valid[s2_bank[k]][s2_set[k]] && !flush && entry_data[k][53:0] == tag;
        number[k] = entry_data[k][61:54];
        edge_number[k] = entry_data[k][63:62];
      end
      if (s2_start) begin
        match[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_tri) begin
      s3_match <= match;
      s3_t <= number;
      s3_e <= edge_number;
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

  // reference table, updated one cycle after each resolve
  logic        ref_valid [2][64];
  logic [53:0] ref_tag [2][64];
  logic [7:0]  ref_number [2][64];
  logic [1:0]  ref_edge [2][64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 64; s++) begin
          ref_valid[b][s] <= 1'b0;
        end
      end
    end else if (s4_tri) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 64; s++) begin
          logic        written;
          logic [53:0] tag;
          logic [7:0]  tnum;
          logic [1:0]  enum_;
          written = 1'b0;
          tag = ref_tag[b][s];
          tnum = ref_number[b][s];
          enum_ = ref_edge[b][s];
          for (int k = 0; k < 3; k++) begin
            if (last_written[k] && last_place[k].bank == b && last_place[k].set == s) begin
              written = 1'b1;
              tag = last_place[k].tag;
              tnum = last_number;
              enum_ = k[1:0];
            end
          end
          ref_valid[b][s] <= written || (ref_valid[b][s] && !last_start);
          ref_tag[b][s] <= tag;
          ref_number[b][s] <= tnum;
          ref_edge[b][s] <= enum_;
        end
      end
    end
  end

  // every edge lookup sees the table as the previous triangle left it
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && s3_tri) begin
      for (int k = 0; k < 3; k++) begin
        logic        expect_match;
        logic [53:0] tag;
        tag = edge_tag(s3_index[k], s3_index[(k + 1) % 3], s3_swap[k]);
        expect_match = !s3_start && ref_valid[s3_bank[k]][s3_set[k]] && ref_tag[s3_bank[k]][s3_set[k]] == tag;
        assert (s3_match[k] == expect_match)
          else $error("edge lookup %0d misses a pending insert", k);
        assert (!expect_match || (s3_t[k] == ref_number[s3_bank[k]][s3_set[k]]
                                  && s3_e[k] == ref_edge[s3_bank[k]][s3_set[k]]))
          else $error("edge lookup %0d reads a stale entry", k);
      end
    end
  end
`endif

endmodule
