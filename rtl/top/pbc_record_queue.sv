module pbc_record_queue
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_a,
  input  logic                  write_b,
  input  logic [REC_W-1:0]      record_a,
  input  logic [REC_W-1:0]      record_b,
  output logic                  pop,
  output logic                  tri_valid,
  output logic [REC_BEAT_W-1:0] tri_data,
  input  logic                  tri_credit
);

  localparam int DEPTH = DIST_QUEUE_RECORDS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(TRI_CREDITS + 1);

  logic [REC_W-1:0]    entry [DEPTH];
  logic [DEPTH-1:0]    entry_clk;
  logic [PTR_W-1:0]    write_ptr_q;
  logic [PTR_W-1:0]    write_ptr_b;
  logic [PTR_W-1:0]    read_ptr_q;
  logic [PTR_W:0]      count_q;
  logic [CREDIT_W-1:0] credit_q;
  logic                second_q;
  logic                launch;

  // record b goes behind record a when both are written
  assign write_ptr_b = write_ptr_q + PTR_W'(write_a);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic take_a;
    logic take_b;

    assign take_a = write_a && write_ptr_q == PTR_W'(e);
    assign take_b = write_b && write_ptr_b == PTR_W'(e);

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(take_a | take_b),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [REC_W-1:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= take_b ? record_b : record_a;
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
      write_ptr_q <= write_ptr_q + PTR_W'(write_a) + PTR_W'(write_b);
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + (PTR_W+1)'(write_a) + (PTR_W+1)'(write_b) - (PTR_W+1)'(pop);
      credit_q <= credit_q - CREDIT_W'(launch) + CREDIT_W'(tri_credit);
      second_q <= launch;
      tri_valid <= launch | second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second_q) begin
      tri_data <= entry[read_ptr_q][REC_W-1:REC_BEAT_W];
    end else begin
      tri_data <= entry[read_ptr_q][REC_BEAT_W-1:0];
    end
  end

endmodule
