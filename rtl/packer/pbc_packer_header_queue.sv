module pbc_packer_header_queue #(
  parameter int DEPTH = 6,
  parameter int TW = 4,
  localparam int PW = $clog2(DEPTH),
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          push,
  input  logic [TW-1:0] push_tracker,
  input  logic [63:0]   push_row,

  output logic          head_valid,
  output logic [TW-1:0] head_tracker,
  output logic [63:0]   head_row,
  input  logic          pop,

  output logic [CW-1:0] count
);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [TW-1:0] entry_tracker [DEPTH];
  logic [63:0]   entry_row [DEPTH];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + CW'(push) - CW'(pop);
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == PW'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [TW-1:0] tracker;
    logic [63:0]   row;

    always_ff @(posedge entry_clk) begin
      tracker <= push_tracker;
      row <= push_row;
    end

    assign entry_tracker[e] = tracker;
    assign entry_row[e] = row;
  end

  assign head_valid = (count != '0);
  always_comb begin
    head_tracker = entry_tracker[0];
    head_row = entry_row[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_ptr == PW'(e)) begin
        head_tracker = entry_tracker[e];
        head_row = entry_row[e];
      end
    end
  end

`ifndef SYNTHESIS
  // judge nothing before rst_n has been low for two edges in a row, because a random start
  // state can hold the local reset high before the strip reset reaches it
  bit reset_low;
  bit reset_seen;

  initial begin
    reset_low = 1'b0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> count != CW'(DEPTH));
`endif

endmodule
