// One macro clock gate against the pin's own account of its port (pbc_tb_pin_use). The gate must
// be open at exactly the edges that write the port or read data that is used. A read is judged
// only once its consumer has spoken, DEPTH edges later, so the gate's opens are held that long.
module pbc_tb_gate_check #(
  parameter string WRAPPER = "",
  parameter string PIN = "",
  parameter int    LEVELS = 1,
  parameter int    DEPTH = 0
) (
  input logic clk,
  input logic reset_n,
  input logic scan_en,
  input logic gated_clk,
  input logic settled
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 5;

  string           name;
  longint unsigned edges = 0;
  longint unsigned opens = 0;
  longint unsigned compared = 0;
  longint unsigned faults = 0;
  bit              rose = 1'b0;
  bit              reset_seen = 1'b0;
  int              quiet = 0;
  logic [DEPTH:0]  opened = '0;

  initial begin
    name = pbc_tb_activity_pkg::pin_name($sformatf("%m"), LEVELS, WRAPPER, PIN);
  end

  always @(posedge gated_clk) begin
    rose = gated_clk === 1'b1;
  end

  // reset and shift, as they stand at the edge
  always @(posedge clk) begin
    edges++;
    if (reset_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    quiet = (reset_seen && reset_n === 1'b1 && scan_en === 1'b0) ? quiet + 1 : 0;
  end

  // settled and the edge's open are both known by the falling edge
  always @(negedge clk) begin
    opened = {opened, rose};
    opens += rose;
    rose = 1'b0;
    if (quiet > DEPTH) begin
      compared++;
      if (opened[DEPTH] !== settled) begin
        faults++;
        if (faults <= SHOWN) begin
          $error("GATE FAIL: %s %s at edge %0d, its port %s", name, opened[DEPTH] ? "open" : "closed",
                 edges - DEPTH, settled ? "accessed" : "idle");
        end
      end
    end
  end

  // open cycles against the committed count, for the workload only
  final begin
    string path;
    $display("gate check %s: %0d edges compared, %0d faults, open %0d", name, compared, faults, opens);
    if (faults > 0) begin
      $error("GATE FAIL: %s differs from its port at %0d edges", name, faults);
    end
    if ($value$plusargs("gate_counts=%s", path)) begin
      int    file;
      bit    found;
      string line;
      found = 1'b0;
      file = $fopen(path, "r");
      if (file == 0) begin
        $error("GATE FAIL: cannot read %s", path);
      end else begin
        while (!$feof(file) && $fgets(line, file) > 0) begin
          string           scope;
          string           pin;
          longint unsigned expected;
          if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%s %s %d", scope, pin, expected) == 3
              && {scope, " ", pin} == name) begin
            found = 1'b1;
            if (expected != opens) begin
              $error("GATE FAIL: %s open in %0d cycles, %0d expected", name, opens, expected);
            end else begin
              $display("gate count %s: %0d as expected", name, opens);
            end
          end
        end
        $fclose(file);
        if (!found) begin
          $error("GATE FAIL: %s has no expected count in %s", name, path);
        end
      end
    end
  end

endmodule

// only the RTL has these modules, so a netlist build binds nothing; each check reads the pin's
// account from tb/pbc_tb_activity.sv, which must be in the same file list

// vertex table
bind pbc_lane_vertex pbc_tb_gate_check #(.WRAPPER("g_copy[0].u_ram"), .PIN("rclk"), .DEPTH(2)) u_gate_read0 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_copy[0].u_ram.u_read_gate.scan_en),
  .gated_clk(g_copy[0].u_ram.u_read_gate.gated_clk),
  .settled(u_activity_read0.settled)
);

bind pbc_lane_vertex pbc_tb_gate_check #(.WRAPPER("g_copy[1].u_ram"), .PIN("rclk"), .DEPTH(2)) u_gate_read1 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_copy[1].u_ram.u_read_gate.scan_en),
  .gated_clk(g_copy[1].u_ram.u_read_gate.gated_clk),
  .settled(u_activity_read1.settled)
);

bind pbc_lane_vertex pbc_tb_gate_check #(.WRAPPER("g_copy[0].u_ram"), .PIN("wclk")) u_gate_write0 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_copy[0].u_ram.u_write_gate.scan_en),
  .gated_clk(g_copy[0].u_ram.u_write_gate.gated_clk),
  .settled(u_activity_write0.settled)
);

bind pbc_lane_vertex pbc_tb_gate_check #(.WRAPPER("g_copy[1].u_ram"), .PIN("wclk")) u_gate_write1 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_copy[1].u_ram.u_write_gate.scan_en),
  .gated_clk(g_copy[1].u_ram.u_write_gate.gated_clk),
  .settled(u_activity_write1.settled)
);

