module pbc_lane_resolve (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  s3_tri,
  input  logic                  s3_start,
  input  logic [2:0][1:0]       s3_holds,
  input  logic [2:0][1:0][7:0]  s3_slot,
  input  logic [2:0]            s3_ptr,
  input  logic [2:0]            s3_same_index,
  input  logic [2:0]            s3_same_set,
  output logic [7:0]            s3_number,

  output logic [2:0]            last_hit,
  output logic [2:0]            last_new,
  output logic [2:0]            last_way,
  output logic [2:0][7:0]       last_slot,
  output logic [2:0]            last_defined,
  output logic                  last_two_literals,
  output logic [7:0]            last_number,

  output logic [8:0]            block_triangles,
  output logic [8:0]            block_slots,
  output logic                  block_full
);

  // pairs in s3_same_index and s3_same_set: bit 0 is (0, 1), bit 1 is (0, 2), bit 2 is (1, 2)
  logic [8:0] count;
  logic [8:0] used;
  logic       full;

  assign count = s3_start ? 9'd0 : block_triangles;
  assign used = s3_start ? 9'd0 : block_slots;
  assign s3_number = count[7:0];

  // the next slots are formed ahead of the late hit decisions
  logic [3:0][8:0] next_used;

  for (genvar i = 0; i < 4; i++) begin : g_next
    assign next_used[i] = used + 9'(i);
  end

  logic [2:0] room;
  assign room[0] = used < 9'd256;
  assign room[1] = used < 9'd255;
  assign room[2] = used < 9'd254;

  logic [2:0]      hit;
  logic [2:0]      fresh;
  logic [2:0]      way;
  logic [2:0][7:0] slot;
  logic [2:0]      defined;

  logic [1:0] holds_second;
  logic [1:0] over;
  logic [1:0] holds;
  logic [1:0] by_first;
  logic [1:0] by_second;
  logic       chosen;
  logic [1:0] earlier;

  // position 0 sees the table as it was
  always_comb begin
    hit[0] = s3_holds[0][0] || s3_holds[0][1];
    fresh[0] = !hit[0] && room[0];
    way[0] = s3_ptr[0];
    slot[0] = hit[0] ? (s3_holds[0][0] ? s3_slot[0][0] : s3_slot[0][1]) : used[7:0];
    defined[0] = hit[0] || fresh[0];

    // position 1 sees the insert of position 0
    for (int w = 0; w < 2; w++) begin
      over[w] = fresh[0] && s3_same_set[0] && way[0] == w;
      holds_second[w] = over[w] ? s3_same_index[0] : s3_holds[1][w];
    end
    hit[1] = holds_second[0] || holds_second[1];
    fresh[1] = !hit[1] && (fresh[0] ? room[1] : room[0]);
    way[1] = s3_ptr[1] ^ (fresh[0] && s3_same_set[0]);
    if (!hit[1]) begin
      slot[1] = fresh[0] ? next_used[1][7:0] : used[7:0];
    end else if (holds_second[0] ? over[0] : over[1]) begin
      slot[1] = slot[0];
    end else begin
      slot[1] = holds_second[0] ? s3_slot[1][0] : s3_slot[1][1];
    end
    defined[1] = hit[1] || fresh[1];

    // position 2 sees the inserts of positions 0 and 1
    for (int w = 0; w < 2; w++) begin
      by_first[w] = fresh[0] && s3_same_set[1] && way[0] == w;
      by_second[w] = fresh[1] && s3_same_set[2] && way[1] == w;
      if (by_second[w]) begin
        holds[w] = s3_same_index[2];
      end else if (by_first[w]) begin
        holds[w] = s3_same_index[1];
      end else begin
        holds[w] = s3_holds[2][w];
      end
    end
    hit[2] = holds[0] || holds[1];
    earlier = fresh[0] + fresh[1];
    fresh[2] = !hit[2] && room[earlier];
    way[2] = s3_ptr[2] ^ (fresh[0] && s3_same_set[1]) ^ (fresh[1] && s3_same_set[2]);
    chosen = !holds[0];
    if (!hit[2]) begin
      slot[2] = next_used[earlier][7:0];
    end else if (by_second[chosen]) begin
      slot[2] = slot[1];
    end else if (by_first[chosen]) begin
      slot[2] = slot[0];
    end else begin
      slot[2] = s3_slot[2][chosen];
    end
    defined[2] = hit[2] || fresh[2];
  end

  // block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_triangles <= '0;
      block_slots <= '0;
      block_full <= 1'b0;
    end else if (s3_tri) begin
      block_triangles <= count + 1'b1;
      block_slots <= fresh[2] ? next_used[earlier + 2'd1] : next_used[earlier];
      block_full <= (block_full && !s3_start) || !(defined[0] && defined[1] && defined[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_tri) begin
      last_hit <= hit;
      last_new <= fresh;
      last_way <= way;
      last_slot <= slot;
      last_defined <= defined;
      last_two_literals <= (!hit[0] && !hit[1]) || (!hit[0] && !hit[2]) || (!hit[1] && !hit[2]);
      last_number <= count[7:0];
    end
  end

endmodule
