module pbc_lane_vertex (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  issue_lookup,
  input  logic [6:0]            issue_set0,
  input  logic [6:0]            issue_set1,
  input  logic                  s1_lookup,
  input  logic [6:0]            s1_set2,

  input  logic                  s2_tri,
  input  logic                  s2_start,
  input  logic [2:0][6:0]       s2_set,
  input  logic [2:0][24:0]      s2_tag,
  output logic [2:0][1:0]       s3_holds,
  output logic [2:0][1:0][7:0]  s3_slot,
  output logic [2:0]            s3_ptr,

  input  logic                  s3_tri,
  input  logic                  s3_start,
  input  logic [2:0][6:0]       s3_set,
  input  logic [2:0][24:0]      s3_tag,
  input  logic [2:0]            last_new,
  input  logic [2:0]            last_way,
  input  logic [2:0][7:0]       last_slot,
  input  logic                  s4_tri,

  output logic [3:0]            queue_load
);

  localparam int QUEUE = 5;
  localparam int RECENT = 2;

  typedef struct packed {
    logic        valid;
    logic [6:0]  set;
    logic        way;
    logic [24:0] tag;
    logic [7:0]  slot;
  } insert_t;

  // last resolved triangle
  logic            last_start;
  logic [2:0][6:0] last_set;
  logic [2:0][24:0] last_tag;

  always_ff @(posedge clk) begin
    if (s3_tri) begin
      last_start <= s3_start;
      last_set <= s3_set;
      last_tag <= s3_tag;
    end
  end

  insert_t last_entry [3];

  for (genvar q = 0; q < 3; q++) begin : g_last
    assign last_entry[q] = '{valid: last_new[q], set: last_set[q], way: last_way[q],
                             tag: last_tag[q], slot: last_slot[q]};
  end

  // a block start clears the flip-flop state in the cycle after its resolve
  logic flush;
  assign flush = s4_tri && last_start;

  // insert queue and the last writes that a read may have missed
  insert_t queue [QUEUE];
  insert_t recent [RECENT];
  logic    write;

  assign write = queue[0].valid && !flush;

  logic [2:0] kept_count;
  logic [2:0] queue_count;
  insert_t    kept [QUEUE];
  insert_t    queue_next [QUEUE];
  logic [1:0] rank [3];

  logic [2:0] count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= count_next;
    end
  end

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, last_new[0]};
  assign rank[2] = last_new[0] + last_new[1];

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      if (flush) begin
        kept[j] = '0;
      end else if (write) begin
        kept[j] = (j < QUEUE - 1) ? queue[j + 1] : '0;
      end else begin
        kept[j] = queue[j];
      end
    end
    kept_count = flush ? 3'd0 : queue_count - write;
    count_next = kept_count + (s4_tri ? last_new[0] + last_new[1] + last_new[2] : 3'd0);
    for (int j = 0; j < QUEUE; j++) begin
      queue_next[j] = kept[j];
      if (s4_tri) begin
        for (int q = 0; q < 3; q++) begin
          if (last_new[q] && kept_count + rank[q] == j) begin
            queue_next[j] = last_entry[q];
          end
        end
      end
    end
  end

  logic [QUEUE-1:0]  queue_valid;
  logic [RECENT-1:0] recent_valid;
  insert_t           queue_held [QUEUE];
  insert_t           recent_held [RECENT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      recent_valid <= '0;
    end else begin
      for (int j = 0; j < QUEUE; j++) begin
        queue_valid[j] <= queue_next[j].valid;
      end
      recent_valid[0] <= write;
      recent_valid[1] <= recent_valid[0] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE; j++) begin
      queue_held[j] <= queue_next[j];
    end
  end

  // a last write is loaded only with its valid bit, since no lookup reads it otherwise
  for (genvar j = 0; j < RECENT; j++) begin : g_recent
    logic    recent_clk;
    logic    load;
    insert_t next;
    insert_t held;

    if (j == 0) begin : g_first
      assign load = write;
      assign next = queue[0];
    end else begin : g_later
      assign load = recent_valid[j - 1];
      assign next = recent[j - 1];
    end

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(recent_clk)
    );

    always_ff @(posedge recent_clk) begin
      held <= next;
    end

    assign recent_held[j] = held;
  end

  always_comb begin
    for (int j = 0; j < QUEUE; j++) begin
      queue[j] = queue_held[j];
      queue[j].valid = queue_valid[j];
    end
    for (int j = 0; j < RECENT; j++) begin
      recent[j] = recent_held[j];
      recent[j].valid = recent_valid[j];
    end
  end

  assign queue_load = queue_count + (s4_tri ? last_new[0] + last_new[1] + last_new[2] : 4'd0);

  // table copies, both written alike
  logic        read_en [2];
  logic [6:0]  read_addr [2];
  logic [63:0] read_data [2];
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign read_en[0] = issue_lookup || s1_lookup;
  assign read_addr[0] = s1_lookup ? s1_set2 : issue_set0;
  assign read_en[1] = issue_lookup;
  assign read_addr[1] = issue_set1;
  assign write_data = {2{queue[0].slot[6:0], queue[0].tag}};
  assign write_mask = queue[0].way ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  for (genvar c = 0; c < 2; c++) begin : g_copy
    pbc_ram_1r1w #(.DEPTH(128), .WIDTH(64)) u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(read_en[c]),
      .read_addr(read_addr[c]),
      .read_data(read_data[c]),
      .write_en(write),
      .write_addr(queue[0].set),
      .write_data(write_data),
      .write_mask(write_mask)
    );
  end

  logic [63:0] first_data;

  always_ff @(posedge clk) begin
    if (s1_lookup) begin
      first_data <= read_data[0];
    end
  end

  // valid, top slot bit and replacement pointer of every set, in groups of eight sets. A
  // group is clocked only when a resolved triangle adds a vertex to one of its sets or a block
  // start clears the table, so that a triangle clocks at most three groups.
  localparam int GROUPS = 16;
  localparam int GROUP_SETS = 128 / GROUPS;

  logic [127:0][1:0] valid;
  logic [127:0][1:0] top;
  logic [127:0]      ptr;

  for (genvar g = 0; g < GROUPS; g++) begin : g_state
    logic                       hit;
    logic                       group_clk;
    logic [GROUP_SETS-1:0][1:0] group_valid;
    logic [GROUP_SETS-1:0][1:0] group_top;
    logic [GROUP_SETS-1:0]      group_ptr;

    always_comb begin
      hit = 1'b0;
      for (int q = 0; q < 3; q++) begin
        hit = hit || (last_new[q] && last_set[q][6:3] == g);
      end
    end

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (s4_tri && (flush || hit))),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_valid <= '0;
        group_ptr <= '0;
      end else begin
        for (int i = 0; i < GROUP_SETS; i++) begin
          logic toggle;
          toggle = 1'b0;
          for (int w = 0; w < 2; w++) begin
            if (flush) begin
              group_valid[i][w] <= 1'b0;
            end
            for (int q = 0; q < 3; q++) begin
              if (last_new[q] && last_set[q] == g * GROUP_SETS + i && last_way[q] == w) begin
                group_valid[i][w] <= 1'b1;
              end
            end
          end
          for (int q = 0; q < 3; q++) begin
            toggle = toggle ^ (last_new[q] && last_set[q] == g * GROUP_SETS + i);
          end
          group_ptr[i] <= (group_ptr[i] && !flush) ^ toggle;
        end
      end
    end

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < GROUP_SETS; i++) begin
        for (int w = 0; w < 2; w++) begin
          for (int q = 0; q < 3; q++) begin
            if (last_new[q] && last_set[q] == g * GROUP_SETS + i && last_way[q] == w) begin
              group_top[i][w] <= last_slot[q][7];
            end
          end
        end
      end
    end

    assign valid[g * GROUP_SETS +: GROUP_SETS] = group_valid;
    assign top[g * GROUP_SETS +: GROUP_SETS] = group_top;
    assign ptr[g * GROUP_SETS +: GROUP_SETS] = group_ptr;
  end

  // merge the macro words with every write they may lack
  localparam int SOURCES = 3 + QUEUE + RECENT;

  insert_t source [SOURCES];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      source[q] = last_entry[2 - q];
    end
    for (int j = 0; j < QUEUE; j++) begin
      source[3 + j] = queue[QUEUE - 1 - j];
      source[3 + j].valid = queue[QUEUE - 1 - j].valid && !flush;
    end
    for (int j = 0; j < RECENT; j++) begin
      source[3 + QUEUE + j] = recent[j];
      source[3 + QUEUE + j].valid = recent[j].valid && !flush;
    end
  end

  logic [2:0][63:0] way_data;

  assign way_data[0] = first_data;
  assign way_data[1] = read_data[1];
  assign way_data[2] = read_data[0];

  logic [2:0][1:0]      holds;
  logic [2:0][1:0][7:0] slot;
  logic [2:0]           pointer;

  // the first source that writes the way wins, as an and-or of one-hot terms
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic toggle;
      for (int w = 0; w < 2; w++) begin
        logic [SOURCES-1:0] writes;
        logic [SOURCES-1:0] earlier;
        logic [SOURCES-1:0] first;
        logic               found;
        logic               found_equal;
        logic [7:0]         found_slot;
        logic [24:0]        macro_tag;
        logic [6:0]         macro_slot;
        for (int i = 0; i < SOURCES; i++) begin
          writes[i] = source[i].valid && source[i].set == s2_set[p] && source[i].way == w;
        end
        found = 1'b0;
        for (int i = 0; i < SOURCES; i++) begin
          earlier[i] = found;
          found = found || writes[i];
        end
        first = writes & ~earlier;
        found_equal = 1'b0;
        found_slot = '0;
        for (int i = 0; i < SOURCES; i++) begin
          found_equal = found_equal || (first[i] && source[i].tag == s2_tag[p]);
          found_slot = found_slot | ({8{first[i]}} & source[i].slot);
        end
        macro_tag = way_data[p][32 * w +: 25];
        macro_slot = way_data[p][32 * w + 25 +: 7];
        if (found) begin
          holds[p][w] = found_equal;
          slot[p][w] = found_slot;
        end else begin
          holds[p][w] = valid[s2_set[p]][w] && !flush && macro_tag == s2_tag[p];
          slot[p][w] = {top[s2_set[p]][w], macro_slot};
        end
        if (s2_start) begin
          holds[p][w] = 1'b0;
        end
      end
      toggle = 1'b0;
      if (s4_tri) begin
        for (int q = 0; q < 3; q++) begin
          toggle = toggle ^ (last_new[q] && last_set[q] == s2_set[p]);
        end
      end
      pointer[p] = s2_start ? 1'b0 : (ptr[s2_set[p]] && !flush) ^ toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_tri) begin
      s3_holds <= holds;
      s3_slot <= slot;
      s3_ptr <= pointer;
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
  logic        ref_valid [128][2];
  logic [24:0] ref_tag [128][2];
  logic [7:0]  ref_slot [128][2];
  logic        ref_ptr [128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 128; s++) begin
        ref_valid[s][0] <= 1'b0;
        ref_valid[s][1] <= 1'b0;
        ref_ptr[s] <= 1'b0;
      end
    end else if (s4_tri) begin
      for (int s = 0; s < 128; s++) begin
        logic toggle;
        toggle = 1'b0;
        for (int q = 0; q < 3; q++) begin
          toggle = toggle ^ (last_new[q] && last_set[q] == s);
        end
        ref_ptr[s] <= (ref_ptr[s] && !last_start) ^ toggle;
        for (int w = 0; w < 2; w++) begin
          logic       written;
          logic [24:0] tag;
          logic [7:0] slot_value;
          written = 1'b0;
          tag = ref_tag[s][w];
          slot_value = ref_slot[s][w];
          for (int q = 0; q < 3; q++) begin
            if (last_new[q] && last_set[q] == s && last_way[q] == w) begin
              written = 1'b1;
              tag = last_tag[q];
              slot_value = last_slot[q];
            end
          end
          ref_valid[s][w] <= written || (ref_valid[s][w] && !last_start);
          ref_tag[s][w] <= tag;
          ref_slot[s][w] <= slot_value;
        end
      end
    end
  end

  // every lookup sees the table as the writes of all earlier triangles left it
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && s3_tri) begin
      for (int p = 0; p < 3; p++) begin
        for (int w = 0; w < 2; w++) begin
          logic expect_holds;
          expect_holds = !s3_start && ref_valid[s3_set[p]][w] && ref_tag[s3_set[p]][w] == s3_tag[p];
          assert (s3_holds[p][w] == expect_holds)
            else $error("vertex lookup %0d way %0d misses a pending insert", p, w);
          assert (!expect_holds || s3_slot[p][w] == ref_slot[s3_set[p]][w])
            else $error("vertex lookup %0d way %0d reads a stale slot", p, w);
        end
        assert (s3_start || s3_ptr[p] == ref_ptr[s3_set[p]])
          else $error("vertex lookup %0d reads a stale replacement pointer", p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (queue_count - write + (s4_tri ? last_new[0] + last_new[1] + last_new[2] : 0) <= QUEUE
              || flush)
        else $error("vertex insert queue overflow");
    end
  end
`endif

endmodule
