module pbc_tb_rate #(
  parameter real MIN_RATE = 0.45
);

  timeunit 1ns;
  timeprecision 1ps;

  import pbc_pkg::*;

  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int WARM_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 15000;
  localparam int STALL_CYCLES = 4096;
  localparam int STREAM_TAG = 0;
  localparam int L2_CREDITS = 128;
  localparam int RETURN_MIN = 1;
  localparam int RETURN_MAX = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tiler_valid = 1'b0;
  logic [255:0] tiler_data = '0;
  logic tiler_ready;
  logic l2_valid;
  logic [33:0] l2_addr;
  logic [255:0] l2_data;
  logic l2_credit = 1'b0;
  logic l2_ready;
  logic [7:0] scan_out;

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

  // clock
  initial begin
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  // code beats of every lane, probed at the lane's own ports
  logic [LANES-1:0] lane_valid;
  logic [1:0] lane_type [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign lane_valid[l] = dut.g_lane[l].u_lane.code_valid;
    assign lane_type[l] = dut.g_lane[l].u_lane.code_kind[1:0];
  end

  // verdict
  longint cycle = 0;
  int faults = 0;
  real min_rate = MIN_RATE;
  string stim_path;

  function automatic void fault(string text);
    faults++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
  endfunction

  // stimulus
  logic [255:0] beats[$];
  int first_stream_beat = -1;

  function automatic bit stream_slot(logic [127:0] slot);
    return slot[127:126] == SLOT_TRI && slot[98:96] == STREAM_TAG;
  endfunction

  function automatic void read_stimulus(string path);
    int fd;
    int idle;
    string line;
    string word;
    logic [255:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fault($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s %d %h", word, idle, data) == 3 && word == "B") begin
        if (first_stream_beat < 0 && (stream_slot(data[127:0]) || stream_slot(data[255:128]))) begin
          first_stream_beat = beats.size();
        end
        beats.push_back(data);
      end
    end
    $fclose(fd);
    if (first_stream_beat < 0) begin
      fault($sformatf("%s holds no triangle on tag %0d", path, STREAM_TAG));
    end
  endfunction

  // tiler port
  // tiler_valid stays high from the first beat on, whatever tiler_ready does
  bit sending = 1'b0;
  int next_beat = 0;

  always @(negedge clk) begin
    tiler_valid = sending && next_beat < beats.size();
    tiler_data = tiler_valid ? beats[next_beat] : '0;
  end

  // L2 slice
  int held = 0;
  int grants = 0;
  bit granted = 1'b0;
  longint due[$];
  int writes = 0;
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    longint at;
    if (l2_ready === 1'b1) begin
      if (l2_valid === 1'b1) begin
        writes++;
        if (held == 0) begin
          fault("L2 write without a credit");
        end else begin
          held--;
        end
        at = cycle + RETURN_MIN + next_random() % (RETURN_MAX - RETURN_MIN + 1);
        if (due.size() > 0 && at <= due[$]) begin
          at = due[$] + 1;
        end
        due.push_back(at);
      end else if (l2_valid !== 1'b0) begin
        fault($sformatf("l2_valid is %b", l2_valid));
      end
      held += l2_credit;
    end else begin
      held = 0;
    end
  end

  // a pulse driven here is sampled at the next rising edge, cycle + 1
  always @(negedge clk) begin
    l2_credit = 1'b0;
    if (l2_ready !== 1'b1) begin
      granted = 1'b0;
      grants = 0;
      due.delete();
    end else begin
      if (!granted) begin
        granted = 1'b1;
        grants = L2_CREDITS;
      end
      if (due.size() > 0 && due[0] <= cycle + 1) begin
        void'(due.pop_front());
        l2_credit = 1'b1;
      end else if (grants > 0) begin
        grants--;
        l2_credit = 1'b1;
      end
    end
  end

  // beats taken and the window
  longint stream_cycle = -1;
  longint last_taken = 0;
  longint window_triangles = 0;
  longint lane_busy[LANES];
  longint lane_code[LANES];
  longint lane_list[LANES];
  bit window_done = 1'b0;

  always @(posedge clk) begin
    longint offset;
    cycle++;
    offset = stream_cycle < 0 ? -1 : cycle - stream_cycle;

    if (tiler_valid && tiler_ready === 1'b1) begin
      if (next_beat == first_stream_beat) begin
        stream_cycle = cycle;
        offset = 0;
      end
      if (offset >= WARM_CYCLES && offset < WARM_CYCLES + WINDOW_CYCLES) begin
        window_triangles += (tiler_data[127:126] == SLOT_TRI) + (tiler_data[255:254] == SLOT_TRI);
      end
      next_beat++;
      last_taken = cycle;
    end

    if (offset >= WARM_CYCLES && offset < WARM_CYCLES + WINDOW_CYCLES) begin
      for (int l = 0; l < LANES; l++) begin
        lane_busy[l] += lane_valid[l] === 1'b1;
        lane_code[l] += lane_valid[l] === 1'b1 && lane_type[l] == BEAT_CODE;
        lane_list[l] += lane_valid[l] === 1'b1 && lane_type[l] == BEAT_LIST;
      end
    end

    if (offset == WARM_CYCLES + WINDOW_CYCLES) begin
      window_done = 1'b1;
    end else if (sending && next_beat >= beats.size()) begin
      fault($sformatf("the stimulus ran out %0d cycles after the first beat on tag %0d", offset, STREAM_TAG));
      window_done = 1'b1;
    end else if (sending && cycle - last_taken > STALL_CYCLES) begin
      fault($sformatf("no beat taken for %0d cycles, after %0d beats and %0d writes", STALL_CYCLES, next_beat,
                      writes));
      window_done = 1'b1;
    end
  end

  // figures and the rate check
  function automatic void report();
    int lane = 0;
    real rate = real'(window_triangles) / WINDOW_CYCLES;
    for (int l = 1; l < LANES; l++) begin
      if (lane_busy[l] > lane_busy[lane]) begin
        lane = l;
      end
    end
    $display("window: cycles %0d to %0d after the first beat on tag %0d, %0d triangles, %0d writes in the run",
             WARM_CYCLES, WARM_CYCLES + WINDOW_CYCLES, STREAM_TAG, window_triangles, writes);
    $display("FIGURE rate_triangles_per_cycle %0.4f", rate);
    $display("FIGURE rate_lane %0d", lane);
    $display("FIGURE rate_code_valid_share %0.4f", real'(lane_busy[lane]) / WINDOW_CYCLES);
    if (window_triangles > 0) begin
      $display("FIGURE rate_code_beats_per_triangle %0.3f", real'(lane_code[lane]) / window_triangles);
      $display("FIGURE rate_list_beats_per_triangle %0.3f", real'(lane_list[lane]) / window_triangles);
    end
    $display("FIGURE cycles %0d", cycle);

    if (lane_busy[lane] == 0) begin
      fault("no lane sent a beat in the window");
    end
    for (int l = 0; l < LANES; l++) begin
      if (l != lane && lane_busy[l] > 0) begin
        fault($sformatf("lane %0d sent %0d beats in the window besides lane %0d", l, lane_busy[l], lane));
      end
    end
    if (rate < min_rate) begin
      fault($sformatf("%0.4f triangles a cycle on tag %0d, below %0.4f", rate, STREAM_TAG, min_rate));
    end
  endfunction

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) begin
      stim_path = "quads.stim";
    end
    void'($value$plusargs("min_rate=%f", min_rate));
    read_stimulus(stim_path);
    $display("stimulus %s: %0d beats, tag %0d from beat %0d, at least %0.4f triangles a cycle", stim_path,
             beats.size(), STREAM_TAG, first_stream_beat, min_rate);

    if (faults == 0) begin
      // power-on reset with a real falling edge before the first clock
      #0.001;
      rst_n = 1'b0;
      repeat (INITIAL_RESET_CYCLES) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      sending = 1'b1;
      last_taken = cycle;
      wait (window_done);
      report();
    end

    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d faults", faults);
      $error("rate bench failed");
    end
    $finish;
  end

endmodule
