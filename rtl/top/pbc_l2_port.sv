module pbc_l2_port
  import pbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_open,
  input  logic              wr_valid,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WORD_W-1:0] wr_data,
  output logic              wr_credit,
  output logic              l2_valid,
  output logic [ADDR_W-1:0] l2_addr,
  output logic [WORD_W-1:0] l2_data,
  input  logic              l2_credit,
  output logic              l2_ready
);

  localparam int DEPTH = WR_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction
  localparam int WRITE_W = ADDR_W + WORD_W;

  logic [WRITE_W-1:0]     entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [PTR_W-1:0]       write_ptr_q;
  logic [PTR_W-1:0]       read_ptr_q;
  logic [PTR_W:0]         count_q;
  logic [L2_CREDIT_W-1:0] l2_credits_q;
  logic                   l2_credit_q;
  logic                   l2_valid_q;
  logic                   l2_ready_q;
  logic                   queue_empty;
  logic                   send;
  logic                   push;
  logic [WRITE_W-1:0]     head;
  logic                   out_clk;

  assign l2_valid = l2_valid_q;
  assign l2_ready = l2_ready_q;

  // a write that finds the queue empty goes straight to the pins, so that the
  // packer's credit loop is one cycle shorter
  assign queue_empty = count_q == '0;
  assign send = l2_credits_q != '0 && (!queue_empty || wr_valid);
  assign push = wr_valid && !(queue_empty && send);
  assign head = queue_empty ? {wr_addr, wr_data} : entry[read_ptr_q];

  // write queue
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr_q == PTR_W'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [WRITE_W-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= {wr_addr, wr_data};
    end

    assign entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= step(write_ptr_q);
      end
      if (send && !queue_empty) begin
        read_ptr_q <= step(read_ptr_q);
      end
      count_q <= count_q + (PTR_W+1)'(push) - (PTR_W+1)'(send && !queue_empty);
    end
  end

  // credits
  // pulses that arrive while l2_ready is low at the pin are dropped
  // l2_ready and l2_valid fall at the first edge after port_open falls, one
  // edge before rst_n reaches this logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_ready_q <= 1'b0;
      l2_credit_q <= 1'b0;
      l2_credits_q <= '0;
      l2_valid_q <= 1'b0;
      wr_credit <= 1'b0;
    end else begin
      l2_ready_q <= port_open;
      l2_credit_q <= l2_credit & l2_ready;
      l2_credits_q <= l2_credits_q + L2_CREDIT_W'(l2_credit_q) - L2_CREDIT_W'(send);
      l2_valid_q <= send && port_open;
      wr_credit <= send;
    end
  end

  // output registers
  pbc_clock_gate u_out_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {l2_addr, l2_data} <= head;
  end

endmodule
