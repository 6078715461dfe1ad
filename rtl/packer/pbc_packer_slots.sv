module pbc_packer_slots #(
  parameter int SLOTS = 32,
  parameter int TW = 4,
  localparam int SW = $clog2(SLOTS),
  localparam int NW = $clog2(SLOTS + 1)
) (
  input  logic          clk,
  input  logic          rst_n,

  // allocation by the bit packer
  output logic [SW-1:0] free_slot,
  output logic [NW-1:0] free_count,
  input  logic          alloc,
  input  logic [TW-1:0] alloc_tracker,
  input  logic [8:0]    alloc_word,

  // completed words
  input  logic          mark_code,
  input  logic [SW-1:0] mark_code_slot,
  input  logic [1:0]    mark_code_last,
  input  logic          mark_list,
  input  logic [SW-1:0] mark_list_slot,
  input  logic [1:0]    mark_list_last,

  // next word for the reader
  output logic          ready_any,
  output logic [SW-1:0] ready_slot,
  output logic [TW-1:0] ready_tracker,
  output logic [8:0]    ready_word,
  output logic [1:0]    ready_last,
  input  logic          pick,

  // word sent
  input  logic          release_slot,
  input  logic [SW-1:0] release_index
);

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] after_pick;
  logic [SLOTS-1:0] ready_after;
  logic [SW-1:0]    after_slot;
  logic [SW-1:0]    first_slot;
  logic [TW-1:0]    slot_tracker [SLOTS];
  logic [8:0]       slot_word [SLOTS];
  logic [1:0]       slot_last [SLOTS];

  // lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_slot = SW'(s);
      end
    end
  end

  // round robin over ready slots, starting after the last pick
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready_after[s] = ready[s] && after_pick[s];
    end
  end

  always_comb begin
    after_slot = '0;
    first_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (ready_after[s]) begin
        after_slot = SW'(s);
      end
      if (ready[s]) begin
        first_slot = SW'(s);
      end
    end
  end

  // the choice is registered and dropped for one cycle after a pick, so that
  // it never names the slot just taken
  logic [SW-1:0] choice;

  assign choice = (|ready_after) ? after_slot : first_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_any <= 1'b0;
    end else begin
      ready_any <= |ready && !pick;
    end
  end

  always_ff @(posedge clk) begin
    ready_slot <= choice;
  end

  assign ready_tracker = slot_tracker[ready_slot];
  assign ready_word = slot_word[ready_slot];
  assign ready_last = slot_last[ready_slot];

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[s] <= 1'b1;
        ready[s] <= 1'b0;
      end else begin
        if (alloc && free_slot == SW'(s)) begin
          free[s] <= 1'b0;
        end else if (release_slot && release_index == SW'(s)) begin
          free[s] <= 1'b1;
        end
        if ((mark_code && mark_code_slot == SW'(s)) || (mark_list && mark_list_slot == SW'(s))) begin
          ready[s] <= 1'b1;
        end else if (pick && ready_slot == SW'(s)) begin
          ready[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc && free_slot == SW'(s)) begin
        slot_tracker[s] <= alloc_tracker;
        slot_word[s] <= alloc_word;
      end
      if (mark_code && mark_code_slot == SW'(s)) begin
        slot_last[s] <= mark_code_last;
      end else if (mark_list && mark_list_slot == SW'(s)) begin
        slot_last[s] <= mark_list_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_pick <= '1;
      free_count <= NW'(SLOTS);
    end else begin
      if (pick) begin
        for (int s = 0; s < SLOTS; s++) begin
          after_pick[s] <= SW'(s) > ready_slot;
        end
      end
      if (alloc && !release_slot) begin
        free_count <= free_count - 1'b1;
      end else if (release_slot && !alloc) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

  // the credit reserve keeps a free slot for every beat that may open one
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) alloc |-> free[free_slot]);
`endif

endmodule
