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
  logic [TAGS-1:0]    slot_tag_q [2];
  logic               head_q;
  logic [BODY_W-1:0]  slot_body0_q;
  logic [BODY_W-1:0]  slot_body1_q;
  logic [BODY_W-1:0]  slot_body [2];

  logic [TAGS-1:0]    tag_open_q;
  logic [TAGS-1:0]    tag_wait_q;
  logic [LANES-1:0]   tag_lane_q [TAGS];
  logic [LEFT_W-1:0]  tag_left_q [TAGS];
  logic [TAGS-1:0]    tag_left1_q;
  logic [TAGS-1:0]    tag_left2_q;

  logic [LANES-1:0]   lane_busy_q;
  logic [LANES-1:0]   lane_stale_q;
  logic [TAG_W-1:0]   lane_tag_q [LANES];
  logic [PAIRS-1:0]   newer_q;

  // queue occupancy
  // occ_q and its flags leave out last cycle's writes, which queued_q holds
  // one-hot (none, one, two) and delta_q as a one-hot difference for each pair
  // (-2 to 2), so that the late write enables need little logic before a flop
  logic [OCC_W-1:0]   occ_q [LANES];
  logic [3:0]         room_at_q [LANES];
  logic [2:0]         queued_q [LANES];
  logic [6:0]         order_at_q [PAIRS];
  logic [4:0]         delta_q [PAIRS];
  logic signed [OCC_W:0] diff_q [PAIRS];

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
  logic signed [ADDR_W:0] end_less_size_q;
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
  logic               own_open [2];
  logic               own_wait [2];
  logic [LANES-1:0]   own_onehot [2];
  logic               own_room1 [2];
  logic               own_room2 [2];
  logic               own_left1 [2];
  logic               own_left2 [2];

  logic [LANES-1:0]   free;
  logic [LANES-1:0]   room1;
  logic [LANES-1:0]   room2;
  logic [LANES-1:0]   lru;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free[l] = !lane_busy_q[l];
      room1[l] = |(queued_q[l] & room_at_q[l][2:0]);
      room2[l] = |(queued_q[l] & room_at_q[l][3:1]);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      is_empty[s] = kind[s] == SLOT_EMPTY;
      is_tri[s] = kind[s] == SLOT_TRI;
      is_cfg[s] = kind[s] == SLOT_CFG;
      is_bad[s] = kind[s] == SLOT_BAD;

      own_onehot[s] = '0;
      for (int t = 0; t < TAGS; t++) begin
        if (slot_tag_q[s][t]) begin
          own_onehot[s] = own_onehot[s] | tag_lane_q[t];
        end
      end
      own_room1[s] = |(own_onehot[s] & room1);
      own_room2[s] = |(own_onehot[s] & room2);
      own_left1[s] = |(slot_tag_q[s] & tag_left1_q);
      own_left2[s] = |(slot_tag_q[s] & tag_left2_q);
      own_open[s] = |(slot_tag_q[s] & tag_open_q);
      own_wait[s] = |(slot_tag_q[s] & tag_wait_q);

      plain[s] = is_tri[s] && !start[s] && own_open[s];
      drop[s] = is_tri[s] && !start[s] && !own_open[s] && !own_wait[s];
      restart[s] = is_tri[s] && start[s] && own_open[s];
      opener[s] = is_tri[s] && (start[s] ? !own_open[s] : own_wait[s]);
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
  // order_at_q holds, for each pair i < j, whether occ_i - occ_j is at most
  // k - 3 for k = 0 to 6, and last cycle's writes pick the threshold, so the
  // order and the order with either lane one record ahead need no compare here
  logic [LANES-1:0] prefer [LANES];
  logic [LANES-1:0] prefer_bump_i [LANES];
  logic [LANES-1:0] prefer_bump_j [LANES];
  logic [2:0]       order [PAIRS];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int c = 0; c < 3; c++) begin
        order[p][c] = |(delta_q[p] & {order_at_q[p][c], order_at_q[p][c+1], order_at_q[p][c+2], order_at_q[p][c+3], order_at_q[p][c+4]});
      end
    end

    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (i == j) begin
          prefer[i][j] = 1'b1;
          prefer_bump_i[i][j] = 1'b1;
          prefer_bump_j[i][j] = 1'b1;
        end else if (i < j) begin
          prefer[i][j] = order[pair_index(i, j)][1];
          prefer_bump_i[i][j] = order[pair_index(i, j)][0];
          prefer_bump_j[i][j] = order[pair_index(i, j)][2];
        end else begin
          prefer[i][j] = !order[pair_index(j, i)][1];
          prefer_bump_i[i][j] = !order[pair_index(j, i)][2];
          prefer_bump_j[i][j] = !order[pair_index(j, i)][0];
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
  logic               limit_is3;
  logic               limit_is4;
  logic [LEFT_W-1:0]  limit_less1;
  logic [LEFT_W-1:0]  limit_less2;

  assign wrap = !ptr_fit_q;
  assign region_refused = wrap && !base_fit_q;
  assign region_base = wrap ? base_q : ptr_q;
  assign region_next = wrap ? base_sum_q : ptr_sum_q;
  assign limit_is1 = limit_q == LIMIT_W'(1);
  assign limit_is2 = limit_q == LIMIT_W'(2);
  assign limit_is3 = limit_q == LIMIT_W'(3);
  assign limit_is4 = limit_q == LIMIT_W'(4);
  assign limit_less1 = LEFT_W'(limit_q - 1'b1);
  assign limit_less2 = LEFT_W'(limit_q - 2'd2);

  // slot 0
  logic               any_free;
  logic [LANES-1:0]   choice0;
  logic               stale0;
  logic               open_room0;
  logic [LANES-1:0]   open_room;
  logic               go_restart0;
  logic               go_evict0;
  logic               refuse0;
  logic               go_open0;
  logic               go_plain0;
  logic               closes0;
  logic               closes_now0;
  logic               passed0;
  logic               early_error0;
  logic               error0;
  logic               done0;

  always_comb begin
    any_free = |free;

    for (int i = 0; i < LANES; i++) begin
      choice0[i] = free[i] && &(~free | prefer[i]);
    end

    // a stale lane takes a configuration record ahead of the start
    open_room = (lane_stale_q & room2) | (~lane_stale_q & room1);
    stale0 = |(choice0 & lane_stale_q);
    open_room0 = |(choice0 & open_room);
    closes0 = last[0] || own_left1[0];
    closes_now0 = last[0] || limit_is1;

    go_restart0 = restart[0] && own_room1[0];
    go_plain0 = plain[0] && own_room1[0];
    refuse0 = opener[0] && region_valid_q && region_refused;
    go_evict0 = opener[0] && region_valid_q && !region_refused && !any_free && |(lru & room1);
    go_open0 = opener[0] && region_valid_q && !region_refused && any_free && open_room0;

    // done without a record: empty, reserved, configuration or dropped
    passed0 = is_empty[0] || is_bad[0] || is_cfg[0] || drop[0];
    early_error0 = is_bad[0] || drop[0] || (is_cfg[0] && !cfg_ok[0]);
    error0 = early_error0 || refuse0 || go_restart0;
    done0 = passed0 || refuse0 || go_plain0 || go_open0;
  end

  // lane choice for slot 1 where slot 0 ends the block on lane b, which then
  // joins the free lanes one record fuller
  logic [LANES-1:0]   pick [LANES];
  logic               pick_stale [LANES];
  logic               pick_room [LANES];
  logic [LANES-1:0]   close_choice;
  logic               close_stale;
  logic               close_room;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic [LANES-1:0] pool;
      logic [LANES-1:0] close_room_need;

      pool = free;
      pool[b] = 1'b1;

      for (int i = 0; i < LANES; i++) begin
        pick[b][i] = pool[i];
        for (int j = 0; j < LANES; j++) begin
          if (i == b) begin
            pick[b][i] = pick[b][i] && (!pool[j] || prefer_bump_i[i][j]);
          end else if (j == b) begin
            pick[b][i] = pick[b][i] && (!pool[j] || prefer_bump_j[i][j]);
          end else begin
            pick[b][i] = pick[b][i] && (!pool[j] || prefer[i][j]);
          end
        end
      end

      // lane b itself takes slot 0's triangle as well, so it needs room for two
      close_room_need = open_room;
      close_room_need[b] = room2[b];
      pick_stale[b] = |(pick[b] & lane_stale_q);
      pick_room[b] = |(pick[b] & close_room_need);
    end

    close_choice = '0;
    close_stale = 1'b0;
    close_room = 1'b0;
    for (int b = 0; b < LANES; b++) begin
      if (own_onehot[0][b]) begin
        close_choice = close_choice | pick[b];
        close_stale = close_stale | pick_stale[b];
        close_room = close_room | pick_room[b];
      end
    end
  end

  // slot 1, taken in the same cycle only where it does not wait on slot 0
  // its outcomes are formed for each way that slot 0 can finish, and the late
  // slot 0 decision only selects among them
  logic               same_tag;
  logic               follow1;
  logic               plain1_same;
  logic               plain1_other;
  logic               drop1_closed;
  logic               drop1_rest;
  logic               opener1_closed;
  logic               opener1_kept;
  logic               opener1_passed;
  logic               start1;
  logic               region_ok;
  logic               closed0;
  logic               kept0;
  logic               go_follow1;
  logic               go_plain1_same;
  logic               go_plain1_other;
  logic               go_plain1;
  logic               go_drop1;
  logic               go_cfg1;
  logic               open1_closed;
  logic               open1_kept;
  logic               open1_passed;
  logic               go_open1;
  logic               refuse1;
  logic               error1;
  logic               done1;
  logic [LANES-1:0]   choice1;

  always_comb begin
    same_tag = is_tri[0] && is_tri[1] && tag[0] == tag[1];
    region_ok = region_valid_q && !region_refused;

    follow1 = same_tag && !start[1] && !closes_now0 && !stale0 && |(choice0 & room2);
    plain1_same = same_tag && !closes0 && plain[1] && own_room2[0];
    plain1_other = !same_tag && plain[1] && own_room1[1];
    drop1_closed = same_tag && !start[1] && last[0];
    drop1_rest = drop[1] && !(same_tag && opener[0]);

    // openers behind a slot 0 that ends its block, sends a triangle or
    // finishes without a record
    opener1_closed = same_tag ? (start[1] || !last[0]) : opener[1];
    opener1_kept = opener[1] && !same_tag;
    opener1_passed = opener[1] && !(is_cfg[0] && cfg_ok[0]);
    start1 = (same_tag && plain[0] && closes0) ? (start[1] || !last[0]) : (opener[1] && !(same_tag && plain[0]));

    open1_closed = opener1_closed && region_ok && !close_stale && close_room;
    open1_kept = opener1_kept && region_ok && any_free && !stale0 && open_room0;
    open1_passed = opener1_passed && region_ok && any_free && open_room0;

    closed0 = go_plain0 && closes0;
    kept0 = go_plain0 && !closes0;

    go_follow1 = go_open0 && follow1;
    go_plain1_same = kept0 && plain1_same;
    go_plain1_other = done0 && plain1_other && !(go_open0 && stale0);
    go_plain1 = go_plain1_same || go_plain1_other;
    go_cfg1 = done0 && is_cfg[1] && !is_cfg[0];
    go_drop1 = (closed0 && drop1_closed) || (done0 && drop1_rest);
    go_open1 = (closed0 && open1_closed) || (kept0 && open1_kept) || (passed0 && open1_passed);
    refuse1 = region_valid_q && region_refused
              && ((closed0 && opener1_closed) || (kept0 && opener1_kept) || (passed0 && opener1_passed));

    error1 = (done0 && is_bad[1]) || go_drop1 || (go_cfg1 && !cfg_ok[1]) || refuse1;
    done1 = (done0 && (is_empty[1] || is_bad[1])) || go_cfg1 || go_drop1 || go_plain1 || go_follow1 || go_open1 || refuse1;

    choice1 = closed0 ? close_choice : choice0;
  end

  // every sum that the next state needs, formed from the flops so that the
  // late decisions only select among them
  logic [LEFT_W-1:0]  left_less1 [TAGS];
  logic [LEFT_W-1:0]  left_less2 [TAGS];
  logic [ERR_W-1:0]   err_plus1;
  logic [ERR_W-1:0]   err_plus2;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      left_less1[t] = tag_left_q[t] - 1'b1;
      left_less2[t] = tag_left_q[t] - LEFT_W'(2);
    end
    err_plus1 = err_step(err_q);
    err_plus2 = err_step(err_plus1);
  end

  // next occupancy and its flags
  // each flag compares a flop with a constant and is picked by the change that
  // last cycle's writes and this cycle's pop make, all of them flops
  logic [3:0]            change [LANES];
  logic [OCC_W-1:0]      occ_d [LANES];
  logic [3:0]            room_at_d [LANES];
  logic [6:0]            shift [PAIRS];
  logic [12:0]           diff_at [PAIRS];
  logic [6:0]            order_at_d [PAIRS];
  logic signed [OCC_W:0] diff_d [PAIRS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      // one-hot: the count falls by one, stays, rises by one or by two
      change[l][0] = queued_q[l][0] && pop[l];
      change[l][1] = (queued_q[l][0] && !pop[l]) || (queued_q[l][1] && pop[l]);
      change[l][2] = (queued_q[l][1] && !pop[l]) || (queued_q[l][2] && pop[l]);
      change[l][3] = queued_q[l][2] && !pop[l];

      occ_d[l] = occ_q[l] + OCC_W'(write_a_q[l]) + OCC_W'(write_b_q[l]) - OCC_W'(pop[l]);

      room_at_d[l] = '0;
      for (int k = 0; k < 4; k++) begin
        for (int v = 0; v < 4; v++) begin
          if (change[l][v] && occ_q[l] <= OCC_W'(DIST_QUEUE_RECORDS - k - v)) begin
            room_at_d[l][k] = 1'b1;
          end
        end
      end
    end

    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        // one-hot of the change of occ_i - occ_j, from -3 to 3
        shift[pair_index(i, j)] = '0;
        for (int vi = 0; vi < 4; vi++) begin
          for (int vj = 0; vj < 4; vj++) begin
            if (change[i][vi] && change[j][vj]) begin
              shift[pair_index(i, j)][vi - vj + 3] = 1'b1;
            end
          end
        end

        for (int m = 0; m < 13; m++) begin
          diff_at[pair_index(i, j)][m] = diff_q[pair_index(i, j)] <= $signed((OCC_W+1)'(m - 6));
        end

        for (int k = 0; k < 7; k++) begin
          order_at_d[pair_index(i, j)][k] = 1'b0;
          for (int c = 0; c < 7; c++) begin
            if (shift[pair_index(i, j)][c] && diff_at[pair_index(i, j)][k - c + 6]) begin
              order_at_d[pair_index(i, j)][k] = 1'b1;
            end
          end
        end

        diff_d[pair_index(i, j)] = diff_q[pair_index(i, j)] + (OCC_W+1)'(write_a_q[i]) + (OCC_W+1)'(write_b_q[i])
                                   - (OCC_W+1)'(pop[i]) - (OCC_W+1)'(write_a_q[j]) - (OCC_W+1)'(write_b_q[j])
                                   + (OCC_W+1)'(pop[j]);
      end
    end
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
  logic               closes1;
  logic [LANES-1:0]   lane_tri1;
  logic [LANES-1:0]   write_a;
  logic [LANES-1:0]   write_b;
  logic [REC_W-2:0]   record_a;
  logic [REC_W-2:0]   record_b;

  always_comb begin
    // slot 1 opens only behind a slot 0 that neither restarted nor was refused
    err_after0 = early_error0 ? err_plus1 : err_q;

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
    closes1 = last[1] || limit_hit1;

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
    tri_record1[98] = closes1;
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

    if (opener[0] && stale0 && !region_refused && any_free) begin
      record_b = start_record0;
    end else if (opener[0]) begin
      record_b = tri_record1;
    end else if (start1) begin
      record_b = start_record1;
    end else begin
      record_b = tri_record1;
    end

    // slot 1 opens on a stale lane only behind a slot 0 without a record,
    // where choice1 is choice0
    write_a = '0;
    if (go_restart0 || go_plain0) begin
      write_a = write_a | own_onehot[0];
    end
    if (go_evict0) begin
      write_a = write_a | lru;
    end
    if (go_open0 || (passed0 && open1_passed && stale0)) begin
      write_a = write_a | choice0;
    end

    write_b = '0;
    if ((go_open0 && stale0) || go_follow1 || (go_open1 && !closed0)) begin
      write_b = write_b | choice0;
    end
    if (closed0 && open1_closed) begin
      write_b = write_b | close_choice;
    end
    if (go_plain1_same) begin
      write_b = write_b | own_onehot[0];
    end
    if (go_plain1_other) begin
      write_b = write_b | own_onehot[1];
    end
  end

  // configuration sums and compares for both slot bodies, picked afterwards
  logic signed [ADDR_W:0] body0_end_less_size;
  logic signed [ADDR_W:0] body1_end_less_size;
  logic signed [ADDR_W:0] end_less_body0;
  logic signed [ADDR_W:0] end_less_body1;
  logic                   body0_new_size;
  logic                   body1_new_size;
  logic                   body0_new_vseed;
  logic                   body1_new_vseed;
  logic                   body0_new_eseed;
  logic                   body1_new_eseed;

  always_comb begin
    body0_end_less_size = $signed({1'b0, slot_body0_q[ADDR_W-1:0]}) - $signed({{(ADDR_W-SIZE_W+1){1'b0}}, size_q});
    body1_end_less_size = $signed({1'b0, slot_body1_q[ADDR_W-1:0]}) - $signed({{(ADDR_W-SIZE_W+1){1'b0}}, size_q});
    end_less_body0 = $signed({1'b0, end_q}) - $signed({{(ADDR_W-SIZE_W+1){1'b0}}, slot_body0_q[SIZE_W-1:0]});
    end_less_body1 = $signed({1'b0, end_q}) - $signed({{(ADDR_W-SIZE_W+1){1'b0}}, slot_body1_q[SIZE_W-1:0]});
    body0_new_size = slot_body0_q[SIZE_W-1:0] != size_q;
    body1_new_size = slot_body1_q[SIZE_W-1:0] != size_q;
    body0_new_vseed = slot_body0_q[24:0] != vseed_q;
    body1_new_vseed = slot_body1_q[24:0] != vseed_q;
    body0_new_eseed = slot_body0_q[31:0] != eseed_q;
    body1_new_eseed = slot_body1_q[31:0] != eseed_q;
  end

  // next state
  logic [TAGS-1:0]    tag_open_d;
  logic [TAGS-1:0]    tag_wait_d;
  logic [LANES-1:0]   tag_lane_d [TAGS];
  logic [TAGS-1:0]    evicted_tag;
  logic [LANES-1:0]   lane_busy_d;
  logic [LANES-1:0]   lane_stale_d;
  logic [TAG_W-1:0]   lane_tag_d [LANES];
  logic [LEFT_W-1:0]  tag_left_d [TAGS];
  logic [TAGS-1:0]    tag_left1_d;
  logic [TAGS-1:0]    tag_left2_d;
  logic [PAIRS-1:0]   newer_d;
  logic [2:0]         queued_d [LANES];
  logic [4:0]         delta_d [PAIRS];
  logic [LANES-1:0]   use0;
  logic [LANES-1:0]   use1;
  logic [LANES-1:0]   ended0;
  logic [LANES-1:0]   ended1;
  logic               ended1_any;
  logic [LANES-1:0]   opened0;
  logic [LANES-1:0]   opened1;
  logic [LANES-1:0]   reused;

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
  logic               cfg_body1;
  logic               cfg_changed [3];
  logic signed [ADDR_W:0] end_less_size_d;

  always_comb begin
    // lane events of this cycle
    ended0 = '0;
    if (go_restart0 || closed0) begin
      ended0 = own_onehot[0];
    end
    if (go_evict0) begin
      ended0 = lru;
    end
    opened0 = go_open0 ? choice0 : '0;
    ended1_any = (go_plain1 || go_follow1) && closes1;
    ended1 = ended1_any ? lane_tri1 : '0;
    opened1 = go_open1 ? choice1 : '0;
    use0 = opened0 | (go_plain0 ? own_onehot[0] : '0);
    use1 = opened1 | ((go_plain1 || go_follow1) ? lane_tri1 : '0);

    // lane fields are dead while the lane is free, so a free lane, or the one
    // that slot 0 ends, takes the values of a new block whether or not it opens
    reused = free | (closed0 ? own_onehot[0] : '0);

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

      lane_tag_d[l] = lane_tag_q[l];
      if (reused[l]) begin
        lane_tag_d[l] = (opener[0] && choice0[l]) ? tag[0] : tag[1];
      end
    end

    // triangles left before the limit, with flags for one and two left
    // slot 1 reopening the tag that slot 0 has just ended overrides slot 0,
    // and the other cases exclude each other
    for (int t = 0; t < TAGS; t++) begin
      logic load1;
      logic load2;
      logic less2;
      logic less1;

      load1 = (go_open1 && slot_tag_q[1][t]) || (go_open0 && !follow1 && slot_tag_q[0][t]);
      load2 = go_follow1 && slot_tag_q[0][t];
      less2 = go_plain1_same && slot_tag_q[0][t];
      less1 = (go_plain0 && !go_plain1_same && !(go_open1 && slot_tag_q[1][t]) && slot_tag_q[0][t])
              || (go_plain1_other && slot_tag_q[1][t]);

      tag_left_d[t] = tag_left_q[t];
      tag_left1_d[t] = tag_left1_q[t];
      tag_left2_d[t] = tag_left2_q[t];
      if (load1 || load2 || less2 || less1) begin
        tag_left_d[t] = ({LEFT_W{load1}} & limit_less1) | ({LEFT_W{load2}} & limit_less2)
                        | ({LEFT_W{less2}} & left_less2[t]) | ({LEFT_W{less1}} & left_less1[t]);
        tag_left1_d[t] = (load1 && limit_is2) || (load2 && limit_is3)
                         || (less2 && tag_left_q[t] == LEFT_W'(3)) || (less1 && tag_left2_q[t]);
        tag_left2_d[t] = (load1 && limit_is3) || (load2 && limit_is4)
                         || (less2 && tag_left_q[t] == LEFT_W'(4)) || (less1 && tag_left_q[t] == LEFT_W'(3));
      end
    end

    // tags
    evicted_tag = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lru[l]) begin
        evicted_tag = evicted_tag | (TAGS'(1) << lane_tag_q[l]);
      end
    end

    // an open tag never waits, so closing a tag may clear both bits
    for (int t = 0; t < TAGS; t++) begin
      logic event0;
      logic event1;

      event0 = (slot_tag_q[0][t] && (go_restart0 || refuse0 || go_open0 || closed0)) || (go_evict0 && evicted_tag[t]);
      event1 = slot_tag_q[1][t] && (ended1_any || refuse1 || go_open1);

      if (event1) begin
        tag_open_d[t] = go_open1 && !(last[1] || limit_is1);
        tag_wait_d[t] = ended1_any ? !last[1] : (go_open1 && limit_is1 && !last[1]);
      end else if (event0) begin
        tag_open_d[t] = go_open0 && !closes_now0;
        tag_wait_d[t] = closed0 ? !last[0] : (go_open0 && closes_now0 && !last[0]);
      end else begin
        tag_open_d[t] = tag_open_q[t];
        tag_wait_d[t] = tag_wait_q[t];
      end

      // a tag's lane is dead while the tag is not open
      tag_lane_d[t] = tag_lane_q[t];
      if (!tag_open_q[t] || (closed0 && slot_tag_q[0][t])) begin
        tag_lane_d[t] = (opener[0] && slot_tag_q[0][t]) ? choice0 : choice1;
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
    cfg_body1 = head_q || !is_cfg[0];
    cfg_value = cfg_body1 ? slot_body1_q[ADDR_W-1:0] : slot_body0_q[ADDR_W-1:0];
    cfg_changed[0] = cfg_body1 ? body1_new_size : body0_new_size;
    cfg_changed[1] = cfg_body1 ? body1_new_vseed : body0_new_vseed;
    cfg_changed[2] = cfg_body1 ? body1_new_eseed : body0_new_eseed;

    base_d = base_q;
    end_d = end_q;
    size_d = size_q;
    vseed_d = vseed_q;
    eseed_d = eseed_q;
    limit_d = limit_q;

    // the buffer end less the region size, for the fit of the next open
    end_less_size_d = end_less_size_q;
    if (cfg_write && cfg_field == CFG_END) begin
      end_less_size_d = cfg_body1 ? body1_end_less_size : body0_end_less_size;
    end
    if (cfg_write && cfg_field == CFG_SIZE) begin
      end_less_size_d = cfg_body1 ? end_less_body1 : end_less_body0;
    end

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
          if (cfg_changed[0]) begin
            lane_stale_d = '1;
          end
        end
        CFG_VSEED: begin
          vseed_d = cfg_value[24:0];
          if (cfg_changed[1]) begin
            lane_stale_d = '1;
          end
        end
        CFG_ESEED: begin
          eseed_d = cfg_value[31:0];
          if (cfg_changed[2]) begin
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
    end else if (error1) begin
      err_d = go_open0 ? ERR_W'(1) : error0 ? err_plus2 : err_plus1;
    end else begin
      err_d = go_open0 ? '0 : error0 ? err_plus1 : err_q;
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

    // records written this cycle, for the occupancy flags of the next
    for (int l = 0; l < LANES; l++) begin
      queued_d[l] = {write_a[l] && write_b[l], write_a[l] ^ write_b[l], !write_a[l] && !write_b[l]};
    end
    // each pair decodes the four write enables itself, which keeps the
    // fan-out of shared counts off the late enables
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        logic [1:0] count_i;
        logic [1:0] count_j;

        count_i = {write_a[i] && write_b[i], write_a[i] ^ write_b[i]};
        count_j = {write_a[j] && write_b[j], write_a[j] ^ write_b[j]};
        delta_d[pair_index(i, j)] = '0;
        for (int wi = 0; wi < 3; wi++) begin
          for (int wj = 0; wj < 3; wj++) begin
            if (count_i == 2'(wi) && count_j == 2'(wj)) begin
              delta_d[pair_index(i, j)][wi - wj + 2] = 1'b1;
            end
          end
        end
      end
    end
  end

  // beat register
  // a beat whose slot 0 is done but whose slot 1 must wait leaves its bodies in
  // place and points slot 0 at the slot 1 body, so that no wide select hangs on
  // the late decision
  logic body_clk;

  // done1 implies done0, so done1 alone takes the next beat
  assign fifo_take = done1 && fifo_valid;

  logic [7:0]      fifo_ctrl [2];
  logic [TAGS-1:0] fifo_tag [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      fifo_ctrl[s][1:0] = fifo_valid ? fifo_beat[s*KEEP_W+KEEP_W-1 -: 2] : SLOT_EMPTY;
      fifo_ctrl[s][6:2] = fifo_beat[s*KEEP_W+TAG_LSB +: 5];
      fifo_ctrl[s][7] = config_accepted(fifo_beat[s*KEEP_W+TAG_LSB +: 4], fifo_beat[s*KEEP_W +: SIZE_W]);
      fifo_tag[s] = TAGS'(1) << fifo_beat[s*KEEP_W+TAG_LSB +: TAG_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ctrl_q[0] <= '0;
      slot_ctrl_q[1] <= '0;
      head_q <= 1'b0;
    end else if (done1) begin
      slot_ctrl_q[0] <= fifo_ctrl[0];
      slot_ctrl_q[1] <= fifo_ctrl[1];
      head_q <= 1'b0;
    end else if (done0) begin
      slot_ctrl_q[0] <= slot_ctrl_q[1];
      slot_ctrl_q[1] <= '0;
      head_q <= 1'b1;
    end
  end

  // one-hot copies of the tags, read only while the slot holds a triangle
  always_ff @(posedge clk) begin
    if (done1) begin
      slot_tag_q[0] <= fifo_tag[0];
      slot_tag_q[1] <= fifo_tag[1];
    end else if (done0) begin
      slot_tag_q[0] <= slot_tag_q[1];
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
        order_at_q[p] <= 7'b1111000;
        delta_q[p] <= 5'b00100;
        diff_q[p] <= '0;
      end
      base_q <= RESET_BASE;
      end_q <= RESET_END;
      size_q <= RESET_SIZE;
      vseed_q <= '0;
      eseed_q <= '0;
      limit_q <= RESET_LIMIT;
      ptr_q <= RESET_BASE;
      end_less_size_q <= $signed({1'b0, RESET_END}) - $signed({{(ADDR_W-SIZE_W+1){1'b0}}, RESET_SIZE});
      region_valid_q <= 1'b0;
      err_q <= '0;
      write_a_q <= '0;
      write_b_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        occ_q[l] <= '0;
        room_at_q[l] <= '1;
        queued_q[l] <= 3'b001;
      end
    end else begin
      tag_open_q <= tag_open_d;
      tag_wait_q <= tag_wait_d;
      lane_busy_q <= lane_busy_d;
      lane_stale_q <= lane_stale_d;
      newer_q <= newer_d;
      order_at_q <= order_at_d;
      delta_q <= delta_d;
      diff_q <= diff_d;
      base_q <= base_d;
      end_q <= end_d;
      size_q <= size_d;
      vseed_q <= vseed_d;
      eseed_q <= eseed_d;
      limit_q <= limit_d;
      ptr_q <= ptr_d;
      end_less_size_q <= end_less_size_d;
      region_valid_q <= !region_change;
      err_q <= err_d;
      write_a_q <= write_a;
      write_b_q <= write_b;
      occ_q <= occ_d;
      room_at_q <= room_at_d;
      queued_q <= queued_d;
    end
  end

  // tag and lane fields are read only while their open or busy bit is set
  always_ff @(posedge clk) begin
    tag_lane_q <= tag_lane_d;
    lane_tag_q <= lane_tag_d;
    tag_left_q <= tag_left_d;
    tag_left1_q <= tag_left1_d;
    tag_left2_q <= tag_left2_d;
    record_a_q <= record_a;
    record_b_q <= record_b;
  end

  // region sums for the next open, valid one cycle after any change
  // the fit compares the base with the buffer end less the size
  always_ff @(posedge clk) begin
    ptr_sum_q <= ptr_q + {{(ADDR_W-SIZE_W){1'b0}}, size_q};
    base_sum_q <= base_q + {{(ADDR_W-SIZE_W){1'b0}}, size_q};
    ptr_fit_q <= $signed({1'b0, ptr_q}) <= end_less_size_q;
    base_fit_q <= $signed({1'b0, base_q}) <= end_less_size_q;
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
