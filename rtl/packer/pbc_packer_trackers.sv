module pbc_packer_trackers
  import pbc_pkg::*;
#(
  parameter int TRACKERS = 16,
  parameter int SLOTS = 32,
  localparam int TW = $clog2(TRACKERS),
  localparam int NW = $clog2(SLOTS + 1),
  localparam int FW = $clog2(TRACKERS + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // block start
  output logic [TW-1:0]     free_tracker,
  output logic [FW-1:0]     free_count,
  input  logic              alloc,
  input  logic [ADDR_W-1:0] alloc_base,

  // live words of each block
  input  logic              word_open,
  input  logic [TW-1:0]     word_open_tracker,
  input  logic              word_sent,
  input  logic [TW-1:0]     word_sent_tracker,

  // header row stored
  input  logic              header_written,
  input  logic [TW-1:0]     header_written_tracker,

  // header ready to send
  output logic              header_ready,
  output logic [TW-1:0]     header_tracker,
  input  logic              header_pick,
  input  logic              header_sent,
  input  logic [TW-1:0]     header_sent_tracker,

  // region base of the reader's block
  input  logic [TW-1:0]     base_tracker,
  output logic [ADDR_W-1:0] base
);

  logic [TRACKERS-1:0] free;
  logic [TRACKERS-1:0] written;
  logic [TRACKERS-1:0] idle;
  logic [TRACKERS-1:0] opened;
  logic [TRACKERS-1:0] sent;
  logic [NW-1:0]       live [TRACKERS];
  logic [ADDR_W-1:0]   region_base [TRACKERS];

  // lowest free tracker and lowest ready header
  always_comb begin
    free_tracker = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (free[t]) begin
        free_tracker = TW'(t);
      end
    end
  end

  always_comb begin
    header_tracker = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (written[t] && idle[t]) begin
        header_tracker = TW'(t);
      end
    end
  end

  assign header_ready = |(written & idle);

  // block flags, clocked only at block events
  logic flag_clk;

  pbc_clock_gate u_flag_gate (
    .clk(clk),
    .enable(!rst_n || alloc || header_sent || header_written || header_pick),
    .scan_en(scan_en),
    .gated_clk(flag_clk)
  );

  // tracker state
  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    logic base_clk;

    assign idle[t] = (live[t] == '0);
    assign opened[t] = word_open && word_open_tracker == TW'(t);
    assign sent[t] = word_sent && word_sent_tracker == TW'(t);

    always_ff @(posedge flag_clk) begin
      if (!rst_n) begin
        free[t] <= 1'b1;
        written[t] <= 1'b0;
      end else begin
        if (alloc && free_tracker == TW'(t)) begin
          free[t] <= 1'b0;
        end else if (header_sent && header_sent_tracker == TW'(t)) begin
          free[t] <= 1'b1;
        end
        if (header_written && header_written_tracker == TW'(t)) begin
          written[t] <= 1'b1;
        end else if (header_pick && header_tracker == TW'(t)) begin
          written[t] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[t] <= '0;
      end else begin
        if (opened[t] && !sent[t]) begin
          live[t] <= live[t] + 1'b1;
        end else if (sent[t] && !opened[t]) begin
          live[t] <= live[t] - 1'b1;
        end
      end
    end

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(alloc && free_tracker == TW'(t)),
      .scan_en(scan_en),
      .gated_clk(base_clk)
    );

    logic [ADDR_W-1:0] stored_base;

    always_ff @(posedge base_clk) begin
      stored_base <= alloc_base;
    end

    assign region_base[t] = stored_base;
  end

  // free count for the credit reserve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= FW'(TRACKERS);
    end else begin
      free_count <= free_count - FW'(alloc) + FW'(header_sent);
    end
  end

  assign base = region_base[base_tracker];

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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) alloc |-> free[free_tracker]);
`endif

endmodule
