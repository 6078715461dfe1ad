// One register behind a register clock gate. next is the value that the register's own load
// conditions give at the coming edge, as if its clock were not gated. Where next differs from
// the value held, the gate must be open at that edge (enable or scan_en high before it), and
// after every edge the register must hold next.
module pbc_tb_register_gate_check #(
  parameter string REGISTER = "",
  parameter string ARRAY = "",
  parameter int    INDEX = 0,
  parameter int    WIDTH = 1,
  parameter int    LEVELS = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic             enable,
  input logic             scan_en,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] next
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 5;

  string            name;
  longint unsigned  edges = 0;
  longint unsigned  judged = 0;
  longint unsigned  loads = 0;
  longint unsigned  shut = 0;
  longint unsigned  faults = 0;
  bit               reset_seen = 1'b0;
  bit               pending = 1'b0;
  logic             open;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] expected;

  // scope of the bound module below the bench top, then the generate block, then the register
  initial begin
    string path;
    int    first;
    int    cut;
    int    levels;
    path = $sformatf("%m");
    first = 0;
    cut = path.len();
    levels = LEVELS;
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
    name = {path.substr(first, cut - 1), ".", (ARRAY == "") ? "" : $sformatf("%s[%0d].", ARRAY, INDEX), REGISTER};
  end

  function automatic void fault(string text);
    faults++;
    if (faults <= SHOWN) begin
      $error("REGISTER GATE FAIL: %s %s", name, text);
    end
  endfunction

  // the gate's latch holds what enable and scan_en were before the edge, and the register
  // updates only after this block has run, so every value here is from before the edge
  always @(posedge clk) begin
    edges++;
    if (reset_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    pending = reset_seen;
    open = enable | scan_en;
    held = value;
    expected = next;
  end

  always @(negedge clk) begin
    if (pending) begin
      pending = 1'b0;
      judged++;
      if (open !== 1'b1) begin
        shut++;
      end
      if (expected !== held) begin
        loads++;
        if (open !== 1'b1) begin
          fault($sformatf("loads at edge %0d with its gate %s: %h before the edge, %h by its load conditions",
                          edges, (open === 1'b0) ? "shut" : "unknown", held, expected));
        end else if (value !== expected) begin
          fault($sformatf("takes %h at edge %0d, its load conditions give %h", value, edges, expected));
        end
      end else if (value !== expected) begin
        fault($sformatf("changes to %h at edge %0d with no load condition", value, edges));
      end
    end
  end

  final begin
    $display("register gate check %s: %0d edges judged, %0d loads, %0d with the gate shut, %0d faults",
             name, judged, loads, shut, faults);
    if (faults > 0) begin
      $error("REGISTER GATE FAIL: %s differs from its load conditions at %0d edges", name, faults);
    end
  end

endmodule

// vertex table set state: valid bits and replacement pointers
module pbc_tb_vertex_state_check #(
  parameter int GROUPS = 16,
  localparam int GROUP_SETS = 128 / GROUPS
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [GROUPS-1:0]     enable,
  input logic                  s4_tri,
  input logic                  flush,
  input logic [2:0]            last_new,
  input logic [2:0][6:0]       last_set,
  input logic [2:0]            last_way,
  input logic [127:0][1:0]     valid,
  input logic [127:0]          ptr
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0][1:0] next_valid;
  logic [127:0]      next_ptr;

  // a resolved triangle sets the valid bits of its new vertices and toggles their sets'
  // pointers, and a block start clears both first
  always_comb begin
    next_valid = valid;
    next_ptr = ptr;
    if (!rst_n) begin
      next_valid = '0;
      next_ptr = '0;
    end else if (s4_tri) begin
      for (int s = 0; s < 128; s++) begin
        logic toggle;
        toggle = 1'b0;
        for (int w = 0; w < 2; w++) begin
          if (flush) begin
            next_valid[s][w] = 1'b0;
          end
          for (int q = 0; q < 3; q++) begin
            if (last_new[q] && last_set[q] == s && last_way[q] == w) begin
              next_valid[s][w] = 1'b1;
            end
          end
        end
        for (int q = 0; q < 3; q++) begin
          toggle = toggle ^ (last_new[q] && last_set[q] == s);
        end
        next_ptr[s] = (ptr[s] && !flush) ^ toggle;
      end
    end
  end

  // each group of sets behind its own gate
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pbc_tb_register_gate_check #(.REGISTER("group_valid"), .ARRAY("g_state"), .INDEX(g), .WIDTH(2 * GROUP_SETS),
                                 .LEVELS(3)) u_valid (
      .clk(clk),
      .reset_n(rst_n),
      .enable(enable[g]),
      .scan_en(scan_en),
      .value(valid[g * GROUP_SETS +: GROUP_SETS]),
      .next(next_valid[g * GROUP_SETS +: GROUP_SETS])
    );

    pbc_tb_register_gate_check #(.REGISTER("group_ptr"), .ARRAY("g_state"), .INDEX(g), .WIDTH(GROUP_SETS),
                                 .LEVELS(3)) u_ptr (
      .clk(clk),
      .reset_n(rst_n),
      .enable(enable[g]),
      .scan_en(scan_en),
      .value(ptr[g * GROUP_SETS +: GROUP_SETS]),
      .next(next_ptr[g * GROUP_SETS +: GROUP_SETS])
    );
  end

endmodule

// edge table valid bits
module pbc_tb_edge_valid_check #(
  parameter int BANK_GROUPS = 4,
  localparam int GROUP_SETS = 64 / BANK_GROUPS
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic [1:0][BANK_GROUPS-1:0] enable,
  input logic             s4_tri,
  input logic             last_start,
  input logic [2:0]       last_written,
  input logic [2:0]       place_bank,
  input logic [2:0][5:0]  place_set,
  input logic [1:0][63:0] valid
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [1:0][63:0] next_valid;

  always_comb begin
    next_valid = valid;
    if (!rst_n) begin
      next_valid = '0;
    end else if (s4_tri) begin
      if (last_start) begin
        next_valid = '0;
      end
      for (int k = 0; k < 3; k++) begin
        if (last_written[k]) begin
          next_valid[place_bank[k]][place_set[k]] = 1'b1;
        end
      end
    end
  end

  // each group of sets of a bank behind its own gate
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar g = 0; g < BANK_GROUPS; g++) begin : g_group
      pbc_tb_register_gate_check #(.REGISTER("group_valid"), .ARRAY(b == 0 ? "g_valid_bank[0].g_valid" : "g_valid_bank[1].g_valid"),
                                   .INDEX(g), .WIDTH(GROUP_SETS), .LEVELS(4)) u_valid (
        .clk(clk),
        .reset_n(rst_n),
        .enable(enable[b][g]),
        .scan_en(scan_en),
        .value(valid[b][g * GROUP_SETS +: GROUP_SETS]),
        .next(next_valid[b][g * GROUP_SETS +: GROUP_SETS])
      );
    end
  end

endmodule

// block flags and region bases of the packer's trackers
module pbc_tb_tracker_check
  import pbc_pkg::*;
#(
  parameter int  TRACKERS = 16,
  localparam int TW = $clog2(TRACKERS)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                scan_en,
  input logic                flag_enable,
  input logic [TRACKERS-1:0] base_enable,
  input logic                alloc,
  input logic [TW-1:0]       free_tracker,
  input logic [ADDR_W-1:0]   alloc_base,
  input logic                header_sent,
  input logic [TW-1:0]       header_sent_tracker,
  input logic                header_written,
  input logic [TW-1:0]       header_written_tracker,
  input logic                header_pick,
  input logic [TW-1:0]       header_tracker,
  input logic [TRACKERS-1:0] free,
  input logic [TRACKERS-1:0] written,
  input logic [ADDR_W-1:0]   region_base [TRACKERS]
);

  timeunit 1ns;
  timeprecision 1ps;

  // the bind below lists the base gates one by one
  if (TRACKERS != 16) begin : g_trackers
    $error("the bind of pbc_tb_tracker_check lists 16 base gates, not %0d", TRACKERS);
  end

  logic [TRACKERS-1:0] next_free;
  logic [TRACKERS-1:0] next_written;

  // a start takes the lowest free tracker and the sent header frees it; a stored header row
  // marks it written and the reader's pick of that header clears the mark
  always_comb begin
    next_free = free;
    next_written = written;
    if (!rst_n) begin
      next_free = '1;
      next_written = '0;
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (alloc && free_tracker == TW'(t)) begin
          next_free[t] = 1'b0;
        end else if (header_sent && header_sent_tracker == TW'(t)) begin
          next_free[t] = 1'b1;
        end
        if (header_written && header_written_tracker == TW'(t)) begin
          next_written[t] = 1'b1;
        end else if (header_pick && header_tracker == TW'(t)) begin
          next_written[t] = 1'b0;
        end
      end
    end
  end

  pbc_tb_register_gate_check #(.REGISTER("free"), .WIDTH(TRACKERS), .LEVELS(2)) u_free (
    .clk(clk),
    .reset_n(rst_n),
    .enable(flag_enable),
    .scan_en(scan_en),
    .value(free),
    .next(next_free)
  );

  pbc_tb_register_gate_check #(.REGISTER("written"), .WIDTH(TRACKERS), .LEVELS(2)) u_written (
    .clk(clk),
    .reset_n(rst_n),
    .enable(flag_enable),
    .scan_en(scan_en),
    .value(written),
    .next(next_written)
  );

  // each tracker's region base is loaded from the start beat that takes the tracker
  for (genvar t = 0; t < TRACKERS; t++) begin : g_base
    pbc_tb_register_gate_check #(
      .REGISTER("stored_base"),
      .ARRAY("g_tracker"),
      .INDEX(t),
      .WIDTH(ADDR_W),
      .LEVELS(3)
    ) u_base (
      .clk(clk),
      .reset_n(rst_n),
      .enable(base_enable[t]),
      .scan_en(scan_en),
      .value(region_base[t]),
      .next((alloc && free_tracker == TW'(t)) ? alloc_base : region_base[t])
    );
  end

endmodule

// block fields of one packer context, from its start and end beats
module pbc_tb_context_check
  import pbc_pkg::*;
#(
  parameter int CONTEXT = 0,
  parameter int TW = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   start_enable,
  input logic                   end_enable,
  input logic                   beat_valid,
  input logic [CODE_KIND_W-1:0] beat_kind,
  input logic [58:0]            beat_data,
  input logic [TW-1:0]          free_tracker,
  input logic [TW-1:0]          tracker,
  input logic [15:0]            size,
  input logic [6:0]             errors,
  input logic                   continued,
  input logic                   wrapped,
  input logic                   cap_large,
  input logic [7:0]             cap,
  input logic [8:0]             triangles,
  input logic [8:0]             list_length,
  input logic [3:0]             end_flags
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        start_beat;
  logic        end_beat;
  logic [15:0] start_cap;

  assign start_beat = beat_valid && beat_kind == {1'(CONTEXT), BEAT_START};
  assign end_beat = beat_valid && beat_kind == {1'(CONTEXT), BEAT_END};
  assign start_cap = beat_data[49:34] - 16'(CODE_WORD0);

  // start fields
  pbc_tb_register_gate_check #(.REGISTER("tracker"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(TW), .LEVELS(2)) u_tracker (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(tracker),
    .next(start_beat ? free_tracker : tracker)
  );

  pbc_tb_register_gate_check #(.REGISTER("size"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(16), .LEVELS(2)) u_size (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(size),
    .next(start_beat ? beat_data[49:34] : size)
  );

  pbc_tb_register_gate_check #(.REGISTER("errors"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(7), .LEVELS(2)) u_errors (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(errors),
    .next(start_beat ? beat_data[58:52] : errors)
  );

  pbc_tb_register_gate_check #(.REGISTER("continued"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .LEVELS(2)) u_continued (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(continued),
    .next(start_beat ? beat_data[50] : continued)
  );

  pbc_tb_register_gate_check #(.REGISTER("wrapped"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .LEVELS(2)) u_wrapped (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(wrapped),
    .next(start_beat ? beat_data[51] : wrapped)
  );

  pbc_tb_register_gate_check #(.REGISTER("cap_large"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .LEVELS(2)) u_cap_large (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(cap_large),
    .next(start_beat ? start_cap[15:8] != 8'd0 : cap_large)
  );

  pbc_tb_register_gate_check #(.REGISTER("cap"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(8), .LEVELS(2)) u_cap (
    .clk(clk),
    .reset_n(rst_n),
    .enable(start_enable),
    .scan_en(scan_en),
    .value(cap),
    .next(start_beat ? start_cap[7:0] : cap)
  );

  // end fields
  pbc_tb_register_gate_check #(.REGISTER("triangles"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(9), .LEVELS(2)) u_triangles (
    .clk(clk),
    .reset_n(rst_n),
    .enable(end_enable),
    .scan_en(scan_en),
    .value(triangles),
    .next(end_beat ? beat_data[8:0] : triangles)
  );

  pbc_tb_register_gate_check #(.REGISTER("list_length"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(9), .LEVELS(2)) u_list_length (
    .clk(clk),
    .reset_n(rst_n),
    .enable(end_enable),
    .scan_en(scan_en),
    .value(list_length),
    .next(end_beat ? beat_data[17:9] : list_length)
  );

  pbc_tb_register_gate_check #(.REGISTER("end_flags"), .ARRAY("g_ctx"), .INDEX(CONTEXT), .WIDTH(4), .LEVELS(2)) u_end_flags (
    .clk(clk),
    .reset_n(rst_n),
    .enable(end_enable),
    .scan_en(scan_en),
    .value(end_flags),
    .next(end_beat ? beat_data[21:18] : end_flags)
  );

