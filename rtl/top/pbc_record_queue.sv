module pbc_record_queue
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_a,
  input  logic                  write_b,
  input  logic [REC_W-2:0]      record_a,
  input  logic [REC_W-2:0]      record_b,
  output logic                  pop,
  output logic                  tri_valid,
  output logic [REC_BEAT_W-1:0] tri_data,
  input  logic                  tri_credit
);

  localparam int DEPTH = DIST_QUEUE_RECORDS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(TRI_CREDITS + 1);

  // the top record bit is zero in every kind and is not stored
  localparam int STORED_W = REC_W - 1;

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // the two banks below need an even depth
  if (DEPTH % 2 != 0) begin : g_odd_depth
    $error("DIST_QUEUE_RECORDS must be even");
  end

  logic [STORED_W-1:0] entry [DEPTH];
  logic [STORED_W-1:0] bank_data [2];
  logic [DEPTH-1:0]    entry_clk;
  logic [PTR_W-1:0]    write_ptr_q;
  logic [PTR_W-1:0]    write_ptr_b;
  logic [PTR_W-1:0]    read_ptr_q;
  logic [PTR_W:0]      count_q;
  logic [CREDIT_W-1:0] credit_q;
  logic                second_q;
  logic                launch;

  // record b goes behind record a when both are written
  // even and odd entries form two banks, and the two records of a cycle always
  // land in different banks, so one select per bank serves all its entries
  assign write_ptr_b = write_a ? step(write_ptr_q) : write_ptr_q;
  assign bank_data[0] = (write_a && !write_ptr_q[0]) ? record_a : record_b;
  assign bank_data[1] = (write_a && write_ptr_q[0]) ? record_a : record_b;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                take;
    logic [STORED_W-1:0] entry_q;

    assign take = (write_a && write_ptr_q == PTR_W'(e)) || (write_b && write_ptr_b == PTR_W'(e));

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= bank_data[e % 2];
    end

    assign entry[e] = entry_q;
  end

  // serializer, low half first
  assign launch = !second_q && count_q != '0 && credit_q != '0;
  assign pop = second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      credit_q <= CREDIT_W'(TRI_CREDITS);
      second_q <= 1'b0;
      tri_valid <= 1'b0;
    end else begin
      if (write_b) begin
        write_ptr_q <= step(write_ptr_b);
      end else if (write_a) begin
        write_ptr_q <= step(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= step(read_ptr_q);
      end
      count_q <= count_q + (PTR_W+1)'(write_a) + (PTR_W+1)'(write_b) - (PTR_W+1)'(pop);
      credit_q <= credit_q - CREDIT_W'(launch) + CREDIT_W'(tri_credit);
      second_q <= launch;
      tri_valid <= launch | second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second_q) begin
      tri_data <= {1'b0, entry[read_ptr_q][STORED_W-1:REC_BEAT_W]};
    end else begin
      tri_data <= entry[read_ptr_q][REC_BEAT_W-1:0];
    end
  end

endmodule
