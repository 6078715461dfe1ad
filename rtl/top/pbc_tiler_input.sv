module pbc_tiler_input
  import pbc_pkg::*;
#(
  parameter int KEEP_W = 103
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                port_open,
  input  logic                tiler_valid,
  input  logic [TILER_W-1:0]  tiler_data,
  output logic                tiler_ready,
  output logic                beat_valid,
  output logic [2*KEEP_W-1:0] beat,
  input  logic                take
);

  // two beats can be in flight behind the registered ready, and one more sits
  // in the queue while the distributor works on it
  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  logic                in_valid_q;
  logic [2*KEEP_W-1:0] in_beat_q;
  logic                ready_q;
  logic [2*KEEP_W-1:0] entry [DEPTH];
  logic [PTR_W-1:0]    write_ptr_q;
  logic [PTR_W-1:0]    read_ptr_q;
  logic [PTR_W:0]      count_q;
  logic [DEPTH-1:0]    entry_clk;

  assign tiler_ready = ready_q;

  // pin registers, keeping only the bits that a slot uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= tiler_valid & tiler_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      in_beat_q[s*KEEP_W +: KEEP_W] <= {tiler_data[s*SLOT_W+126 +: 2], tiler_data[s*SLOT_W +: KEEP_W-2]};
    end
  end

  // skid queue
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid_q && write_ptr_q == PTR_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [2*KEEP_W-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= in_beat_q;
    end

    assign entry[e] = entry_q;
  end

  assign beat_valid = count_q != '0;
  assign beat = entry[read_ptr_q];

  // ready ignores this cycle's take, which comes late from the distributor
  // it falls at the first edge after port_open falls, one edge before rst_n
  // reaches this logic, so no beat is taken by logic in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_ptr_q <= step(write_ptr_q);
      end
      if (take) begin
        read_ptr_q <= step(read_ptr_q);
      end
      count_q <= count_q + (PTR_W+1)'(in_valid_q) - (PTR_W+1)'(take);
      ready_q <= port_open && count_q + (PTR_W+1)'(in_valid_q) + (PTR_W+1)'(ready_q) < (PTR_W+1)'(DEPTH);
    end
  end

endmodule