endmodule

// only the RTL has these modules, so a netlist build binds nothing

// lane
bind pbc_lane_vertex pbc_tb_vertex_state_check u_register_state (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .enable({g_state[15].u_gate.enable, g_state[14].u_gate.enable, g_state[13].u_gate.enable,
            g_state[12].u_gate.enable, g_state[11].u_gate.enable, g_state[10].u_gate.enable,
            g_state[9].u_gate.enable, g_state[8].u_gate.enable, g_state[7].u_gate.enable,
            g_state[6].u_gate.enable, g_state[5].u_gate.enable, g_state[4].u_gate.enable,
            g_state[3].u_gate.enable, g_state[2].u_gate.enable, g_state[1].u_gate.enable,
            g_state[0].u_gate.enable}),
  .s4_tri(s4_tri),
  .flush(flush),
  .last_new(last_new),
  .last_set(last_set),
  .last_way(last_way),
  .valid(valid),
  .ptr(ptr)
);

bind pbc_lane_edge pbc_tb_edge_valid_check u_register_valid (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .enable({g_valid_bank[1].g_valid[3].u_gate.enable, g_valid_bank[1].g_valid[2].u_gate.enable,
            g_valid_bank[1].g_valid[1].u_gate.enable, g_valid_bank[1].g_valid[0].u_gate.enable,
            g_valid_bank[0].g_valid[3].u_gate.enable, g_valid_bank[0].g_valid[2].u_gate.enable,
            g_valid_bank[0].g_valid[1].u_gate.enable, g_valid_bank[0].g_valid[0].u_gate.enable}),
  .s4_tri(s4_tri),
  .last_start(last_start),
  .last_written(last_written),
  .place_bank({last_place[2].bank, last_place[1].bank, last_place[0].bank}),
  .place_set({last_place[2].set, last_place[1].set, last_place[0].set}),
  .valid(valid)
);

