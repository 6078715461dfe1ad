module pbc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbc_pkg::*;
  import pbc_tb_pkg::*;

  localparam int INITIAL_RESET_CYCLES = 16;

  // rising edges after rst_n rises: two for the synchronizer, then the stretch
  localparam int READY_EARLIEST = RESET_STRETCH + 3;
  localparam int READY_LATEST = RESET_STRETCH + 8;
  localparam int QUIET_CYCLES = 256;
  localparam int SETTLE_CYCLES = 64;
  localparam int STALL_CYCLES = 4096;
  localparam int MAX_FAULTS = 10;
  localparam int MISSING_SHOWN = 4;
  localparam int WINDOW_SKIP = 400;
  localparam int WINDOW_TAIL = 64;
  localparam int LANE_TARGET = 500;

  // rising edge after the fall of rst_n from which the readies and l2_valid are low
  localparam int PORT_EDGE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tiler_valid = 1'b0;
  logic [255:0] tiler_data = '0;
  logic tiler_ready;
  logic l2_valid;
  logic [33:0] l2_addr;
  logic [255:0] l2_data;
  logic l2_credit;
  logic l2_ready;
  logic [7:0] scan_out;

  credit_mode_t credit_mode = CREDITS_PLENTY;
  int unsigned credit_seed = 32'd1;
  logic checking = 1'b0;
  int l2_faults;

  pbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .tiler_valid(tiler_valid),
    .tiler_data(tiler_data),
    .tiler_ready(tiler_ready),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_credit(l2_credit),
    .l2_ready(l2_ready)
  );

  pbc_tb_l2 u_l2 (
    .clk(clk),
    .checking(checking),
    .mode(credit_mode),
    .seed(credit_seed),
    .l2_valid(l2_valid),
    .l2_ready(l2_ready),
    .l2_credit(l2_credit),
    .faults(l2_faults)
  );

  // clock
  // each rising edge is counted and timed before clk moves, so every process woken by it sees both
  int period_ps;
  longint rises = 0;
  realtime rise_ns = 0.0;

  initial begin
    real period_ns;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      rises++;
      rise_ns = $realtime;
      clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // faults and verdict
  longint cycle = 0;
  int bench_faults = 0;
  bit finished = 1'b0;
  string test_name = "workload";

  function automatic void fault(string text);
    bench_faults++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    print_figures();
    if (bench_faults + l2_faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults in %s", bench_faults + l2_faults, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  // stimulus records
  byte record_kind[$];
  int record_value[$];
  logic [255:0] record_data[$];
  int total_beats = 0;

  // timed resets, by record
  int reset_offset[int];
  int reset_window[int];
  int arm_record[int];

  // expected writes
  int expect_epoch[$];
  int expect_block[$];
  byte expect_kind[$];
  logic [33:0] expect_addr[$];
  logic [255:0] expect_data[$];
  bit expect_seen[$];
  int lines_at[longint][$];
  int block_words[int];
  int block_lines[int];
  int block_done[int];
  int epoch_lines[int];
  int epoch_seen[int];

  // regions cut short by a reset
  int cut_epoch[$];
  int cut_block[$];
  logic [33:0] cut_base[$];
  int cut_size[$];
  int cut_writes = 0;

  function automatic longint address_key(int epoch, logic [33:0] addr);
    return (longint'(epoch) << 34) | longint'(addr);
  endfunction

  function automatic int block_key(int epoch, int block);
    return epoch * 65536 + block;
  endfunction

  function automatic bit blank(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string clean(string line);
    int first = 0;
    int last = line.len();
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == "#") begin
        last = i;
        break;
      end
    end
    while (last > 0 && blank(line.getc(last - 1))) begin
      last--;
    end
    while (first < last && blank(line.getc(first))) begin
      first++;
    end
    return first < last ? line.substr(first, last - 1) : "";
  endfunction

  function automatic int words(string line);
    int count = 0;
    for (int i = 0; i < line.len(); i++) begin
      count += !blank(line.getc(i)) && (i == 0 || blank(line.getc(i - 1)));
    end
    return count;
  endfunction

  function automatic bit read_stimulus(string path);
    int fd;
    int number = 0;
    int value;
    int offset;
    int window;
    string line;
    string word;
    string mode_name;
    logic [255:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fault($sformatf("cannot read %s", path));
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      line = clean(line);
      if (line.len() == 0) begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      value = 0;
      data = '0;
      if (word == "B" && $sscanf(line, "%s %d %h", word, value, data) == 3) begin
        total_beats++;
      end else if (word == "R" && $sscanf(line, "%s %d", word, value) == 2) begin
        value = value < 1 ? 1 : value;
        if (words(line) == 4 && $sscanf(line, "%s %d %d %d", word, value, offset, window) == 4 && offset != 0
            && window > 0) begin
          reset_offset[record_kind.size()] = offset;
          reset_window[record_kind.size()] = window;
        end else if (words(line) != 2) begin
          fault($sformatf("%s line %0d cannot be read: %s", path, number, line));
          return 1'b0;
        end
      end else if (word == "C" && $sscanf(line, "%s %s", word, mode_name) == 2) begin
        case (mode_name)
          "plenty": value = CREDITS_PLENTY;
          "scarce": value = CREDITS_SCARCE;
          "bursty": value = CREDITS_BURSTY;
          default: begin
            fault($sformatf("%s line %0d: unknown credit mode %s", path, number, mode_name));
            return 1'b0;
          end
        endcase
      end else if (word != "D") begin
        fault($sformatf("%s line %0d cannot be read: %s", path, number, line));
        return 1'b0;
      end
      record_kind.push_back(word.getc(0));
      record_value.push_back(value);
      record_data.push_back(data);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_expected(string path);
    int fd;
    int number = 0;
    int epoch;
    int block;
    int size;
    int index;
    string line;
    string word;
    string kind;
    logic [33:0] addr;
    logic [255:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fault($sformatf("cannot read %s", path));
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      line = clean(line);
      if (line.len() == 0) begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      if (word == "W" && $sscanf(line, "%s %d %d %s %h %h", word, epoch, block, kind, addr, data) == 6
          && (kind == "H" || kind == "L" || kind == "C")) begin
        index = expect_epoch.size();
        expect_epoch.push_back(epoch);
        expect_block.push_back(block);
        expect_kind.push_back(kind.getc(0));
        expect_addr.push_back(addr);
        expect_data.push_back(data);
        expect_seen.push_back(1'b0);
        lines_at[address_key(epoch, addr)].push_back(index);
        epoch_lines[epoch] = epoch_lines.exists(epoch) ? epoch_lines[epoch] + 1 : 1;
        block_lines[block_key(epoch, block)] = block_lines.exists(block_key(epoch, block))
                                               ? block_lines[block_key(epoch, block)] + 1 : 1;
        if (kind != "H") begin
          block_words[block_key(epoch, block)] = block_words.exists(block_key(epoch, block))
                                                 ? block_words[block_key(epoch, block)] + 1 : 1;
        end
      end else if (word == "X" && $sscanf(line, "%s %d %d %h %d", word, epoch, block, addr, size) == 5) begin
        cut_epoch.push_back(epoch);
        cut_block.push_back(block);
        cut_base.push_back(addr);
        cut_size.push_back(size);
      end else begin
        fault($sformatf("%s line %0d cannot be read: %s", path, number, line));
        return 1'b0;
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // blocks as the distributor opens and closes them
  localparam int TAG_CLOSED = 0;
  localparam int TAG_OPEN = 1;
  localparam int TAG_WAITING = 2;

  int tag_state[2**TAG_W];
  int tag_block[2**TAG_W];
  int tag_count[2**TAG_W];
  int tag_limit[2**TAG_W];
  longint tag_stamp[2**TAG_W];
  longint stamp_clock;
  logic [33:0] config_base;
  logic [33:0] config_end;
  logic [33:0] pointer;
  int config_size;
  int config_limit;
  int opened;
  int follow_epoch;
  bit block_closed[int];
  int epoch_blocks[int];
  int drain_blocks[int][$];
  int beat_open[int];

  function automatic void follow_reset();
    foreach (tag_state[t]) begin
      tag_state[t] = TAG_CLOSED;
    end
    stamp_clock = 0;
    config_base = RESET_BASE;
    config_end = RESET_END;
    pointer = RESET_BASE;
    config_size = RESET_SIZE;
    config_limit = RESET_LIMIT;
    opened = 0;
  endfunction

  function automatic void follow_close(int tag, int state);
    tag_state[tag] = state;
    block_closed[block_key(follow_epoch, tag_block[tag])] = 1'b1;
  endfunction

  function automatic void follow_send(int tag, bit last);
    tag_count[tag]++;
    tag_stamp[tag] = ++stamp_clock;
    if (last) begin
      follow_close(tag, TAG_CLOSED);
    end else if (tag_count[tag] == tag_limit[tag]) begin
      follow_close(tag, TAG_WAITING);
    end
  endfunction

  function automatic void follow_open(int tag, bit last);
    int oldest = -1;
    int open_count = 0;
    if ({1'b0, pointer} + 35'(config_size) > {1'b0, config_end}) begin
      pointer = config_base;
    end
    if ({1'b0, pointer} + 35'(config_size) > {1'b0, config_end}) begin
      tag_state[tag] = TAG_CLOSED;
      return;
    end
    foreach (tag_state[t]) begin
      if (tag_state[t] == TAG_OPEN) begin
        open_count++;
        if (oldest < 0 || tag_stamp[t] < tag_stamp[oldest]) begin
          oldest = t;
        end
      end
    end
    if (open_count == LANES) begin
      follow_close(oldest, TAG_CLOSED);
    end
    tag_state[tag] = TAG_OPEN;
    tag_block[tag] = opened;
    tag_count[tag] = 0;
    tag_limit[tag] = config_limit;
    block_closed[block_key(follow_epoch, opened)] = 1'b0;
    opened++;
    epoch_blocks[follow_epoch] = opened;
    pointer = pointer + 34'(config_size);
    follow_send(tag, last);
  endfunction

  function automatic void follow_slot(logic [127:0] slot);
    int tag = slot[98:96];
    int value;
    if (slot[127:126] == SLOT_CFG) begin
      case (slot[99:96])
        CFG_BASE: begin
          config_base = slot[33:0];
          pointer = slot[33:0];
        end
        CFG_END: config_end = slot[33:0];
        CFG_SIZE: begin
          value = slot[15:0];
          if (value >= MIN_REGION) begin
            config_size = value;
          end
        end
        CFG_LIMIT: begin
          value = slot[8:0];
          if (value >= 1 && value <= 256) begin
            config_limit = value;
          end
        end
        default: ;
      endcase
    end else if (slot[127:126] == SLOT_TRI) begin
      if (slot[99]) begin
        if (tag_state[tag] == TAG_OPEN) begin
          follow_close(tag, TAG_CLOSED);
        end
        follow_open(tag, slot[100]);
      end else if (tag_state[tag] == TAG_OPEN) begin
        follow_send(tag, slot[100]);
      end else if (tag_state[tag] == TAG_WAITING) begin
        follow_open(tag, slot[100]);
      end
    end
  endfunction

  // which blocks each drain must find written
  function automatic void follow_stimulus();
    follow_epoch = 0;
    follow_reset();
    foreach (record_kind[i]) begin
      case (record_kind[i])
        "B": begin
          follow_slot(record_data[i][127:0]);
          follow_slot(record_data[i][255:128]);
          beat_open[i] = 0;
          foreach (tag_state[t]) begin
            beat_open[i] += tag_state[t] == TAG_OPEN;
          end
        end
        "R": begin
          follow_epoch++;
          follow_reset();
        end
        "D": begin
          drain_blocks[i] = {};
          for (int b = 0; b < opened; b++) begin
            if (block_closed[block_key(follow_epoch, b)]) begin
              drain_blocks[i].push_back(b);
            end
          end
        end
        default: ;
      endcase
    end
    epoch_blocks[follow_epoch] = opened;
  endfunction

  // a timed reset is armed at the beat that leaves WINDOW beats before its record
  function automatic void plan_resets();
    int beats;
    int first;
    foreach (reset_offset[record]) begin
      beats = 0;
      first = record;
      for (int i = record - 1; i >= 0 && record_kind[i] != "R" && beats < reset_window[record]; i--) begin
        if (record_kind[i] == "B") begin
          beats++;
          first = i;
        end
      end
      arm_record[first] = record;
    end
  endfunction

  // the case lists every closed block with its words and every open one as cut
  function automatic bit check_case();
    int key;
    bit cut[int];
    string state;
    string listing;
    foreach (cut_epoch[i]) begin
      cut[block_key(cut_epoch[i], cut_block[i])] = 1'b1;
    end
    for (int epoch = 0; epoch <= follow_epoch; epoch++) begin
      for (int b = 0; b < (epoch_blocks.exists(epoch) ? epoch_blocks[epoch] : 0); b++) begin
        key = block_key(epoch, b);
        if (block_closed[key] != block_lines.exists(key) || block_closed[key] == cut.exists(key)) begin
          state = block_closed[key] ? "closed" : "open";
          listing = cut.exists(key) ? "cut" : block_lines.exists(key) ? "listed" : "missing";
          fault($sformatf("epoch %0d block %0d is %s in the stimulus but %s in the expected writes", epoch, b,
                          state, listing));
          return 1'b0;
        end
      end
    end
    foreach (block_lines[key]) begin
      if (!block_closed.exists(key)) begin
        fault($sformatf("expected writes name epoch %0d block %0d, which the stimulus never opens",
                        key / 65536, key % 65536));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // write scoreboard
  int stimulus_epoch = 0;
  int write_epoch = 0;
  int writes = 0;
  longint last_write_cycle = 0;

  function automatic int cut_region(int epoch, logic [33:0] addr);
    logic [33:0] offset;
    foreach (cut_epoch[i]) begin
      offset = addr - cut_base[i];
      if (cut_epoch[i] == epoch && offset < cut_size[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void accept(int line);
    int epoch = expect_epoch[line];
    int block = expect_block[line];
    int key = block_key(epoch, block);
    int words = block_words.exists(key) ? block_words[key] : 0;
    int seen = block_done.exists(key) ? block_done[key] : 0;
    if (expect_kind[line] == "H" && seen != words) begin
      fault($sformatf("header of epoch %0d block %0d at %h written after %0d of its %0d other words",
                      epoch, block, expect_addr[line], seen, words));
    end
    expect_seen[line] = 1'b1;
    epoch_seen[epoch] = epoch_seen.exists(epoch) ? epoch_seen[epoch] + 1 : 1;
    block_done[key] = seen + 1;
  endfunction

  function automatic void check_write(logic [33:0] addr, logic [255:0] data);
    int candidates[$];
    int earlier[$];
    int region;
    longint key = address_key(write_epoch, addr);
    if (lines_at.exists(key)) begin
      candidates = lines_at[key];
      foreach (candidates[i]) begin
        if (!expect_seen[candidates[i]] && expect_data[candidates[i]] === data) begin
          accept(candidates[i]);
          return;
        end
      end
    end
    region = cut_region(write_epoch, addr);
    if (region >= 0) begin
      cut_writes++;
      return;
    end
    for (int epoch = 0; epoch < write_epoch; epoch++) begin
      if (lines_at.exists(address_key(epoch, addr))) begin
        earlier = lines_at[address_key(epoch, addr)];
        foreach (earlier[i]) begin
          if (expect_data[earlier[i]] === data) begin
            fault($sformatf("write to %h in epoch %0d repeats a write of epoch %0d, from before a reset",
                            addr, write_epoch, epoch));
            return;
          end
        end
      end
      if (candidates.size() == 0 && cut_region(epoch, addr) >= 0) begin
        fault($sformatf("write to %h in epoch %0d lies in a region that a reset cut in epoch %0d",
                        addr, write_epoch, epoch));
        return;
      end
    end
    foreach (candidates[i]) begin
      if (expect_data[candidates[i]] === data) begin
        fault($sformatf("write to %h repeats the write of epoch %0d block %0d kind %s", addr, write_epoch,
                        expect_block[candidates[i]], expect_kind[candidates[i]]));
        return;
      end
    end
    if (candidates.size() > 0) begin
      fault($sformatf("write to %h (epoch %0d, block %0d, kind %s) has data %h, expected %h", addr, write_epoch,
                      expect_block[candidates[0]], expect_kind[candidates[0]], data, expect_data[candidates[0]]));
    end else begin
      fault($sformatf("write to %h in epoch %0d matches no expected write", addr, write_epoch));
    end
  endfunction

  // drain checks
  function automatic bit block_written(int epoch, int block);
    int key = block_key(epoch, block);
    return (block_done.exists(key) ? block_done[key] : 0) == block_lines[key];
  endfunction

  function automatic int unwritten(int epoch, int blocks[$]);
    int count = 0;
    foreach (blocks[i]) begin
      if (!block_written(epoch, blocks[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_missing(int epoch, int blocks[$], string where);
    int missing = 0;
    bit wanted[int];
    foreach (blocks[i]) begin
      wanted[blocks[i]] = 1'b1;
    end
    foreach (expect_epoch[i]) begin
      if (expect_epoch[i] == epoch && !expect_seen[i] && wanted.exists(expect_block[i])) begin
        missing++;
        if (missing <= MISSING_SHOWN) begin
          $display("missing: epoch %0d block %0d kind %s at %h", epoch, expect_block[i], expect_kind[i],
                   expect_addr[i]);
        end
      end
    end
    fault($sformatf("%0d expected writes of epoch %0d not seen %s", missing, epoch, where));
  endfunction

  // ports
  logic fresh_reset = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  longint fall_rise = 0;
  longint reset_edges = 0;
  bit armed = 1'b0;
  bit fallen = 1'b0;
  bit timed_reset = 1'b0;
  int armed_offset;
  bit tiler_rose = 1'b0;
  bit ready_checked = 1'b0;
  bit first_taken = 1'b0;
  longint first_take_cycle = 0;
  int beats_taken = 0;
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  longint window_triangles = 0;
  int presented_open = 0;
  int open_blocks = 0;
  longint window_open_cycles = 0;

  always @(posedge clk) begin
    cycle++;

    // reset and port levels
    reset_edges = rises - fall_rise;
    if (rst_n === 1'b0) begin
      open_blocks = 0;
      low_edges++;
      high_edges = 0;
      tiler_rose = 1'b0;
      ready_checked = 1'b0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges > PORT_EDGE) begin
      checking = 1'b1;
    end
    if (checking) begin
      if ($isunknown(tiler_ready)) begin
        fault($sformatf("tiler_ready is %b", tiler_ready));
      end else if (reset_edges > PORT_EDGE && (low_edges > 0 || high_edges < READY_EARLIEST)) begin
        if (tiler_ready || l2_ready === 1'b1) begin
          fault($sformatf("tiler_ready %b, l2_ready %b, %0d cycles into reset or %0d after it",
                          tiler_ready, l2_ready, low_edges, high_edges));
        end
        if (tiler_valid && tiler_ready) begin
          fault($sformatf("tiler beat taken at edge %0d after rst_n fell", reset_edges));
        end
        if (l2_valid === 1'b1 && l2_ready === 1'b1) begin
          fault($sformatf("L2 write taken at edge %0d after rst_n fell", reset_edges));
        end
      end
      if (tiler_ready === 1'b1) begin
        tiler_rose = 1'b1;
      end
      if (high_edges == READY_LATEST && !ready_checked) begin
        ready_checked = 1'b1;
        if (l2_ready !== 1'b1 || !tiler_rose) begin
          fault($sformatf("tiler_ready %0s and l2_ready %b %0d cycles after reset", tiler_rose ? "rose" : "stayed low",
                          l2_ready, high_edges));
        end
      end
    end

    // beats taken and the throughput window
    if (checking && tiler_valid && tiler_ready === 1'b1) begin
      beats_taken++;
      open_blocks = presented_open;
      if (!first_taken) begin
        first_taken = 1'b1;
        first_take_cycle = cycle;
      end
      if (!window_open && cycle >= first_take_cycle + WINDOW_SKIP) begin
        window_open = 1'b1;
        window_start = cycle;
        window_start_ns = $realtime;
      end
      if (window_open && !window_closed) begin
        if (beats_taken >= total_beats - WINDOW_TAIL) begin
          window_closed = 1'b1;
          window_end = cycle;
          window_end_ns = $realtime;
        end else begin
          window_triangles += (tiler_data[127:126] == SLOT_TRI) + (tiler_data[255:254] == SLOT_TRI);
        end
      end
    end
    if (window_open && !window_closed) begin
      window_open_cycles += open_blocks;
    end

    // writes
    if (checking && l2_ready === 1'b0) begin
      write_epoch = stimulus_epoch;
    end
    if (checking && l2_valid === 1'b1 && l2_ready === 1'b1) begin
      writes++;
      last_write_cycle = cycle;
      if ($isunknown(l2_addr) || $isunknown(l2_data)) begin
        fault($sformatf("write with unknown address %h or data", l2_addr));
      end else begin
        check_write(l2_addr, l2_data);
      end
    end

    if (bench_faults + l2_faults >= MAX_FAULTS) begin
      finish_run();
    end
  end

  // port edges after each fall of rst_n
  // sampled 1 ps after each edge, where the levels of the edge have settled in every model
  bit edge_watch = 1'b0;
  bit l2_open_at_fall;
  bit [2:0] open_before_port_edge;
  int timed_falls = 0;
  int exact_falls = 0;

  always @(negedge rst_n) begin
    fall_rise = rises;
    edge_watch = checking;
    l2_open_at_fall = l2_ready === 1'b1;
  end

  always @(posedge clk) begin
    longint edges;
    #0.001;
    edges = rises - fall_rise;
    if (edge_watch && edges == PORT_EDGE - 1) begin
      open_before_port_edge = {tiler_ready === 1'b1, l2_ready === 1'b1, l2_valid === 1'b1};
      if (l2_open_at_fall && l2_ready !== 1'b1) begin
        fault($sformatf("l2_ready fell at edge %0d after rst_n fell, before edge %0d", edges, PORT_EDGE));
      end
    end else if (edge_watch && edges >= PORT_EDGE) begin
      if (tiler_ready !== 1'b0 || l2_ready !== 1'b0 || l2_valid !== 1'b0) begin
        fault($sformatf("tiler_ready %b, l2_ready %b, l2_valid %b after edge %0d after rst_n fell", tiler_ready,
                        l2_ready, l2_valid, edges));
      end
      if (edges == PORT_EDGE && timed_reset) begin
        $display("timed reset %0d: tiler_ready, l2_ready, l2_valid %b after edge %0d, low after edge %0d",
                 timed_falls, open_before_port_edge, PORT_EDGE - 1, PORT_EDGE);
        exact_falls += open_before_port_edge == 3'b111;
      end
      if (rst_n === 1'b1) begin
        edge_watch = 1'b0;
      end
    end
  end

  // outputs move only with a rising edge of clk
  always @(tiler_ready or l2_valid or l2_ready or l2_addr or l2_data or scan_out) begin
    if (checking && $realtime != rise_ns) begin
      fault($sformatf("an output changed %0d ps after a rising edge of clk: tiler_ready %b, l2_ready %b, l2_valid %b",
                      $rtoi(($realtime - rise_ns) * 1000.0 + 0.5), tiler_ready, l2_ready, l2_valid));
    end
  end

  // figures
  function automatic void print_figures();
    real rate;
    real lane_rate;
    real mean_open;
    if (test_name == "workload" || test_name == "sequential") begin
      if (window_closed && window_end > window_start) begin
        rate = $floor(window_triangles * 10000.0 / (window_end - window_start)) / 10.0;
        mean_open = real'(window_open_cycles) / (window_end - window_start);
        lane_rate = window_open_cycles > 0 ? window_triangles * 1000.0 / window_open_cycles : 0.0;
        $display("window: %0d triangles in cycles %0d to %0d", window_triangles, window_start, window_end);
        if (test_name == "workload") begin
          $display("FIGURE triangles_per_kcycle %0.1f", rate);
          $display("FIGURE open_blocks %0.2f", $floor(mean_open * 100.0) / 100.0);
          $display("FIGURE lane_triangles_per_kcycle %0.1f", $floor(lane_rate * 10.0) / 10.0);
          $display("FIGURE window_start_ns %0.3f", window_start_ns);
          $display("FIGURE window_end_ns %0.3f", window_end_ns);
        end else begin
          $display("FIGURE sequential_triangles_per_kcycle %0.1f", rate);
        end

        // mesh blocks average far fewer than two beats a triangle, so every lane with a block keeps the full rate
        if (lane_rate < LANE_TARGET) begin
          fault($sformatf("%0.1f triangles per 1000 cycles for each of %0.2f open blocks, below %0d", lane_rate,
                          mean_open, LANE_TARGET));
        end
      end else begin
        fault($sformatf("no throughput window: %0d beats taken of %0d", beats_taken, total_beats));
      end
    end
    $display("FIGURE cycles %0d", cycle);
  endfunction

  // stimulus
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // a beat of other triangles, which the strip must never take
  function automatic logic [255:0] decoy(logic [255:0] data);
    logic [255:0] other = ~data;
    other[127:126] = SLOT_TRI;
    other[255:254] = SLOT_TRI;
    return other;
  endfunction

  task automatic present(int idle, logic [255:0] data, int open_after);
    longint since = cycle;
    bit holding = fresh_reset;
    presented_open = open_after;
    tiler_valid = 1'b0;
    tiler_data = decoy(data);
    if (fresh_reset) begin
      // tiler_ready is low for the whole stretch, so the beat goes out at once
      fresh_reset = 1'b0;
    end else begin
      wait_cycles(idle);
    end
    tiler_valid = 1'b1;
    forever begin
      // tiler_ready is registered, so the level seen here is the one the next edge samples
      tiler_data = (tiler_ready !== 1'b1 && !holding && cycle % 2 == 1) ? decoy(data) : data;
      @(posedge clk);
      if (fallen) begin
        return;
      end
      if (tiler_ready === 1'b1) begin
        if (!holding || rises - fall_rise > PORT_EDGE) begin
          break;
        end
        // a reset of one cycle ends before the ports close, and a beat taken then is lost
        $display("first beat after the reset taken at edge %0d after rst_n fell, presented again",
                 rises - fall_rise);
      end
      @(negedge clk);
      if (last_write_cycle > since) begin
        since = last_write_cycle;
      end
      if (cycle - since > STALL_CYCLES) begin
        fault($sformatf("no beat taken and no write for %0d cycles, after %0d beats and %0d writes, %0d credits held",
                        STALL_CYCLES, beats_taken, writes, u_l2.held));
        finish_run();
      end
    end
    @(negedge clk);
    tiler_valid = 1'b0;
  endtask

  function automatic void drop_reset();
    int epoch = stimulus_epoch;
    int listed = epoch_lines.exists(epoch) ? epoch_lines[epoch] : 0;
    int seen = epoch_seen.exists(epoch) ? epoch_seen[epoch] : 0;
    $display("reset after epoch %0d: %0d of %0d listed writes seen", epoch, seen, listed);
    rst_n = 1'b0;
    stimulus_epoch++;
  endfunction

  task automatic apply_reset(int cycles);
    tiler_valid = 1'b0;
    drop_reset();
    wait_cycles(cycles);
    rst_n = 1'b1;
    fresh_reset = 1'b1;
  endtask

  // timed resets
  // armed WINDOW beats ahead, rst_n falls at the offset in the first cycle whose next edge would
  // take both a beat and an L2 write
  function automatic bit in_flight();
    return tiler_valid === 1'b1 && tiler_ready === 1'b1 && l2_valid === 1'b1 && l2_ready === 1'b1;
  endfunction

  initial begin
    forever begin
      wait (armed);
      @(posedge clk);
      #((armed_offset > 0 ? armed_offset : period_ps + armed_offset) / 1000.0);
      if (armed && in_flight()) begin
        armed = 1'b0;
        fallen = 1'b1;
        timed_reset = 1'b1;
        timed_falls++;
        $display("timed reset %0d falls %0d ps after a rising edge, with a beat and an L2 write in flight",
                 timed_falls, $rtoi(($realtime - rise_ns) * 1000.0 + 0.5));
        drop_reset();
      end
    end
  end

  task automatic arm_reset(int record);
    if (reset_offset[record] >= period_ps || reset_offset[record] <= -period_ps) begin
      fault($sformatf("reset offset %0d ps lies outside the clock period of %0d ps", reset_offset[record],
                      period_ps));
      finish_run();
    end
    armed_offset = reset_offset[record];
    armed = 1'b1;
  endtask

  // the beat in flight stays presented until rst_n rises, so a port left open would take it
  task automatic end_timed_reset(int record, int cycles);
    if (!fallen) begin
      fault($sformatf("no cycle with a beat and an L2 write in flight in the %0d beats before the reset of record %0d",
                      reset_window[record], record));
      armed = 1'b0;
      tiler_valid = 1'b0;
      drop_reset();
      fall_rise = rises;
    end
    tiler_valid = tiler_valid || timed_reset;
    while (rises - fall_rise < cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    tiler_valid = 1'b0;
    fresh_reset = 1'b1;
    fallen = 1'b0;
    timed_reset = 1'b0;
  endtask

  task automatic drain(int record, bit at_end);
    int epoch = stimulus_epoch;
    int blocks[$];
    longint quiet_from = cycle;
    if (at_end) begin
      for (int b = 0; b < (epoch_blocks.exists(epoch) ? epoch_blocks[epoch] : 0); b++) begin
        if (block_closed[block_key(epoch, b)]) begin
          blocks.push_back(b);
        end
      end
    end else begin
      blocks = drain_blocks[record];
    end
    tiler_valid = 1'b0;
    while (unwritten(epoch, blocks) > 0 && cycle - quiet_from < QUIET_CYCLES) begin
      @(negedge clk);
      if (last_write_cycle > quiet_from) begin
        quiet_from = last_write_cycle;
      end
    end
    if (unwritten(epoch, blocks) > 0) begin
      report_missing(epoch, blocks, at_end ? "at the end" : "at a drain");
    end
    if (at_end) begin
      // stray writes after the last expected one
      wait_cycles(SETTLE_CYCLES);
    end
  endtask

  initial begin
    string case_dir;
    string case_name;
    int seed;
    bit loaded;

    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      case_name = $sformatf("%s_%0d", test_name, seed);
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    for (int i = 0; i < case_name.len(); i++) begin
      credit_seed = credit_seed * 31 + case_name.getc(i);
    end
    if (test_name == "credits_scarce") begin
      credit_mode = CREDITS_SCARCE;
    end else if (test_name == "credits_bursty") begin
      credit_mode = CREDITS_BURSTY;
    end

    loaded = read_stimulus({case_dir, "/", case_name, ".stim"});
    loaded = loaded && read_expected({case_dir, "/", case_name, ".exp"});
    if (loaded) begin
      plan_resets();
      follow_stimulus();
      loaded = check_case();
    end
    $display("case %s: %0d records, %0d beats, %0d listed writes, %0d cut regions",
             case_name, record_kind.size(), total_beats, expect_epoch.size(), cut_epoch.size());
    if (!loaded) begin
      finish_run();
    end

    // power-on reset with a real falling edge before the first clock
    #0.001;
    rst_n = 1'b0;
    wait_cycles(INITIAL_RESET_CYCLES);
    if (index_checks == 0) begin
      $display("note: lane index checks inactive, no checker is bound into the packer in this build");
    end else begin
      $display("lane index checks active at %0d places", index_checks);
    end
    rst_n = 1'b1;
    fresh_reset = 1'b1;

    foreach (record_kind[i]) begin
      if (arm_record.exists(i)) begin
        arm_reset(arm_record[i]);
      end

      // beats after a timed fall are lost with the reset
      if (fallen && record_kind[i] inside {"B", "D"}) begin
        if (record_kind[i] == "B" && tiler_valid !== 1'b1) begin
          tiler_data = record_data[i];
          tiler_valid = 1'b1;
        end
        continue;
      end

      case (record_kind[i])
        "B": present(record_value[i], record_data[i], beat_open[i]);
        "R": begin
          if (reset_offset.exists(i)) begin
            end_timed_reset(i, record_value[i]);
          end else begin
            apply_reset(record_value[i]);
          end
        end
        "D": drain(i, 1'b0);
        "C": credit_mode = credit_mode_t'(record_value[i]);
        default: ;
      endcase
    end
    drain(0, 1'b1);
    $display("%0d writes: %0d matched, %0d in cut regions", writes, writes - cut_writes, cut_writes);

    // every timed reset in flight, and all three ports open until PORT_EDGE at one of them at least
    if (reset_offset.size() > 0) begin
      $display("%0d of %0d timed resets fell in flight, %0d with all three ports open until edge %0d",
               timed_falls, reset_offset.size(), exact_falls, PORT_EDGE);
      if (timed_falls != reset_offset.size() || exact_falls == 0) begin
        fault("timed resets do not cover the port edge");
      end
    end
    finish_run();
  end

endmodule
