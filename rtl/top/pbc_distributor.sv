module pbc_distributor
  import pbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_open,
  input  logic                        tiler_valid,
  input  logic [TILER_W-1:0]          tiler_data,
  output logic                        tiler_ready,
  output logic [LANES-1:0]            tri_valid,
  output logic [LANES*REC_BEAT_W-1:0] tri_data,
  input  logic [LANES-1:0]            tri_credit
);

  localparam int LANE_W = $clog2(LANES);
  localparam int TAGS = 2 ** TAG_W;
  localparam int KEEP_W = 103;
  localparam int BODY_W = 96;
  localparam int OCC_W = $clog2(DIST_QUEUE_RECORDS + 1);
  localparam int LEFT_W = 8;
  localparam int LIMIT_W = 9;
  localparam int ERR_W = 7;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // slot body bits as kept from the tiler
  localparam int TAG_LSB = 96;

  function automatic int pair_index(input int i, input int j);
    return i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  function automatic logic config_accepted(input logic [3:0] field, input logic [SIZE_W-1:0] value);
    case (field)
      CFG_BASE: return 1'b1;
      CFG_END: return 1'b1;
      CFG_SIZE: return value[SIZE_W-1:0] >= SIZE_W'(MIN_REGION);
      CFG_VSEED: return 1'b1;
      CFG_ESEED: return 1'b1;
      CFG_LIMIT: return value[LIMIT_W-1:0] != '0 && value[LIMIT_W-1:0] <= RESET_LIMIT;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [ERR_W-1:0] err_step(input logic [ERR_W-1:0] count);
    return (count == '1) ? count : count + 1'b1;
  endfunction

  // tiler input
  logic                fifo_valid;
  logic [2*KEEP_W-1:0] fifo_beat;
  logic                fifo_take;

  pbc_tiler_input #(
    .KEEP_W(KEEP_W)
  ) u_tiler_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_open(port_open),
    .tiler_valid(tiler_valid),
    .tiler_data(tiler_data),
    .tiler_ready(tiler_ready),
    .beat_valid(fifo_valid),
    .beat(fifo_beat),
    .take(fifo_take)
  );

  // state
  // the fields that steer the decision shift with the beat, the wide body
  // stays in place
  logic [7:0]         slot_ctrl_q [2];
  logic               head_q;
  logic [BODY_W-1:0]  slot_body0_q;
  logic [BODY_W-1:0]  slot_body1_q;
  logic [BODY_W-1:0]  slot_body [2];

  logic [TAGS-1:0]    tag_open_q;
  logic [TAGS-1:0]    tag_wait_q;
  logic [LANE_W-1:0]  tag_lane_q [TAGS];

  logic [LANES-1:0]   lane_busy_q;
  logic [LANES-1:0]   lane_stale_q;
  logic [TAG_W-1:0]   lane_tag_q [LANES];
  logic [LEFT_W-1:0]  lane_left_q [LANES];
  logic [OCC_W-1:0]   occ_q [LANES];
  logic [PAIRS-1:0]   newer_q;
  logic [2:0]         order_q [PAIRS];

  logic [ADDR_W-1:0]  base_q;
  logic [ADDR_W-1:0]  end_q;
  logic [SIZE_W-1:0]  size_q;
  logic [24:0]        vseed_q;
  logic [31:0]        eseed_q;
  logic [LIMIT_W-1:0] limit_q;
  logic [ADDR_W-1:0]  ptr_q;
  logic [ADDR_W-1:0]  ptr_sum_q;
  logic [ADDR_W-1:0]  base_sum_q;
  logic               ptr_fit_q;
  logic               base_fit_q;
  logic               region_valid_q;
  logic [ERR_W-1:0]   err_q;

  logic [LANES-1:0]   write_a_q;
  logic [LANES-1:0]   write_b_q;
  logic [REC_W-2:0]   record_a_q;
  logic [REC_W-2:0]   record_b_q;
  logic [LANES-1:0]   pop;

  // slot fields
  logic [1:0]         kind [2];
  logic [95:0]        verts [2];
  logic [TAG_W-1:0]   tag [2];
  logic               start [2];
  logic               last [2];
  logic [3:0]         field [2];
  logic [63:0]        value [2];
  logic               cfg_ok [2];

  assign slot_body[0] = head_q ? slot_body1_q : slot_body0_q;
  assign slot_body[1] = slot_body1_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      kind[s] = slot_ctrl_q[s][1:0];
      tag[s] = slot_ctrl_q[s][4:2];
      start[s] = slot_ctrl_q[s][5];
      last[s] = slot_ctrl_q[s][6];
      cfg_ok[s] = slot_ctrl_q[s][7];
      field[s] = {start[s], tag[s]};
      verts[s] = slot_body[s][95:0];
      value[s] = slot_body[s][63:0];
    end
  end

  // slot classes against the current state
  logic               is_empty [2];
  logic               is_tri [2];
  logic               is_cfg [2];
  logic               is_bad [2];
  logic               plain [2];
  logic               drop [2];
  logic               restart [2];
  logic               opener [2];
  logic [LANE_W-1:0]  own_lane [2];
  logic [LANES-1:0]   own_onehot [2];
  logic               own_room1 [2];
  logic               own_room2 [2];
  logic               own_left1 [2];
  logic               own_left2 [2];

  logic [LANES-1:0]   free;
  logic [LANES-1:0]   room1;
  logic [LANES-1:0]   room2;
  logic [LANES-1:0]   left_is1;
  logic [LANES-1:0]   left_is2;
  logic [LANES-1:0]   lru;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free[l] = !lane_busy_q[l];
      room1[l] = occ_q[l] < OCC_W'(DIST_QUEUE_RECORDS);
      room2[l] = occ_q[l] < OCC_W'(DIST_QUEUE_RECORDS - 1);
      left_is1[l] = lane_left_q[l] == LEFT_W'(1);
      left_is2[l] = lane_left_q[l] == LEFT_W'(2);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      is_empty[s] = kind[s] == SLOT_EMPTY;
      is_tri[s] = kind[s] == SLOT_TRI;
      is_cfg[s] = kind[s] == SLOT_CFG;
      is_bad[s] = kind[s] == SLOT_BAD;

      own_lane[s] = tag_lane_q[tag[s]];
      own_onehot[s] = LANES'(1) << own_lane[s];
      own_room1[s] = room1[own_lane[s]];
      own_room2[s] = room2[own_lane[s]];
      own_left1[s] = left_is1[own_lane[s]];
      own_left2[s] = left_is2[own_lane[s]];

      plain[s] = is_tri[s] && !start[s] && tag_open_q[tag[s]];
      drop[s] = is_tri[s] && !start[s] && !tag_open_q[tag[s]] && !tag_wait_q[tag[s]];
      restart[s] = is_tri[s] && start[s] && tag_open_q[tag[s]];
      opener[s] = is_tri[s] && (start[s] ? !tag_open_q[tag[s]] : tag_wait_q[tag[s]]);
    end
  end

  // least recently used lane, meaningful while every lane is busy
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lru[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          lru[i] = lru[i] && newer_q[pair_index(j, i)];
        end else if (j > i) begin
          lru[i] = lru[i] && !newer_q[pair_index(i, j)];
        end
      end
    end
  end

  // lane order by queued records, lowest lane on a tie
  // order_q holds, for each pair of lanes i < j, whether occ_i - occ_j is at
  // most -1, 0 and 1, so that the order and the order with either lane one
  // record ahead need no compare in the decision cycle
  logic [LANES-1:0] prefer [LANES];
  logic [LANES-1:0] prefer_bump_i [LANES];
  logic [LANES-1:0] prefer_bump_j [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (i == j) begin
          prefer[i][j] = 1'b1;
          prefer_bump_i[i][j] = 1'b1;
          prefer_bump_j[i][j] = 1'b1;
        end else if (i < j) begin
          prefer[i][j] = order_q[pair_index(i, j)][1];
          prefer_bump_i[i][j] = order_q[pair_index(i, j)][0];
          prefer_bump_j[i][j] = order_q[pair_index(i, j)][2];
        end else begin
          prefer[i][j] = !order_q[pair_index(j, i)][1];
          prefer_bump_i[i][j] = !order_q[pair_index(j, i)][2];
          prefer_bump_j[i][j] = !order_q[pair_index(j, i)][0];
        end
      end
    end
  end

  // region
  logic               wrap;
  logic               region_refused;
  logic [ADDR_W-1:0]  region_base;
  logic [ADDR_W-1:0]  region_next;
  logic               limit_is1;
  logic               limit_is2;
  logic [LEFT_W-1:0]  limit_less1;
  logic [LEFT_W-1:0]  limit_less2;

  assign wrap = !ptr_fit_q;
  assign region_refused = wrap && !base_fit_q;
  assign region_base = wrap ? base_q : ptr_q;
  assign region_next = wrap ? base_sum_q : ptr_sum_q;
  assign limit_is1 = limit_q == LIMIT_W'(1);
  assign limit_is2 = limit_q == LIMIT_W'(2);
  assign limit_less1 = LEFT_W'(limit_q - 1'b1);
  assign limit_less2 = LEFT_W'(limit_q - 2'd2);

  // slot 0
  logic               any_free;
  logic [LANES-1:0]   choice0;
  logic [LANE_W-1:0]  choice0_lane;
  logic               stale0;
  logic               go_restart0;
  logic               go_evict0;
  logic               refuse0;
  logic               go_open0;
  logic               go_plain0;
  logic               closes0;
  logic               closes_now0;
  logic               error0;
  logic               done0;

  always_comb begin
    any_free = |free;

    for (int i = 0; i < LANES; i++) begin
      choice0[i] = free[i] && &(~free | prefer[i]);
    end

    choice0_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (choice0[l]) begin
        choice0_lane = LANE_W'(l);
      end
    end

    stale0 = |(choice0 & lane_stale_q);
    closes0 = last[0] || own_left1[0];
    closes_now0 = last[0] || limit_is1;

    go_restart0 = restart[0] && own_room1[0];
    go_plain0 = plain[0] && own_room1[0];
    refuse0 = opener[0] && region_valid_q && region_refused;
    go_evict0 = opener[0] && region_valid_q && !region_refused && !any_free && |(lru & room1);
    go_open0 = opener[0] && region_valid_q && !region_refused && any_free && |(choice0 & (stale0 ? room2 : room1));

    error0 = is_bad[0] || drop[0] || (is_cfg[0] && !cfg_ok[0]) || refuse0 || go_restart0;
    done0 = is_empty[0] || is_bad[0] || is_cfg[0] || drop[0] || refuse0 || go_plain0 || go_open0;
  end

  // lane choices for slot 1 behind a plain triangle of slot 0, one for each
  // lane that the triangle can go to and for whether it ends that lane's block,
  // so that only the final pick waits on slot 0
  logic [LANES-1:0]   pick [LANES][2];
  logic               pick_any [LANES][2];
  logic               pick_stale [LANES][2];
  logic               pick_room [LANES][2];

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int c = 0; c < 2; c++) begin
        logic [LANES-1:0] pool;
        logic             shared;

        pool = free;
        if (c == 1) begin
          pool[b] = 1'b1;
        end

        for (int i = 0; i < LANES; i++) begin
          pick[b][c][i] = pool[i];
          for (int j = 0; j < LANES; j++) begin
            if (i == b) begin
              pick[b][c][i] = pick[b][c][i] && (!pool[j] || prefer_bump_i[i][j]);
            end else if (j == b) begin
              pick[b][c][i] = pick[b][c][i] && (!pool[j] || prefer_bump_j[i][j]);
            end else begin
              pick[b][c][i] = pick[b][c][i] && (!pool[j] || prefer[i][j]);
            end
          end
        end

        pick_any[b][c] = |pool;
        pick_stale[b][c] = |(pick[b][c] & lane_stale_q);
        shared = pick[b][c][b];
        pick_room[b][c] = |(pick[b][c] & ((pick_stale[b][c] || shared) ? room2 : room1));
      end
    end
  end

  // slot 1, taken in the same cycle only where it does not wait on slot 0
  logic               same_tag;
  logic [LANES-1:0]   choice1;
  logic [LANE_W-1:0]  choice1_lane;
  logic               any_free1;
  logic               stale1;
  logic               room_ok1;
  logic               after_close1;
  logic               opener1;
  logic               opener1_ok;
  logic               go_follow1;
  logic               go_plain1_same;
  logic               go_plain1_other;
  logic               go_plain1;
  logic               go_drop1;
  logic               go_cfg1;
  logic               refuse1;
  logic               go_open1;
  logic               error1;
  logic               done1;

  always_comb begin
    same_tag = is_tri[0] && is_tri[1] && tag[0] == tag[1];

    if (go_plain0) begin
      choice1 = pick[own_lane[0]][closes0];
      any_free1 = pick_any[own_lane[0]][closes0];
      stale1 = pick_stale[own_lane[0]][closes0];
      room_ok1 = pick_room[own_lane[0]][closes0];
    end else begin
      choice1 = choice0;
      any_free1 = any_free;
      stale1 = stale0;
      room_ok1 = |(choice0 & (stale0 ? room2 : room1));
    end

    choice1_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (choice1[l]) begin
        choice1_lane = LANE_W'(l);
      end
    end

    go_follow1 = done0 && same_tag && go_open0 && !start[1] && !closes_now0 && !stale0 && |(choice0 & room2);
    go_plain1_same = done0 && same_tag && go_plain0 && !closes0 && plain[1] && own_room2[0];
    go_plain1_other = done0 && !same_tag && plain[1] && own_room1[1] && !(go_open0 && stale0);
    go_plain1 = go_plain1_same || go_plain1_other;
    go_cfg1 = done0 && is_cfg[1] && !is_cfg[0];

    // slot 1 on the tag that slot 0 has just closed: a start or a continuation
    // opens a new block, and a plain triangle after an end is dropped
    after_close1 = same_tag && go_plain0 && closes0;
    if (after_close1) begin
      go_drop1 = done0 && !start[1] && last[0];
      opener1 = start[1] || !last[0];
    end else begin
      go_drop1 = done0 && drop[1] && !(same_tag && opener[0]);
      opener1 = opener[1] && !(same_tag && plain[0]);
    end

    opener1_ok = done0 && opener1 && !opener[0] && !(is_cfg[0] && cfg_ok[0]) && region_valid_q;
    refuse1 = opener1_ok && region_refused;
    go_open1 = opener1_ok && !region_refused && any_free1 && !(stale1 && go_plain0) && room_ok1;

    error1 = (done0 && is_bad[1]) || go_drop1 || (go_cfg1 && !cfg_ok[1]) || refuse1;
    done1 = done0 && (is_empty[1] || is_bad[1] || go_cfg1 || go_drop1 || go_plain1 || go_follow1 || go_open1 || refuse1);
  end

  // every sum that the next state needs, formed from the flops so that the
  // late decisions only select among them
  logic [OCC_W-1:0]   occ_less1 [LANES];
  logic [OCC_W-1:0]   occ_plus1 [LANES];
  logic [OCC_W-1:0]   occ_plus2 [LANES];
  logic [LEFT_W-1:0]  left_less1 [LANES];
  logic [LEFT_W-1:0]  left_less2 [LANES];
  logic [ERR_W-1:0]   err_plus1;
  logic [ERR_W-1:0]   err_plus2;

  logic [8:0]         order_at [PAIRS];
  logic [2:0]         order_next [PAIRS][3][3];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        logic signed [OCC_W+1:0] diff;
        diff = $signed({2'b00, occ_q[i]}) - $signed({2'b00, occ_q[j]});
        for (int t = 0; t < 9; t++) begin
          order_at[pair_index(i, j)][t] = diff <= $signed((OCC_W+2)'(t - 4));
        end

        // offsets by the pops, which come early, for every count of writes
        for (int wi = 0; wi < 3; wi++) begin
          for (int wj = 0; wj < 3; wj++) begin
            for (int c = 0; c < 3; c++) begin
              case ({pop[i], pop[j]})
                2'b10: order_next[pair_index(i, j)][wi][wj][c] = order_at[pair_index(i, j)][c - wi + wj + 4];
                2'b01: order_next[pair_index(i, j)][wi][wj][c] = order_at[pair_index(i, j)][c - wi + wj + 2];
                default: order_next[pair_index(i, j)][wi][wj][c] = order_at[pair_index(i, j)][c - wi + wj + 3];
              endcase
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      occ_less1[l] = occ_q[l] - 1'b1;
      occ_plus1[l] = occ_q[l] + 1'b1;
      occ_plus2[l] = occ_q[l] + OCC_W'(2);
      left_less1[l] = lane_left_q[l] - 1'b1;
      left_less2[l] = lane_left_q[l] - LEFT_W'(2);
    end
    err_plus1 = err_step(err_q);
    err_plus2 = err_step(err_plus1);
  end

  // records, without the top bit, which is zero in every kind
  // the data is chosen from the slot classes alone, and only the write enables
  // wait for the room and lane checks
  logic [ERR_W-1:0]   err_after0;
  logic [REC_W-2:0]   config_record;
  logic [REC_W-2:0]   start_record0;
  logic [REC_W-2:0]   start_record1;
  logic [REC_W-2:0]   tri_record0;
  logic [REC_W-2:0]   tri_record1;
  logic [REC_W-2:0]   close_record;
  logic               limit_hit1;
  logic [LANES-1:0]   lane_tri1;
  logic [LANES-1:0]   write_a;
  logic [LANES-1:0]   write_b;
  logic [REC_W-2:0]   record_a;
  logic [REC_W-2:0]   record_b;

  always_comb begin
    err_after0 = error0 ? err_plus1 : err_q;

    if (same_tag && opener[0]) begin
      limit_hit1 = limit_is2;
      lane_tri1 = choice0;
    end else if (same_tag) begin
      limit_hit1 = own_left2[0];
      lane_tri1 = own_onehot[0];
    end else begin
      limit_hit1 = own_left1[1];
      lane_tri1 = own_onehot[1];
    end

    config_record = '0;
    config_record[1:0] = REC_CFG;
    config_record[26:2] = vseed_q;
    config_record[58:27] = eseed_q;
    config_record[74:59] = size_q;

    close_record = '0;
    close_record[1:0] = REC_CLOSE;
    close_record[2] = !restart[0];
    close_record[3] = restart[0];

    tri_record0 = '0;
    tri_record0[1:0] = REC_TRI;
    tri_record0[97:2] = verts[0];
    tri_record0[98] = closes0;
    tri_record0[99] = closes0 && !last[0];

    tri_record1 = '0;
    tri_record1[1:0] = REC_TRI;
    tri_record1[97:2] = verts[1];
    tri_record1[98] = last[1] || limit_hit1;
    tri_record1[99] = limit_hit1 && !last[1];

    start_record0 = '0;
    start_record0[1:0] = REC_START;
    start_record0[97:2] = verts[0];
    start_record0[98] = closes_now0;
    start_record0[99] = closes_now0 && !last[0];
    start_record0[133:100] = region_base;
    start_record0[134] = !start[0];
    start_record0[135] = wrap;
    start_record0[142:136] = err_q;

    start_record1 = '0;
    start_record1[1:0] = REC_START;
    start_record1[97:2] = verts[1];
    start_record1[98] = last[1] || limit_is1;
    start_record1[99] = limit_is1 && !last[1];
    start_record1[133:100] = region_base;
    start_record1[134] = !start[1];
    start_record1[135] = wrap;
    start_record1[142:136] = err_after0;

    // record a belongs to slot 0, or carries the configuration ahead of slot 1
    if (restart[0] || (opener[0] && !any_free)) begin
      record_a = close_record;
    end else if (opener[0] && !stale0) begin
      record_a = start_record0;
    end else if (plain[0]) begin
      record_a = tri_record0;
    end else begin
      record_a = config_record;
    end

    write_a = '0;
    if (go_restart0) begin
      write_a = own_onehot[0];
    end else if (go_evict0) begin
      write_a = lru;
    end else if (go_open0) begin
      write_a = choice0;
    end else if (go_plain0) begin
      write_a = own_onehot[0];
    end else if (go_open1 && stale1) begin
      write_a = choice1;
    end

    if (opener[0] && stale0 && !region_refused && any_free) begin
      record_b = start_record0;
    end else if (opener[0]) begin
      record_b = tri_record1;
    end else if (opener1) begin
      record_b = start_record1;
    end else begin
      record_b = tri_record1;
    end

    write_b = '0;
    if (go_open0 && stale0) begin
      write_b = choice0;
    end else if (go_plain1 || go_follow1) begin
      write_b = lane_tri1;
    end else if (go_open1) begin
      write_b = choice1;
    end
  end

  // next state
  logic [TAGS-1:0]    tag_open_d;
  logic [TAGS-1:0]    tag_wait_d;
  logic [LANE_W-1:0]  tag_lane_d [TAGS];
  logic [LANES-1:0]   lane_busy_d;
  logic [LANES-1:0]   lane_stale_d;
  logic [TAG_W-1:0]   lane_tag_d [LANES];
  logic [LEFT_W-1:0]  lane_left_d [LANES];
  logic [OCC_W-1:0]   occ_d [LANES];
  logic [PAIRS-1:0]   newer_d;
  logic [2:0]         order_d [PAIRS];
  logic [1:0]         writes [LANES];
  logic [LANES-1:0]   use0;
  logic [LANES-1:0]   use1;
  logic [LANES-1:0]   ended0;
  logic [LANES-1:0]   ended1;
  logic [LANES-1:0]   opened0;
  logic [LANES-1:0]   opened1;
  logic [LANES-1:0]   reused;
  logic               closes1;

  logic [ADDR_W-1:0]  base_d;
  logic [ADDR_W-1:0]  end_d;
  logic [SIZE_W-1:0]  size_d;
  logic [24:0]        vseed_d;
  logic [31:0]        eseed_d;
  logic [LIMIT_W-1:0] limit_d;
  logic [ADDR_W-1:0]  ptr_d;
  logic               region_change;
  logic [ERR_W-1:0]   err_d;
  logic               cfg_write;
  logic [3:0]         cfg_field;
  logic [ADDR_W-1:0]  cfg_value;

  always_comb begin
    closes1 = last[1] || limit_hit1;

    // lane events of this cycle
    ended0 = '0;
    if (go_restart0) begin
      ended0 = own_onehot[0];
    end else if (go_evict0) begin
      ended0 = lru;
    end else if (go_plain0 && closes0) begin
      ended0 = own_onehot[0];
    end
    opened0 = go_open0 ? choice0 : '0;
    ended1 = (go_plain1 || go_follow1) && closes1 ? lane_tri1 : '0;
    opened1 = go_open1 ? choice1 : '0;
    use0 = go_open0 ? choice0 : go_plain0 ? own_onehot[0] : '0;
    use1 = go_open1 ? choice1 : (go_plain1 || go_follow1) ? lane_tri1 : '0;

    // lane fields are dead while the lane is free, so a free lane, or the one
    // that slot 0 ends, takes the values of a new block whether or not it opens
    reused = free | (go_plain0 && closes0 ? own_onehot[0] : '0);

    for (int l = 0; l < LANES; l++) begin
      lane_busy_d[l] = lane_busy_q[l];
      if (ended0[l]) begin
        lane_busy_d[l] = 1'b0;
      end
      if (opened0[l]) begin
        lane_busy_d[l] = !closes_now0;
      end
      if (ended1[l]) begin
        lane_busy_d[l] = 1'b0;
      end
      if (opened1[l]) begin
        lane_busy_d[l] = !(last[1] || limit_is1);
      end

      lane_stale_d[l] = lane_stale_q[l] && !opened0[l] && !opened1[l];

      if (reused[l]) begin
        lane_left_d[l] = (go_follow1 && choice0[l]) ? limit_less2 : limit_less1;
        lane_tag_d[l] = (opener[0] && choice0[l]) ? tag[0] : tag[1];
      end else if (use0[l] && use1[l]) begin
        lane_left_d[l] = left_less2[l];
        lane_tag_d[l] = lane_tag_q[l];
      end else if (use0[l] || use1[l]) begin
        lane_left_d[l] = left_less1[l];
        lane_tag_d[l] = lane_tag_q[l];
      end else begin
        lane_left_d[l] = lane_left_q[l];
        lane_tag_d[l] = lane_tag_q[l];
      end
    end

    // tags, slot 0 first
    tag_open_d = tag_open_q;
    tag_wait_d = tag_wait_q;

    if (go_restart0) begin
      tag_open_d[tag[0]] = 1'b0;
    end

    if (go_evict0) begin
      for (int l = 0; l < LANES; l++) begin
        if (lru[l]) begin
          tag_open_d[lane_tag_q[l]] = 1'b0;
        end
      end
    end

    if (refuse0) begin
      tag_open_d[tag[0]] = 1'b0;
      tag_wait_d[tag[0]] = 1'b0;
    end

    if (go_open0) begin
      tag_open_d[tag[0]] = !closes_now0;
      tag_wait_d[tag[0]] = closes_now0 && !last[0];
    end

    if (go_plain0 && closes0) begin
      tag_open_d[tag[0]] = 1'b0;
      tag_wait_d[tag[0]] = !last[0];
    end

    if ((go_plain1 || go_follow1) && closes1) begin
      tag_open_d[tag[1]] = 1'b0;
      tag_wait_d[tag[1]] = !last[1];
    end

    if (refuse1) begin
      tag_open_d[tag[1]] = 1'b0;
      tag_wait_d[tag[1]] = 1'b0;
    end

    if (go_open1) begin
      tag_open_d[tag[1]] = !(last[1] || limit_is1);
      tag_wait_d[tag[1]] = limit_is1 && !last[1];
    end

    // a tag's lane is dead while the tag is not open
    for (int t = 0; t < TAGS; t++) begin
      tag_lane_d[t] = tag_lane_q[t];
      if (!tag_open_q[t] || (go_plain0 && closes0 && tag[0] == TAG_W'(t))) begin
        tag_lane_d[t] = (opener[0] && tag[0] == TAG_W'(t)) ? choice0_lane : choice1_lane;
      end
    end

    // region pointer
    ptr_d = ptr_q;
    region_change = 1'b0;

    if (refuse0 || refuse1) begin
      ptr_d = base_q;
      region_change = 1'b1;
    end

    if (go_open0 || go_open1) begin
      ptr_d = region_next;
      region_change = 1'b1;
    end

    // configuration write, at most one a cycle and always after the opens
    cfg_write = is_cfg[0] ? cfg_ok[0] : go_cfg1 && cfg_ok[1];
    cfg_field = is_cfg[0] ? field[0] : field[1];
    cfg_value = is_cfg[0] ? value[0][ADDR_W-1:0] : value[1][ADDR_W-1:0];

    base_d = base_q;
    end_d = end_q;
    size_d = size_q;
    vseed_d = vseed_q;
    eseed_d = eseed_q;
    limit_d = limit_q;

    if (cfg_write) begin
      case (cfg_field)
        CFG_BASE: begin
          base_d = cfg_value;
          ptr_d = cfg_value;
          region_change = 1'b1;
        end
        CFG_END: begin
          end_d = cfg_value;
          region_change = 1'b1;
        end
        CFG_SIZE: begin
          size_d = cfg_value[SIZE_W-1:0];
          region_change = 1'b1;
          if (cfg_value[SIZE_W-1:0] != size_q) begin
            lane_stale_d = '1;
          end
        end
        CFG_VSEED: begin
          vseed_d = cfg_value[24:0];
          if (cfg_value[24:0] != vseed_q) begin
            lane_stale_d = '1;
          end
        end
        CFG_ESEED: begin
          eseed_d = cfg_value[31:0];
          if (cfg_value[31:0] != eseed_q) begin
            lane_stale_d = '1;
          end
        end
        CFG_LIMIT: begin
          limit_d = cfg_value[LIMIT_W-1:0];
        end
        default: begin
        end
      endcase
    end

    // protocol errors, cleared by each start record
    if (go_open1) begin
      err_d = '0;
    end else if (go_open0) begin
      err_d = error1 ? ERR_W'(1) : '0;
    end else if (error0 && error1) begin
      err_d = err_plus2;
    end else if (error0 || error1) begin
      err_d = err_plus1;
    end else begin
      err_d = err_q;
    end

    // queue occupancy as the distributor sees it, records in flight included
    for (int l = 0; l < LANES; l++) begin
      writes[l] = {write_a[l] && write_b[l], write_a[l] ^ write_b[l]};
      case ({write_a[l], write_b[l], pop[l]})
        3'b001: occ_d[l] = occ_less1[l];
        3'b100: occ_d[l] = occ_plus1[l];
        3'b010: occ_d[l] = occ_plus1[l];
        3'b111: occ_d[l] = occ_plus1[l];
        3'b110: occ_d[l] = occ_plus2[l];
        default: occ_d[l] = occ_q[l];
      endcase
    end

    // lane order for the next cycle, picked by the number of records written
    // to each lane of the pair
    // constant indices only, because writes is two bits wide and order_next
    // has no entry for 3
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        order_d[pair_index(i, j)] = order_next[pair_index(i, j)][0][0];
        for (int wi = 0; wi < 3; wi++) begin
          for (int wj = 0; wj < 3; wj++) begin
            if (writes[i] == 2'(wi) && writes[j] == 2'(wj)) begin
              order_d[pair_index(i, j)] = order_next[pair_index(i, j)][wi][wj];
            end
          end
        end
      end
    end

    // last use, slot 1 after slot 0
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (use1[i]) begin
          newer_d[pair_index(i, j)] = 1'b1;
        end else if (use1[j]) begin
          newer_d[pair_index(i, j)] = 1'b0;
        end else if (use0[i]) begin
          newer_d[pair_index(i, j)] = 1'b1;
        end else if (use0[j]) begin
          newer_d[pair_index(i, j)] = 1'b0;
        end else begin
          newer_d[pair_index(i, j)] = newer_q[pair_index(i, j)];
        end
      end
    end
  end

  // beat register
  // a beat whose slot 0 is done but whose slot 1 must wait leaves its bodies in
  // place and points slot 0 at the slot 1 body, so that no wide select hangs on
  // the late decision
  logic beat_done;
  logic beat_shift;
  logic body_clk;

  assign beat_done = done0 && done1;
  assign beat_shift = done0 && !done1;
  assign fifo_take = beat_done && fifo_valid;

  logic [7:0] fifo_ctrl [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fifo_ctrl[s][1:0] = fifo_valid ? fifo_beat[s*KEEP_W+KEEP_W-1 -: 2] : SLOT_EMPTY;
      fifo_ctrl[s][6:2] = fifo_beat[s*KEEP_W+TAG_LSB +: 5];
      fifo_ctrl[s][7] = config_accepted(fifo_beat[s*KEEP_W+TAG_LSB +: 4], fifo_beat[s*KEEP_W +: SIZE_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ctrl_q[0] <= '0;
      slot_ctrl_q[1] <= '0;
      head_q <= 1'b0;
    end else if (beat_done) begin
      slot_ctrl_q[0] <= fifo_ctrl[0];
      slot_ctrl_q[1] <= fifo_ctrl[1];
      head_q <= 1'b0;
    end else if (beat_shift) begin
      slot_ctrl_q[0] <= slot_ctrl_q[1];
      slot_ctrl_q[1] <= '0;
      head_q <= 1'b1;
    end
  end

  pbc_clock_gate u_body_gate (
    .clk(clk),
    .enable(fifo_take),
    .scan_en(scan_en),
    .gated_clk(body_clk)
  );

  always_ff @(posedge body_clk) begin
    slot_body0_q <= fifo_beat[BODY_W-1:0];
    slot_body1_q <= fifo_beat[KEEP_W +: BODY_W];
  end

  // distributor state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_open_q <= '0;
      tag_wait_q <= '0;
      lane_busy_q <= '0;
      lane_stale_q <= '0;
      newer_q <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        order_q[p] <= 3'b110;
      end
      base_q <= RESET_BASE;
      end_q <= RESET_END;
      size_q <= RESET_SIZE;
      vseed_q <= '0;
      eseed_q <= '0;
      limit_q <= RESET_LIMIT;
      ptr_q <= RESET_BASE;
      region_valid_q <= 1'b0;
      err_q <= '0;
      write_a_q <= '0;
      write_b_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        occ_q[l] <= '0;
      end
    end else begin
      tag_open_q <= tag_open_d;
      tag_wait_q <= tag_wait_d;
      lane_busy_q <= lane_busy_d;
      lane_stale_q <= lane_stale_d;
      newer_q <= newer_d;
      order_q <= order_d;
      base_q <= base_d;
      end_q <= end_d;
      size_q <= size_d;
      vseed_q <= vseed_d;
      eseed_q <= eseed_d;
      limit_q <= limit_d;
      ptr_q <= ptr_d;
      region_valid_q <= !region_change;
      err_q <= err_d;
      write_a_q <= write_a;
      write_b_q <= write_b;
      occ_q <= occ_d;
    end
  end

  // tag and lane fields are read only while their open or busy bit is set
  always_ff @(posedge clk) begin
    tag_lane_q <= tag_lane_d;
    lane_tag_q <= lane_tag_d;
    lane_left_q <= lane_left_d;
    record_a_q <= record_a;
    record_b_q <= record_b;
  end

  // region sums for the next open, valid one cycle after any change
  // the fit is the sign of one three-input sum, to keep a single carry chain
  logic [ADDR_W+1:0] ptr_room;
  logic [ADDR_W+1:0] base_room;

  assign ptr_room = {2'b00, end_q} - {2'b00, ptr_q} - {{(ADDR_W+2-SIZE_W){1'b0}}, size_q};
  assign base_room = {2'b00, end_q} - {2'b00, base_q} - {{(ADDR_W+2-SIZE_W){1'b0}}, size_q};

  always_ff @(posedge clk) begin
    ptr_sum_q <= ptr_q + {{(ADDR_W-SIZE_W){1'b0}}, size_q};
    base_sum_q <= base_q + {{(ADDR_W-SIZE_W){1'b0}}, size_q};
    ptr_fit_q <= !ptr_room[ADDR_W+1];
    base_fit_q <= !base_room[ADDR_W+1];
  end

  // lane queues
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    pbc_record_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_a(write_a_q[l]),
      .write_b(write_b_q[l]),
      .record_a(record_a_q),
      .record_b(record_b_q),
      .pop(pop[l]),
      .tri_valid(tri_valid[l]),
      .tri_data(tri_data[l*REC_BEAT_W +: REC_BEAT_W]),
      .tri_credit(tri_credit[l])
    );
  end

endmodule