bind pbc_lane_output pbc_tb_register_gate_check #(.REGISTER("held"), .ARRAY("g_context"), .INDEX(0), .WIDTH(59)) u_register_start0 (
  .clk(clk),
  .reset_n(rst_n),
  .enable(g_context[0].u_gate.enable),
  .scan_en(scan_en),
  .value(g_context[0].held),
  .next((start_issue && start_ctx == 1'b0) ? start_fields : g_context[0].held)
);

bind pbc_lane_output pbc_tb_register_gate_check #(.REGISTER("held"), .ARRAY("g_context"), .INDEX(1), .WIDTH(59)) u_register_start1 (
  .clk(clk),
  .reset_n(rst_n),
  .enable(g_context[1].u_gate.enable),
  .scan_en(scan_en),
  .value(g_context[1].held),
  .next((start_issue && start_ctx == 1'b1) ? start_fields : g_context[1].held)
);

bind pbc_lane_output pbc_tb_register_gate_check #(.REGISTER("pack_data"), .ARRAY(""), .INDEX(0), .WIDTH(100)) u_register_pack (
  .clk(clk),
  .reset_n(rst_n),
  .enable(u_pack_gate.enable),
  .scan_en(scan_en),
  .value(pack_data),
  .next(!rst_n ? 100'b0 : send_join ? {1'b0, joined[162:64]} : send_pack ? {64'b0, pack_data[99:64]}
        : hold_join ? joined[99:0] : pack_data)
);

// packer
bind pbc_packer_trackers pbc_tb_tracker_check #(.TRACKERS(TRACKERS)) u_register_trackers (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .flag_enable(u_flag_gate.enable),
  .base_enable({g_tracker[15].u_gate.enable, g_tracker[14].u_gate.enable, g_tracker[13].u_gate.enable,
                g_tracker[12].u_gate.enable, g_tracker[11].u_gate.enable, g_tracker[10].u_gate.enable,
                g_tracker[9].u_gate.enable, g_tracker[8].u_gate.enable, g_tracker[7].u_gate.enable,
                g_tracker[6].u_gate.enable, g_tracker[5].u_gate.enable, g_tracker[4].u_gate.enable,
                g_tracker[3].u_gate.enable, g_tracker[2].u_gate.enable, g_tracker[1].u_gate.enable,
                g_tracker[0].u_gate.enable}),
  .alloc(alloc),
  .free_tracker(free_tracker),
  .alloc_base(alloc_base),
  .header_sent(header_sent),
  .header_sent_tracker(header_sent_tracker),
  .header_written(header_written),
  .header_written_tracker(header_written_tracker),
  .header_pick(header_pick),
  .header_tracker(header_tracker),
  .free(free),
  .written(written),
  .region_base(region_base)
);

