module pbc_lane_intake
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  beat_valid,
  input  logic [REC_BEAT_W-1:0] beat_data,
  input  logic                  dequeue,
  output logic                  head_valid,
  output logic [142:0]          head_record,
  output logic [2:0][6:0]       head_vertex_set,
  output logic [2:0]            head_edge_bank,
  output logic [2:0][5:0]       head_edge_set,
  output logic [2:0]            head_edge_swap
);

  localparam int DEPTH = TRI_CREDITS;

  function automatic logic [6:0] vertex_set(input logic [31:0] index, input logic [24:0] seed);
    logic [24:0] h;
    logic [24:0] g;
    h = index[31:7] ^ seed;
    g = h ^ ((h << 3) & (h >> 4));
    return index[6:0] ^ g[6:0] ^ g[13:7] ^ g[20:14] ^ {3'b000, g[24:21]};
  endfunction

  function automatic logic [6:0] edge_place(input logic [31:0] lo, input logic [31:0] hi,
                                            input logic [31:0] seed);
    logic [31:0] m;
    logic [31:0] q;
    m = lo ^ {hi[18:0], hi[31:19]} ^ seed;
    q = m ^ ((m << 3) & (m >> 4));
    return {q[6], q[5:0] ^ q[12:7]};
  endfunction

  // beat assembly
  logic                  second_beat;
  logic [REC_BEAT_W-1:0] low_beat;
  logic                  assembled;
  logic [REC_W-1:0]      record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (beat_valid) begin
      second_beat <= !second_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !second_beat) begin
      low_beat <= beat_data;
    end
  end

  assign assembled = beat_valid && second_beat;
  assign record = {beat_data, low_beat};

  // order the ends of each edge
  logic         order_valid;
  logic [142:0] order_record;
  logic [2:0]   order_swap;
  logic [2:0][31:0] corner;

  assign corner[0] = record[33:2];
  assign corner[1] = record[65:34];
  assign corner[2] = record[97:66];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= assembled;
    end
  end

  always_ff @(posedge clk) begin
    if (assembled) begin
      order_record <= record[142:0];
      order_swap[0] <= corner[0] > corner[1];
      order_swap[1] <= corner[1] > corner[2];
      order_swap[2] <= corner[2] > corner[0];
    end
  end

  // seeds in force for the record being hashed
  logic [1:0]  order_kind;
  logic [24:0] next_vseed;
  logic [31:0] next_eseed;
  logic [24:0] block_vseed;
  logic [31:0] block_eseed;
  logic [24:0] vseed;
  logic [31:0] eseed;

  assign order_kind = order_record[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_vseed <= '0;
      next_eseed <= '0;
      block_vseed <= '0;
      block_eseed <= '0;
    end else if (order_valid) begin
      if (order_kind == REC_CFG) begin
        next_vseed <= order_record[26:2];
        next_eseed <= order_record[58:27];
      end
      if (order_kind == REC_START) begin
        block_vseed <= next_vseed;
        block_eseed <= next_eseed;
      end
    end
  end

  assign vseed = (order_kind == REC_START) ? next_vseed : block_vseed;
  assign eseed = (order_kind == REC_START) ? next_eseed : block_eseed;

  // hashes
  logic [2:0][31:0] index;
  logic [2:0][6:0]  new_vertex_set;
  logic [2:0][6:0]  new_edge_place;

  assign index[0] = order_record[33:2];
  assign index[1] = order_record[65:34];
  assign index[2] = order_record[97:66];

  for (genvar p = 0; p < 3; p++) begin : g_hash
    localparam int Q = (p + 1) % 3;
    logic [31:0] lo;
    logic [31:0] hi;
    assign lo = order_swap[p] ? index[Q] : index[p];
    assign hi = order_swap[p] ? index[p] : index[Q];
    assign new_vertex_set[p] = vertex_set(index[p], vseed);
    assign new_edge_place[p] = edge_place(lo, hi, eseed);
  end

  // record queue
  logic [$clog2(DEPTH)-1:0] write_ptr;
  logic [$clog2(DEPTH)-1:0] read_ptr;
  logic [$clog2(DEPTH):0]   count;
  logic [$clog2(DEPTH)-1:0] next_read_ptr;
  logic [$clog2(DEPTH):0]   next_count;

  logic [142:0]    entry_record [DEPTH];
  logic [2:0][6:0] entry_vertex_set [DEPTH];
  logic [2:0][6:0] entry_edge_place [DEPTH];
  logic [2:0]      entry_edge_swap [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (order_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (dequeue) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= next_count;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(order_valid && write_ptr == i),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [142:0]    stored_record;
    logic [2:0][6:0] stored_vertex_set;
    logic [2:0][6:0] stored_edge_place;
    logic [2:0]      stored_edge_swap;

    always_ff @(posedge entry_clk) begin
      stored_record <= order_record;
      stored_vertex_set <= new_vertex_set;
      stored_edge_place <= new_edge_place;
      stored_edge_swap <= order_swap;
    end

    assign entry_record[i] = stored_record;
    assign entry_vertex_set[i] = stored_vertex_set;
    assign entry_edge_place[i] = stored_edge_place;
    assign entry_edge_swap[i] = stored_edge_swap;
  end

  // the kind and end of the next record are kept in flops, because issue decides on them
  logic [142:0]             next_head;
  logic                     ready_valid;
  logic [2:0]               ready_flags;

  assign next_read_ptr = read_ptr + dequeue;
  assign next_count = count + order_valid - dequeue;
  assign next_head = (order_valid && write_ptr == next_read_ptr) ? order_record : entry_record[next_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_flags <= '0;
    end else begin
      ready_valid <= next_count != 0;
      ready_flags <= {next_head[98], next_head[1:0]};
    end
  end

  assign head_valid = ready_valid;
  assign head_record = {entry_record[read_ptr][142:99], ready_flags[2], entry_record[read_ptr][97:2],
                        ready_flags[1:0]};
  assign head_vertex_set = entry_vertex_set[read_ptr];
  assign head_edge_swap = entry_edge_swap[read_ptr];

  for (genvar p = 0; p < 3; p++) begin : g_head
    assign head_edge_bank[p] = entry_edge_place[read_ptr][p][6];
    assign head_edge_set[p] = entry_edge_place[read_ptr][p][5:0];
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
      assert (!(dequeue && count == 0))
        else $error("lane queue read while empty");
      assert (count + order_valid - dequeue <= DEPTH)
        else $error("lane queue holds more records than credits");
    end
  end
`endif

endmodule
