module pbc_lane_encode (
  input  logic                  clk,

  input  logic                  s4_tri,
  input  logic [2:0]            last_hit,
  input  logic [2:0][7:0]       last_slot,
  input  logic [2:0][31:0]      s4_index,
  input  logic                  last_two_literals,
  input  logic [1:0]            candidate_k,
  input  logic [7:0]            candidate_t,
  input  logic [1:0]            candidate_e,

  input  logic                  reuse,
  input  logic                  swap,
  output logic [99:0]           code,
  output logic [6:0]            first_length,
  output logic [6:0]            second_length,
  output logic                  two_beats
);

  // vertex codes: L, then the slot or the index, least significant bit first
  logic [2:0][32:0] field;

  for (genvar p = 0; p < 3; p++) begin : g_field
    assign field[p] = last_hit[p] ? {24'b0, last_slot[p], 1'b0} : {s4_index[p], 1'b1};
  end

  logic [99:0] plain;
  logic [6:0]  plain_length;
  logic [1:0]  third;
  logic [46:0] reused;
  logic [5:0]  reused_length;

  always_comb begin
    plain = {66'b0, field[0], 1'b0};
    plain = plain | (last_hit[0] ? {57'b0, field[1], 10'b0} : {33'b0, field[1], 34'b0});
    case (last_hit[1:0])
      2'b11:   plain = plain | {48'b0, field[2], 19'b0};
      2'b00:   plain = plain | {field[2], 67'b0};
      default: plain = plain | {24'b0, field[2], 43'b0};
    endcase
    plain_length = 7'd28 + (last_hit[0] ? 7'd0 : 7'd24) + (last_hit[1] ? 7'd0 : 7'd24)
                   + (last_hit[2] ? 7'd0 : 7'd24);
    third = (candidate_k == 2'd0) ? 2'd2 : candidate_k - 2'd1;
    reused = {field[third], 1'b0, candidate_e, candidate_t, candidate_k, 1'b1};
    reused_length = last_hit[third] ? 6'd23 : 6'd47;
  end

  logic [99:0] plain_q;
  logic [6:0]  plain_length_q;
  logic        two_literals_q;
  logic [46:0] reused_q;
  logic [5:0]  reused_length_q;

  always_ff @(posedge clk) begin
    if (s4_tri) begin
      plain_q <= plain;
      plain_length_q <= plain_length;
      two_literals_q <= last_two_literals;
      reused_q <= reused;
      reused_length_q <= reused_length;
    end
  end

  // the reuse decision arrives late from the ring, so it only selects
  always_comb begin
    if (reuse) begin
      code = {53'b0, reused_q[46:14], swap, reused_q[12:0]};
      first_length = {1'b0, reused_length_q};
    end else begin
      code = plain_q;
      first_length = two_literals_q ? 7'd64 : plain_length_q;
    end
  end

  assign second_length = plain_length_q - 7'd64;
  assign two_beats = !reuse && two_literals_q;

endmodule
