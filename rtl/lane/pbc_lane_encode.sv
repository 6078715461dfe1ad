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

  output logic [99:0]           plain_code,
  output logic [6:0]            plain_length,
  output logic [46:0]           reused_code,
  output logic [5:0]            reused_length,
  output logic                  two_beats
);

  // vertex codes: L, then the slot or the index, least significant bit first
  logic [2:0][32:0] field;

  for (genvar p = 0; p < 3; p++) begin : g_field
    assign field[p] = last_hit[p] ? {24'b0, last_slot[p], 1'b0} : {s4_index[p], 1'b1};
  end

  logic [99:0] plain;
  logic [6:0]  plain_bits;
  logic [1:0]  third;
  logic [32:0] third_field;
  logic        third_hit;
  logic [46:0] reused;
  logic [5:0]  reused_bits;

  always_comb begin
    plain = {66'b0, field[0], 1'b0};
    plain = plain | (last_hit[0] ? {57'b0, field[1], 10'b0} : {33'b0, field[1], 34'b0});
    case (last_hit[1:0])
      2'b11:   plain = plain | {48'b0, field[2], 19'b0};
      2'b00:   plain = plain | {field[2], 67'b0};
      default: plain = plain | {24'b0, field[2], 43'b0};
    endcase
    plain_bits = 7'd28 + (last_hit[0] ? 7'd0 : 7'd24) + (last_hit[1] ? 7'd0 : 7'd24)
                   + (last_hit[2] ? 7'd0 : 7'd24);
    case (candidate_k)
      2'd0: begin
        third_field = field[2];
        third_hit = last_hit[2];
      end
      2'd1: begin
        third_field = field[0];
        third_hit = last_hit[0];
      end
      default: begin
        third_field = field[1];
        third_hit = last_hit[1];
      end
    endcase
    reused = {third_field, 1'b0, candidate_e, candidate_t, candidate_k, 1'b1};
    reused_bits = third_hit ? 6'd23 : 6'd47;
  end

  logic [99:0] plain_q;
  logic [6:0]  plain_length_q;
  logic        two_literals_q;
  logic [46:0] reused_q;
  logic [5:0]  reused_length_q;

  always_ff @(posedge clk) begin
    if (s4_tri) begin
      plain_q <= plain;
      plain_length_q <= plain_bits;
      two_literals_q <= last_two_literals;
      reused_q <= reused;
      reused_length_q <= reused_bits;
    end
  end

  assign plain_code = plain_q;
  assign plain_length = plain_length_q;
  assign reused_code = reused_q;
  assign reused_length = reused_length_q;

  // two literals leave no edge with both ends hit, so such a code is never a reuse
  assign two_beats = two_literals_q;

endmodule
