module pbc_lane_confirm (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  s3_tri,
  input  logic [2:0]            s3_match,
  input  logic [2:0][7:0]       s3_t,
  input  logic [2:0][1:0]       s3_e,

  input  logic                  s4_tri,
  input  logic [2:0]            last_hit,
  input  logic [2:0][7:0]       last_slot,
  input  logic [2:0]            last_defined,
  input  logic [7:0]            last_number,
  output logic                  candidate,
  output logic [1:0]            candidate_k,
  output logic [7:0]            candidate_t,
  output logic [1:0]            candidate_e,

  input  logic                  s5_tri,
  output logic                  reuse,
  output logic                  swap
);

  logic [2:0]      match;
  logic [2:0][7:0] number;
  logic [2:0][1:0] edge_number;

  always_ff @(posedge clk) begin
    if (s3_tri) begin
      match <= s3_match;
      number <= s3_t;
      edge_number <= s3_e;
    end
  end

  // first edge whose two ends hit and whose entry matches
  logic [2:0] qualified;

  for (genvar k = 0; k < 3; k++) begin : g_qualify
    assign qualified[k] = last_hit[k] && last_hit[(k + 1) % 3] && match[k];
  end

  logic [7:0] near_slot;
  logic [7:0] far_slot;

  always_comb begin
    candidate = |qualified;
    if (qualified[0]) begin
      candidate_k = 2'd0;
      candidate_t = number[0];
      candidate_e = edge_number[0];
      near_slot = last_slot[0];
      far_slot = last_slot[1];
    end else if (qualified[1]) begin
      candidate_k = 2'd1;
      candidate_t = number[1];
      candidate_e = edge_number[1];
      near_slot = last_slot[1];
      far_slot = last_slot[2];
    end else begin
      candidate_k = 2'd2;
      candidate_t = number[2];
      candidate_e = edge_number[2];
      near_slot = last_slot[2];
      far_slot = last_slot[0];
    end
  end

  // ring entry of each triangle, one {none, slot} field per position
  logic [26:0] entry;

  for (genvar p = 0; p < 3; p++) begin : g_entry
    assign entry[9 * p +: 9] = {!last_defined[p], last_slot[p]};
  end

  logic        checking;
  logic [2:0]  first_end;
  logic [8:0]  near;
  logic [8:0]  far;
  logic [26:0] write_entry;
  logic [7:0]  write_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= s4_tri && candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_tri) begin
      first_end <= 3'b001 << candidate_e;
      near <= {1'b0, near_slot};
      far <= {1'b0, far_slot};
      write_entry <= entry;
      write_number <= last_number;
    end
  end

  logic [31:0] ring_data;
  logic        ring_read;

  assign ring_read = s4_tri && candidate;

  pbc_ram_sp #(.DEPTH(256), .WIDTH(32)) u_ring (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ring_read || s5_tri),
    .write_en(s5_tri),
    .addr(s5_tri ? write_number : candidate_t),
    .write_data({5'b0, write_entry}),
    .read_data(ring_data)
  );

  // compare both orders for every starting position of the stored triangle
  logic [2:0] near_equal;
  logic [2:0] far_equal;
  logic       forward;
  logic       backward;

  for (genvar j = 0; j < 3; j++) begin : g_compare
    assign near_equal[j] = ring_data[9 * j +: 9] == near;
    assign far_equal[j] = ring_data[9 * j +: 9] == far;
  end

  always_comb begin
    forward = 1'b0;
    backward = 1'b0;
    for (int j = 0; j < 3; j++) begin
      forward = forward || (first_end[j] && near_equal[j] && far_equal[(j + 1) % 3]);
      backward = backward || (first_end[j] && far_equal[j] && near_equal[(j + 1) % 3]);
    end
  end

  assign reuse = checking && (forward || backward);
  assign swap = !forward;

`ifndef SYNTHESIS
  // judge nothing before rst_n has been low for two edges in a row. A random start state can
  // hold it low for one edge while the levels that feed this one are still unset, and the top
  // never resets a partition for less than the stretch.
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(ring_read && s5_tri))
        else $error("history ring read and write in one cycle");
      assert (!(s4_tri && candidate) || candidate_t < last_number)
        else $error("edge candidate names a later triangle");
    end
  end
`endif

endmodule
