module pbc_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbc_pkg::*;
  import pbc_tb_pkg::*;

  localparam int RESET_CYCLES = 3;
  localparam int RUN_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  // The reset reaches a partition's ports through the registered copy of the
  // synchronizer, the top's reset register, the partition's registered rst_n and
  // the port flop, so values are judged from the fourth rising edge after rst_n
  // falls.
  localparam int SETTLE_EDGES = 4;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tiler_valid;
  logic [255:0] tiler_data;
  logic         tiler_ready;
  logic         l2_valid;
  logic [33:0]  l2_addr;
  logic [255:0] l2_data;
  logic         l2_credit;
  logic         l2_ready;
  logic [7:0]   scan_out;
  int           l2_faults;
  bit           checking = 1'b0;
  int           cycle = 0;

  pbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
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
    .mode(CREDITS_PLENTY),
    .seed(32'd1),
    .l2_valid(l2_valid),
    .l2_ready(l2_ready),
    .l2_credit(l2_credit),
    .faults(l2_faults)
  );

  always #5 clk = ~clk;

  // control ports of every partition, probed through the hierarchy
  logic [LANES-1:0] lane_tri_valid;
  logic [LANES-1:0] lane_tri_credit;
  logic [LANES-1:0] lane_code_valid;
  logic [LANES-1:0] lane_code_credit;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign lane_tri_valid[l] = dut.g_lane[l].u_lane.tri_valid;
    assign lane_tri_credit[l] = dut.g_lane[l].u_lane.tri_credit;
    assign lane_code_valid[l] = dut.g_lane[l].u_lane.code_valid;
    assign lane_code_credit[l] = dut.g_lane[l].u_lane.code_credit;
  end

  wire [LANES-1:0] packer_code_valid = dut.u_packer.code_valid;
  wire [LANES-1:0] packer_code_credit = dut.u_packer.code_credit;
  wire             packer_wr_valid = dut.u_packer.wr_valid;
  wire             packer_wr_credit = dut.u_packer.wr_credit;

  int   findings = 0;
  int   beats_taken = 0;
  int   writes = 0;

  task automatic look(string name, logic [LANES-1:0] value, int width);
    logic [LANES-1:0] used;
    used = LANES'((1 << width) - 1);
    if ($isunknown(value & used)) begin
      findings++;
      if (findings <= REPORT_LIMIT) begin
        $display("reset-x: %s is %b at edge %0d after rst_n fell", name, value & used, cycle);
      end
    end
  endtask

  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    #1;
    checking = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      look("tiler_ready", tiler_ready, 1);
      look("l2_valid", l2_valid, 1);
      look("l2_ready", l2_ready, 1);
      look("lane tri_valid", lane_tri_valid, LANES);
      look("lane tri_credit", lane_tri_credit, LANES);
      look("lane code_valid", lane_code_valid, LANES);
      look("lane code_credit", lane_code_credit, LANES);
      look("packer code_valid", packer_code_valid, LANES);
      look("packer code_credit", packer_code_credit, LANES);
      look("packer wr_valid", packer_wr_valid, 1);
      look("packer wr_credit", packer_wr_credit, 1);
      if (tiler_valid === 1'b1 && tiler_ready === 1'b1) begin
        beats_taken++;
      end
      if (l2_valid === 1'b1 && l2_ready === 1'b1) begin
        writes++;
      end
    end
  end

  // tiler beats of the case, each after its idle cycles and held until taken
  initial begin
    string path;
    string line;
    int file;
    int idle;
    logic [255:0] data;

    tiler_valid = 1'b0;
    tiler_data = '0;
    rst_n = 1'b0;
    if (!$value$plusargs("stim=%s", path)) begin
      $fatal(1, "reset-x: no +stim given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "reset-x: cannot read %s", path);
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!$feof(file) && cycle < RUN_CYCLES) begin
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] != "B") begin
        continue;
      end
      void'($sscanf(line, "B %d %h", idle, data));
      repeat (idle) @(posedge clk);
      #1;
      tiler_valid = 1'b1;
      tiler_data = data;
      do begin
        @(posedge clk);
      end while (tiler_ready !== 1'b1 && cycle < RUN_CYCLES);
      #1;
      tiler_valid = 1'b0;
    end
    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end

    $display("reset-x: %0d cycles checked after a %0d-cycle reset from an unknown state, %0d beats taken, %0d L2 writes, %0d unknown values, %0d L2 faults",
             cycle - SETTLE_EDGES, RESET_CYCLES, beats_taken, writes, findings, l2_faults);
    if (findings > 0 || l2_faults > 0) begin
      $error("reset-x: FAIL");
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

endmodule
