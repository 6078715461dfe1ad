package pbc_tb_activity_pkg;

  // scope of a bound instance, bench top and the last levels taken off
  function automatic string scope_above(string path, int levels);
    int first;
    int cut;
    first = 0;
    cut = path.len();
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "." && first == 0) begin
        first = i + 1;
      end
    end
    for (int i = path.len() - 1; i >= first && levels > 0; i--) begin
      if (path[i] == ".") begin
        cut = i;
        levels--;
      end
    end
    return path.substr(first, cut - 1);
  endfunction

  // name of a macro clock pin as the counts file and the gate checks give it
  function automatic string pin_name(string path, int levels, string wrapper, string pin);
    return {scope_above(path, levels), ".", wrapper, " ", pin};
  endfunction

endpackage

// One clock pin of a macro. The read and write inputs are the accesses at each edge. Bit k of
// used marks the read k edges back as used by its consumer, so the decision may come from a
// later stage. settled is the verdict on the edge DEPTH back: a write, or a used read.
module pbc_tb_pin_use #(
  parameter string MACRO = "",
  parameter string WRAPPER = "",
  parameter string PIN = "",
  parameter int    LEVELS = 1,
  parameter int    DEPTH = 0
) (
  input logic           clk,
  input logic           read,
  input logic           write,
  input logic [DEPTH:0] used
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned uses = 0;

  logic [DEPTH:0] read_marks = '0;
  logic [DEPTH:0] write_marks = '0;
  logic           settled = 1'b0;

  always @(posedge clk) begin
    logic [DEPTH:0] marks;
    logic [DEPTH:0] written;
    reads += (read === 1'b1);
    writes += (write === 1'b1);
    for (int k = 0; k <= DEPTH; k++) begin
      marks[k] = (k > 0 && read_marks[k > 0 ? k - 1 : 0]) || used[k] === 1'b1;
      written[k] = k > 0 ? write_marks[k > 0 ? k - 1 : 0] : write === 1'b1;
    end
    uses += marks[DEPTH];
    settled = marks[DEPTH] || written[DEPTH];
    read_marks = marks;
    write_marks = written;
  end

  // reads marked but not yet settled at the end still count
  final begin
    longint unsigned open_uses;
    open_uses = 0;
    for (int k = 0; k < DEPTH; k++) begin
      open_uses += read_marks[k];
    end
    $display("activity pin %s %s %0d %0d %0d", MACRO,
             pbc_tb_activity_pkg::pin_name($sformatf("%m"), LEVELS, WRAPPER, PIN),
             reads, writes, uses + open_uses);
  end

endmodule

// cycles in which a lane holds no block, open from its start record's issue to the issue of the
// triangle with end set or of the close record
module pbc_tb_lane_idle (
  input logic clk,
  input logic reset_n,
  input logic opens,
  input logic closes
);

  timeunit 1ns;
  timeprecision 1ps;

  bit              open_block = 1'b0;
  longint unsigned idle = 0;
  longint unsigned blocks = 0;

  always @(posedge clk) begin
    bit holding;
    holding = reset_n === 1'b1 && (open_block || opens === 1'b1);
    idle += !holding;
    blocks += reset_n === 1'b1 && opens === 1'b1;
    open_block = holding && closes !== 1'b1;
  end

  final begin
    $display("activity lane %s %0d %0d", pbc_tb_activity_pkg::scope_above($sformatf("%m"), 1), idle, blocks);
  end

endmodule

module pbc_tb_run_cycles (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned cycles = 0;

  always @(posedge clk) begin
    cycles++;
  end

  final begin
    $display("activity cycles %0d", cycles);
  end

endmodule

// staging reads: row 0 with the pick, rows 1 to 3 in READ. A row past the word's last row is
// read but never loaded (rows 1 and 2 load zeros, row 3 is masked by top_row_valid).
module pbc_tb_staging_use (
  input logic       clk,
  input logic       read,
  input logic       write,
  input logic [2:0] state,
  input logic [1:0] read_row,
  input logic [1:0] last_row,
  input logic       top_row_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] READ = 3'd3;
  localparam logic [2:0] FULL = 3'd4;

  logic top_read = 1'b0;
  logic loaded;

  always @(posedge clk) begin
    top_read <= state == READ && read_row == 2'd3;
  end

  assign loaded = (state == READ && (read_row == 2'd1 || last_row >= read_row - 2'd1))
                  || (state == FULL && top_read && top_row_valid);

  pbc_tb_pin_use #(
    .MACRO("fakeregfile_128x64"),
    .WRAPPER("u_staging"),
    .PIN("rclk"),
    .LEVELS(3),
    .DEPTH(1)
  ) u_pin (
    .clk(clk),
    .read(read),
    .write(1'b0),
    .used({loaded, 1'b0})
  );

endmodule

// header reads: the granted reader loads the row in HEADER_LOAD, the cycle after the read
module pbc_tb_header_use (
  input logic clk,
  input logic read,
  input logic write
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] HEADER_LOAD = 3'd2;

  logic [pbc_pkg::LANES-1:0] loading;

  for (genvar l = 0; l < pbc_pkg::LANES; l++) begin : g_reader
    assign loading[l] = g_lane[l].u_lane.u_reader.state == HEADER_LOAD;
  end

  pbc_tb_pin_use #(
    .MACRO("fakeram7_128x64"),
    .WRAPPER("u_header.u_buffer"),
    .PIN("clk"),
    .LEVELS(2),
    .DEPTH(1)
  ) u_pin (
    .clk(clk),
    .read(read),
    .write(write),
    .used({|loading, 1'b0})
  );

endmodule

// only the RTL has these modules, so a netlist build binds nothing; like the lane index
// checker, this file is added to the file list of a hand run only

// run length
bind pbc pbc_tb_run_cycles u_activity_cycles (.clk(clk));

// lane blocks
bind pbc_lane pbc_tb_lane_idle u_activity_idle (
  .clk(clk),
  .reset_n(reset_n),
  .opens(issue_start),
  .closes((issue_tri && head_end) || issue_close)
);

// vertex table: copy 0 reads set 0 at issue and set 2 in stage 1, copy 1 reads set 1 at
// issue. The data is used in stage 2 unless the triangle starts a block, which forces every
// lookup to miss, or the start two ahead of it flushes the table in that cycle (flush), which
// leaves only the pending inserts of that start to hit.
bind pbc_lane_vertex pbc_tb_pin_use #(
  .MACRO("fakeregfile_128x64"), .WRAPPER("g_copy[0].u_ram"), .PIN("rclk"), .DEPTH(2)
) u_activity_read0 (
  .clk(clk),
  .read(g_copy[0].u_ram.read_en),
  .write(1'b0),
  .used({s2_tri && !s2_start && !flush, s2_tri && !s2_start && !flush, 1'b0})
);

bind pbc_lane_vertex pbc_tb_pin_use #(
  .MACRO("fakeregfile_128x64"), .WRAPPER("g_copy[1].u_ram"), .PIN("rclk"), .DEPTH(2)
) u_activity_read1 (
  .clk(clk),
  .read(g_copy[1].u_ram.read_en),
  .write(1'b0),
  .used({s2_tri && !s2_start && !flush, 2'b00})
);

bind pbc_lane_vertex pbc_tb_pin_use #(
  .MACRO("fakeregfile_128x64"), .WRAPPER("g_copy[0].u_ram"), .PIN("wclk")
) u_activity_write0 (
  .clk(clk),
  .read(1'b0),
  .write(g_copy[0].u_ram.write_en),
  .used(1'b0)
);

bind pbc_lane_vertex pbc_tb_pin_use #(
  .MACRO("fakeregfile_128x64"), .WRAPPER("g_copy[1].u_ram"), .PIN("wclk")
) u_activity_write1 (
  .clk(clk),
  .read(1'b0),
  .write(g_copy[1].u_ram.write_en),
  .used(1'b0)
);

// edge table: copy 0 of a bank reads edge 0 at issue and edge 2 in stage 1, copy 1 reads
// edge 1 at issue, each from the bank of its edge. Used in stage 2 as for the vertex table,
// with the edge table's own flush.
bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[0].g_copy[0].u_ram"), .PIN("rclk"), .DEPTH(2)
) u_activity_read00 (
  .clk(clk),
  .read(g_bank[0].g_copy[0].u_ram.read_en),
  .write(1'b0),
  .used({s2_tri && !s2_start && !flush && !s2_bank[0], s2_tri && !s2_start && !flush && !s2_bank[2], 1'b0})
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[0].g_copy[1].u_ram"), .PIN("rclk"), .DEPTH(2)
) u_activity_read01 (
  .clk(clk),
  .read(g_bank[0].g_copy[1].u_ram.read_en),
  .write(1'b0),
  .used({s2_tri && !s2_start && !flush && !s2_bank[1], 2'b00})
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[1].g_copy[0].u_ram"), .PIN("rclk"), .DEPTH(2)
) u_activity_read10 (
  .clk(clk),
  .read(g_bank[1].g_copy[0].u_ram.read_en),
  .write(1'b0),
  .used({s2_tri && !s2_start && !flush && s2_bank[0], s2_tri && !s2_start && !flush && s2_bank[2], 1'b0})
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[1].g_copy[1].u_ram"), .PIN("rclk"), .DEPTH(2)
) u_activity_read11 (
  .clk(clk),
  .read(g_bank[1].g_copy[1].u_ram.read_en),
  .write(1'b0),
  .used({s2_tri && !s2_start && !flush && s2_bank[1], 2'b00})
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[0].g_copy[0].u_ram"), .PIN("wclk")
) u_activity_write00 (
  .clk(clk),
  .read(1'b0),
  .write(g_bank[0].g_copy[0].u_ram.write_en),
  .used(1'b0)
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[0].g_copy[1].u_ram"), .PIN("wclk")
) u_activity_write01 (
  .clk(clk),
  .read(1'b0),
  .write(g_bank[0].g_copy[1].u_ram.write_en),
  .used(1'b0)
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[1].g_copy[0].u_ram"), .PIN("wclk")
) u_activity_write10 (
  .clk(clk),
  .read(1'b0),
  .write(g_bank[1].g_copy[0].u_ram.write_en),
  .used(1'b0)
);

bind pbc_lane_edge pbc_tb_pin_use #(
  .MACRO("fakeregfile_64x64"), .WRAPPER("g_bank[1].g_copy[1].u_ram"), .PIN("wclk")
) u_activity_write11 (
  .clk(clk),
  .read(1'b0),
  .write(g_bank[1].g_copy[1].u_ram.write_en),
  .used(1'b0)
);

// history ring: a read for an edge candidate is compared in the next cycle, which checking marks
bind pbc_lane_confirm pbc_tb_pin_use #(
  .MACRO("fakeram7_256x32"), .WRAPPER("u_ring"), .PIN("clk"), .DEPTH(1)
) u_activity_ring (
  .clk(clk),
  .read(u_ring.enable && !u_ring.write_en),
  .write(u_ring.enable && u_ring.write_en),
  .used({checking, 1'b0})
);

// vertex list: a read word enters the beat buffer in the next cycle (read_pending)
bind pbc_lane_list pbc_tb_pin_use #(
  .MACRO("fakeram7_128x64"), .WRAPPER("u_list"), .PIN("clk"), .DEPTH(1)
) u_activity_list (
  .clk(clk),
  .read(u_list.enable && !u_list.write_en),
  .write(u_list.enable && u_list.write_en),
  .used({read_pending, 1'b0})
);

// packer staging buffer, reads judged in the reader
bind pbc_packer_reader pbc_tb_staging_use u_activity_staging (
  .clk(clk),
  .read(stage_read),
  .write(1'b0),
  .state(state),
  .read_row(read_row),
  .last_row(last_row),
  .top_row_valid(top_row_valid)
);

bind pbc_packer_lane pbc_tb_pin_use #(
  .MACRO("fakeregfile_128x64"), .WRAPPER("u_staging"), .PIN("wclk")
) u_activity_staging_write (
  .clk(clk),
  .read(1'b0),
  .write(u_staging.write_en),
  .used(1'b0)
);

// packer header buffer
bind pbc_packer pbc_tb_header_use u_activity_header (
  .clk(clk),
  .read(u_header.u_buffer.enable && !u_header.u_buffer.write_en),
  .write(u_header.u_buffer.enable && u_header.u_buffer.write_en)
);
