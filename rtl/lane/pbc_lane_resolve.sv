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

  // position 0 sees the table as it was
  logic       hit0;
  logic       fresh0;
  logic [7:0] table_slot0;

  assign hit0 = s3_holds[0][0] || s3_holds[0][1];
  assign fresh0 = !hit0 && room[0];
  assign table_slot0 = s3_holds[0][0] ? s3_slot[0][0] : s3_slot[0][1];

  // positions 1 and 2 are worked out for every outcome of the positions before them and
  // chosen once those are known, which keeps the chain of one triangle short.
  logic [1:0]      hit1_if;
  logic [1:0]      fresh1_if;
  logic [1:0]      way1_if;
  logic [1:0]      copy1_if;
  logic [1:0]      way_of1_if;

  always_comb begin
    for (int f0 = 0; f0 < 2; f0++) begin
      logic [1:0] over;
      logic [1:0] holds;
      for (int w = 0; w < 2; w++) begin
        over[w] = f0 == 1 && s3_same_set[0] && s3_ptr[0] == w;
        holds[w] = over[w] ? s3_same_index[0] : s3_holds[1][w];
      end
      hit1_if[f0] = holds[0] || holds[1];
      fresh1_if[f0] = !hit1_if[f0] && room[f0];
      way1_if[f0] = s3_ptr[1] ^ (f0 == 1 && s3_same_set[0]);
      way_of1_if[f0] = !holds[0];
      copy1_if[f0] = holds[0] ? over[0] : over[1];
    end
  end

  logic [1:0][1:0] hit2_if;
  logic [1:0][1:0] fresh2_if;
  logic [1:0][1:0] from_first_if;
  logic [1:0][1:0] from_second_if;
  logic [1:0][1:0] way_of2_if;

  always_comb begin
    for (int f0 = 0; f0 < 2; f0++) begin
      for (int f1 = 0; f1 < 2; f1++) begin
        logic [1:0] holds;
        logic [1:0] by_first;
        logic [1:0] by_second;
        logic       chosen;
        for (int w = 0; w < 2; w++) begin
          by_first[w] = f0 == 1 && s3_same_set[1] && s3_ptr[0] == w;
          by_second[w] = f1 == 1 && s3_same_set[2] && way1_if[f0] == w;
          if (by_second[w]) begin
            holds[w] = s3_same_index[2];
          end else if (by_first[w]) begin
            holds[w] = s3_same_index[1];
          end else begin
            holds[w] = s3_holds[2][w];
          end
        end
        chosen = !holds[0];
        hit2_if[f0][f1] = holds[0] || holds[1];
        fresh2_if[f0][f1] = !hit2_if[f0][f1] && room[f0 + f1];
        from_second_if[f0][f1] = by_second[chosen];
        from_first_if[f0][f1] = by_first[chosen] && !by_second[chosen];
        way_of2_if[f0][f1] = chosen;
      end
    end
  end

  // choose by the real outcomes
  logic [2:0]      hit;
  logic [2:0]      fresh;
  logic [2:0]      way;
  logic [2:0][7:0] slot;
  logic [2:0]      defined;

  logic [1:0] earlier_fresh;
  logic [1:0] all_fresh;

  always_comb begin
    logic f1;
    logic second_way;
    logic third_way;
    hit[0] = hit0;
    fresh[0] = fresh0;
    way[0] = s3_ptr[0];
    slot[0] = hit0 ? table_slot0 : used[7:0];

    hit[1] = hit1_if[fresh0];
    f1 = fresh1_if[fresh0];
    fresh[1] = f1;
    way[1] = way1_if[fresh0];
    second_way = way_of1_if[fresh0];
    if (!hit[1]) begin
      slot[1] = fresh0 ? next_used[1][7:0] : used[7:0];
    end else if (copy1_if[fresh0]) begin
      slot[1] = slot[0];
    end else begin
      slot[1] = s3_slot[1][second_way];
    end

    earlier_fresh = {1'b0, fresh0} + {1'b0, f1};
    hit[2] = hit2_if[fresh0][f1];
    fresh[2] = fresh2_if[fresh0][f1];
    way[2] = s3_ptr[2] ^ (fresh0 && s3_same_set[1]) ^ (f1 && s3_same_set[2]);
    third_way = way_of2_if[fresh0][f1];
    if (!hit[2]) begin
      slot[2] = next_used[earlier_fresh][7:0];
    end else if (from_second_if[fresh0][f1]) begin
      slot[2] = slot[1];
    end else if (from_first_if[fresh0][f1]) begin
      slot[2] = slot[0];
    end else begin
      slot[2] = s3_slot[2][third_way];
    end

    for (int p = 0; p < 3; p++) begin
      defined[p] = hit[p] || fresh[p];
    end
    all_fresh = earlier_fresh + {1'b0, fresh[2]};
  end

  // block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_triangles <= '0;
      block_slots <= '0;
      block_full <= 1'b0;
    end else if (s3_tri) begin
      block_triangles <= count + 1'b1;
      block_slots <= next_used[all_fresh];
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
