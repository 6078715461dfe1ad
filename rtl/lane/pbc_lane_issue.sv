module pbc_lane_issue
  import pbc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       head_valid,
  input  logic [1:0] head_kind,
  input  logic       head_end,

  input  logic [3:0] vertex_load,
  input  logic       list_room,
  input  logic [2:0] backlog,
  input  logic       stall,
  input  logic       next_busy,
  input  logic       last_two_literals,

  output logic       issue,
  output logic       issue_tri,
  output logic       issue_start,
  output logic       issue_close,
  output logic       issue_config,
  output logic [1:0] reserve,
  output logic       ending
);

  localparam int BEAT_RECORDS = 4;

  logic is_tri;
  logic is_start;
  logic is_close;
  logic is_config;

  assign is_start = head_kind == REC_START;
  assign is_tri = head_kind == REC_TRI || is_start;
  assign is_close = head_kind == REC_CLOSE;
  assign is_config = head_kind == REC_CFG;

  // records in stages 1 to 5 that will owe code-bus beats
  logic [5:1] in_flight;
  logic [5:1] in_flight_end;
  logic [4:1] triangle;
  logic [4:1] uncorrected;

  logic [2:0] flight_count;

  always_comb begin
    flight_count = '0;
    for (int i = 1; i <= 5; i++) begin
      flight_count = flight_count + in_flight[i];
    end
  end

  // the backlog counts code-bus cycles still owed beyond the pipeline, with two code beats
  // assumed per triangle until resolve tells. Taking back a beat that was assumed is only sound
  // while no later record has found the bus idle, so such a record marks the older ones.
  logic [3:0] backlog_cycles;
  logic [3:0] corrected;
  logic       correct;
  logic       idle_bus;
  logic [3:0] owed;
  logic [3:0] after_issue;

  assign correct = triangle[4] && !uncorrected[4] && !last_two_literals;
  assign corrected = (correct && backlog_cycles != 4'd0) ? backlog_cycles - 4'd1 : backlog_cycles;
  assign idle_bus = corrected == 4'd0;

  logic pace_ok;
  logic shared_ok;
  logic tri_ok;
  logic close_ok;

  assign pace_ok = !in_flight[1];
  assign shared_ok = pace_ok && list_room && backlog + flight_count < BEAT_RECORDS;
  // the insert queue writes one entry a cycle while it holds any, so with the triangle at
  // stage 2 adding up to three more, a load of four still leaves room for this one's three
  // when it reaches stage 4
  assign tri_ok = shared_ok && vertex_load <= 4'd4 && corrected + is_start <= 4'd2
                  && !(is_start && next_busy);
  assign close_ok = shared_ok && corrected <= 4'd2;

  assign issue = head_valid && (is_config || (is_tri && tri_ok) || (is_close && close_ok));
  assign issue_tri = issue && is_tri;
  assign issue_start = issue && is_start;
  assign issue_close = issue && is_close;
  assign issue_config = issue && is_config;
  assign reserve = issue_tri ? 2'd2 : issue_close ? 2'd1 : 2'd0;

  always_comb begin
    owed = '0;
    if (issue_tri) begin
      owed = 4'd2 + is_start + head_end;
    end else if (issue_close) begin
      owed = 4'd1;
    end
    after_issue = corrected + owed;
  end

  assign ending = in_flight_end != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog_cycles <= '0;
      in_flight <= '0;
      in_flight_end <= '0;
      triangle <= '0;
      uncorrected <= '0;
    end else begin
      if (stall || after_issue == 4'd0) begin
        backlog_cycles <= after_issue;
      end else begin
        backlog_cycles <= after_issue - 4'd1;
      end
      in_flight <= {in_flight[4:1], issue_tri || issue_close};
      in_flight_end <= {in_flight_end[4:1], (issue_tri && head_end) || issue_close};
      triangle <= {triangle[3:1], issue_tri};
      uncorrected <= {uncorrected[3:1], 1'b0};
      if ((issue_tri || issue_close) && idle_bus) begin
        uncorrected[4:2] <= uncorrected[3:1] | triangle[3:1];
      end
    end
  end

endmodule
