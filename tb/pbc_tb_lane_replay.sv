// Replays one lane's recorded inputs from a top-level run and compares every output at every
// cycle with the recorded one. The words of that run are checked against the reference model at
// the top, so any change of the lane's cycle behaviour on that input, packing and list timing
// included, fails here. A change to the lane's timing needs the traces recorded again.
module pbc_tb_lane_replay;

  import pbc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 5;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   tri_valid = 1'b0;
  logic [REC_BEAT_W-1:0]  tri_data = '0;
  logic                   code_credit = 1'b0;
  logic                   code_valid;
  logic [CODE_W-1:0]      code_data;
  logic [CODE_LEN_W-1:0]  code_len;
  logic [CODE_KIND_W-1:0] code_kind;
  logic                   tri_credit;
  logic [3:0]             scan_out;

  pbc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .tri_valid(tri_valid),
    .tri_data(tri_data),
    .tri_credit(tri_credit),
    .code_valid(code_valid),
    .code_data(code_data),
    .code_len(code_len),
    .code_kind(code_kind),
    .code_credit(code_credit)
  );

  real period_ns = 0.833;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
    end
  end

  // the lane's outputs are judged from the first recorded cycle after reset whose outputs are known
  string path = "tests/rate/quads_lanes_lane0.trace";
  int    file;
  int    cycles = 0;
  int    judged = 0;
  int    beats = 0;
  int    faults = 0;
  bit    armed = 1'b0;

  initial begin
    string line;
    logic                   r_rst_n, r_tri_valid, r_credit, r_code_valid, r_tri_credit;
    logic [REC_BEAT_W-1:0]  r_tri_data;
    logic [CODE_W-1:0]      r_code_data;
    logic [CODE_LEN_W-1:0]  r_code_len;
    logic [CODE_KIND_W-1:0] r_code_kind;

    void'($value$plusargs("trace=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%b %b %h %b %b %h %h %h %b", r_rst_n, r_tri_valid, r_tri_data, r_credit,
                  r_code_valid, r_code_data, r_code_len, r_code_kind, r_tri_credit) != 9) begin
        $error("unread trace line: %s", line);
        $finish;
      end
      @(negedge clk);
      cycles++;
      if (r_rst_n === 1'b1 && !$isunknown({r_code_valid, r_tri_credit})) begin
        armed = 1'b1;
      end
      if (armed) begin
        judged++;
        beats += r_code_valid;
        if (code_valid !== r_code_valid || tri_credit !== r_tri_credit
            || (r_code_valid && {code_data, code_len, code_kind} !== {r_code_data, r_code_len, r_code_kind})) begin
          faults++;
          if (faults <= SHOWN) begin
            $error("cycle %0d: lane sent %b %h %h %h %b, recorded %b %h %h %h %b", cycles, code_valid,
                   code_data, code_len, code_kind, tri_credit, r_code_valid, r_code_data, r_code_len,
                   r_code_kind, r_tri_credit);
          end
        end
      end
      rst_n = r_rst_n;
      tri_valid = r_tri_valid;
      tri_data = r_tri_data;
      code_credit = r_credit;
    end
    $fclose(file);
    $display("lane replay: %0d cycles, %0d judged, %0d beats recorded, %0d faults", cycles, judged, beats, faults);
    if (judged < 1000 || beats < 1000) begin
      $error("trace too short: %0d cycles judged, %0d beats", judged, beats);
    end
    if (faults == 0 && judged >= 1000 && beats >= 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(period_ns * 200000);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
