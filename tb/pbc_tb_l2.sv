module pbc_tb_l2
  import pbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         checking,
  input  credit_mode_t mode,
  input  int unsigned  seed,
  input  logic         l2_valid,
  input  logic         l2_ready,
  output logic         l2_credit,
  output int           faults
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;
  int held = 0;
  int granting = 0;
  bit ready_seen = 1'b0;
  bit written = 1'b0;
  longint due[$];
  int unsigned random_state = 32'h0;

  initial begin
    l2_credit = 1'b0;
    faults = 0;
  end

  function automatic void fault(string text);
    faults++;
    $display("BENCH FAIL: %s (cycle %0d)", text, cycle);
  endfunction

  function automatic int unsigned next_random();
    if (random_state == 0) begin
      random_state = seed | 32'h1;
    end
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // return time of the credit spent by a write in this cycle
  function automatic longint return_cycle();
    longint at;
    case (mode)
      CREDITS_SCARCE: at = cycle + SCARCE_DELAY;
      CREDITS_BURSTY: at = (cycle / BURST_PERIOD + 1) * BURST_PERIOD;
      default: at = cycle + PLENTY_DELAY_MIN + next_random() % (PLENTY_DELAY_MAX - PLENTY_DELAY_MIN + 1);
    endcase
    if (due.size() > 0 && at <= due[$]) begin
      at = due[$] + 1;
    end
    return at;
  endfunction

  // writes and credits as the strip counts them
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(l2_valid) || $isunknown(l2_ready)) begin
        fault($sformatf("l2_valid %b, l2_ready %b", l2_valid, l2_ready));
      end else if (l2_valid && !l2_ready) begin
        fault("l2_valid while l2_ready is low");
      end else if (l2_ready) begin
        if (l2_valid) begin
          written = 1'b1;
          if (held == 0) begin
            fault("L2 write without a credit");
          end else begin
            held--;
            due.push_back(return_cycle());
          end
        end
        if (l2_credit) begin
          held++;
        end
      end else begin
        held = 0;
      end
    end
  end

  // credit pulses for the next edge
  always @(negedge clk) begin
    int issued;
    int target;

    l2_credit = 1'b0;
    target = credit_count(mode);
    issued = held + due.size() + granting;

    if (l2_ready !== 1'b1) begin
      // the strip must ignore pulses while l2_ready is low, so send one in every such cycle
      l2_credit = checking;
      ready_seen = 1'b0;
      written = 1'b0;
      granting = 0;
      due.delete();
    end else if (!ready_seen) begin
      // one credit now and the rest after the first write, so that a lost first pulse stops the run
      ready_seen = 1'b1;
      granting = target - 1;
      l2_credit = 1'b1;
    end else begin
      if (issued < target) begin
        granting += target - issued;
      end
      if (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        // a credit is kept back while more are out than the mode allows
        l2_credit = (issued <= target);
      end else if (granting > 0 && written) begin
        granting--;
        l2_credit = 1'b1;
      end
    end
  end

endmodule