bind pbc_packer_context pbc_tb_context_check #(.CONTEXT(0), .TW(TW)) u_register_context0 (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .start_enable(g_ctx[0].u_start_gate.enable),
  .end_enable(g_ctx[0].u_end_gate.enable),
  .beat_valid(beat_valid),
  .beat_kind(beat_kind),
  .beat_data(beat_data[58:0]),
  .free_tracker(free_tracker),
  .tracker(g_ctx[0].tracker),
  .size(g_ctx[0].size),
  .errors(g_ctx[0].errors),
  .continued(g_ctx[0].continued),
  .wrapped(g_ctx[0].wrapped),
  .cap_large(g_ctx[0].cap_large),
  .cap(g_ctx[0].cap),
  .triangles(g_ctx[0].triangles),
  .list_length(g_ctx[0].list_length),
  .end_flags(g_ctx[0].end_flags)
);

bind pbc_packer_context pbc_tb_context_check #(.CONTEXT(1), .TW(TW)) u_register_context1 (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .start_enable(g_ctx[1].u_start_gate.enable),
  .end_enable(g_ctx[1].u_end_gate.enable),
  .beat_valid(beat_valid),
  .beat_kind(beat_kind),
  .beat_data(beat_data[58:0]),
  .free_tracker(free_tracker),
  .tracker(g_ctx[1].tracker),
  .size(g_ctx[1].size),
  .errors(g_ctx[1].errors),
  .continued(g_ctx[1].continued),
  .wrapped(g_ctx[1].wrapped),
  .cap_large(g_ctx[1].cap_large),
  .cap(g_ctx[1].cap),
  .triangles(g_ctx[1].triangles),
  .list_length(g_ctx[1].list_length),
  .end_flags(g_ctx[1].end_flags)
);