// edge table
bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[0].g_copy[0].u_ram"), .PIN("rclk"), .DEPTH(2)) u_gate_read00 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[0].g_copy[0].u_ram.u_read_gate.scan_en),
  .gated_clk(g_bank[0].g_copy[0].u_ram.u_read_gate.gated_clk),
  .settled(u_activity_read00.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[0].g_copy[1].u_ram"), .PIN("rclk"), .DEPTH(2)) u_gate_read01 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[0].g_copy[1].u_ram.u_read_gate.scan_en),
  .gated_clk(g_bank[0].g_copy[1].u_ram.u_read_gate.gated_clk),
  .settled(u_activity_read01.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[1].g_copy[0].u_ram"), .PIN("rclk"), .DEPTH(2)) u_gate_read10 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[1].g_copy[0].u_ram.u_read_gate.scan_en),
  .gated_clk(g_bank[1].g_copy[0].u_ram.u_read_gate.gated_clk),
  .settled(u_activity_read10.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[1].g_copy[1].u_ram"), .PIN("rclk"), .DEPTH(2)) u_gate_read11 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[1].g_copy[1].u_ram.u_read_gate.scan_en),
  .gated_clk(g_bank[1].g_copy[1].u_ram.u_read_gate.gated_clk),
  .settled(u_activity_read11.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[0].g_copy[0].u_ram"), .PIN("wclk")) u_gate_write00 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[0].g_copy[0].u_ram.u_write_gate.scan_en),
  .gated_clk(g_bank[0].g_copy[0].u_ram.u_write_gate.gated_clk),
  .settled(u_activity_write00.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[0].g_copy[1].u_ram"), .PIN("wclk")) u_gate_write01 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[0].g_copy[1].u_ram.u_write_gate.scan_en),
  .gated_clk(g_bank[0].g_copy[1].u_ram.u_write_gate.gated_clk),
  .settled(u_activity_write01.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[1].g_copy[0].u_ram"), .PIN("wclk")) u_gate_write10 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[1].g_copy[0].u_ram.u_write_gate.scan_en),
  .gated_clk(g_bank[1].g_copy[0].u_ram.u_write_gate.gated_clk),
  .settled(u_activity_write10.settled)
);

bind pbc_lane_edge pbc_tb_gate_check #(.WRAPPER("g_bank[1].g_copy[1].u_ram"), .PIN("wclk")) u_gate_write11 (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(g_bank[1].g_copy[1].u_ram.u_write_gate.scan_en),
  .gated_clk(g_bank[1].g_copy[1].u_ram.u_write_gate.gated_clk),
  .settled(u_activity_write11.settled)
);

// history ring and vertex list
bind pbc_lane_confirm pbc_tb_gate_check #(.WRAPPER("u_ring"), .PIN("clk"), .DEPTH(1)) u_gate_ring (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(u_ring.u_gate.scan_en),
  .gated_clk(u_ring.u_gate.gated_clk),
  .settled(u_activity_ring.settled)
);

bind pbc_lane_list pbc_tb_gate_check #(.WRAPPER("u_list"), .PIN("clk"), .DEPTH(1)) u_gate_list (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(u_list.u_gate.scan_en),
  .gated_clk(u_list.u_gate.gated_clk),
  .settled(u_activity_list.settled)
);

// packer staging buffers and header buffer
bind pbc_packer_lane pbc_tb_gate_check #(.WRAPPER("u_staging"), .PIN("rclk"), .DEPTH(1)) u_gate_staging_read (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(u_staging.u_read_gate.scan_en),
  .gated_clk(u_staging.u_read_gate.gated_clk),
  .settled(u_reader.u_activity_staging.u_pin.settled)
);

bind pbc_packer_lane pbc_tb_gate_check #(.WRAPPER("u_staging"), .PIN("wclk")) u_gate_staging_write (
  .clk(clk),
  .reset_n(rst_n),
  .scan_en(u_staging.u_write_gate.scan_en),
  .gated_clk(u_staging.u_write_gate.gated_clk),
  .settled(u_activity_staging_write.settled)
);

bind pbc_packer pbc_tb_gate_check #(.WRAPPER("u_header.u_buffer"), .PIN("clk"), .DEPTH(1)) u_gate_header (
  .clk(clk),
  .reset_n(reset_n),
  .scan_en(u_header.u_buffer.u_gate.scan_en),
  .gated_clk(u_header.u_buffer.u_gate.gated_clk),
  .settled(u_activity_header.u_pin.settled)
);
