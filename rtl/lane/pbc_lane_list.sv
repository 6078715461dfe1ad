module pbc_lane_list (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            reserve,
  output logic                  room,

  input  logic                  s4_valid,
  input  logic                  s4_tri,
  input  logic                  s4_start,
  input  logic                  s4_ending,
  input  logic                  s4_ctx,
  input  logic [2:0]            last_new,
  input  logic [2:0][31:0]      s4_index,

  input  logic [1:0]            start_sent,
  output logic                  beat_valid,
  output logic [63:0]           beat_data,
  output logic [6:0]            beat_length,
  output logic                  beat_ctx,
  output logic                  beat_last,
  input  logic                  beat_taken
);

  // word pointers carry a wrap bit: allocated, written and read
  logic [7:0] alloc_ptr;
  logic [7:0] written_ptr;
  logic [7:0] read_ptr;
  logic [3:0] reserved;

  logic        half_valid;
  logic [31:0] half_entry;

  // new entries in list order behind a waiting half word
  logic [2:0]       fresh;
  logic [2:0]       total;
  logic [3:0][31:0] order;

  assign fresh = s4_tri ? last_new : 3'b000;
  assign total = half_valid + fresh[0] + fresh[1] + fresh[2];

  always_comb begin
    logic [2:0] position;
    order = '0;
    position = '0;
    if (half_valid) begin
      order[0] = half_entry;
      position = 3'd1;
    end
    for (int p = 0; p < 3; p++) begin
      if (fresh[p]) begin
        order[position[1:0]] = s4_index[p];
        position = position + 1'b1;
      end
    end
  end

  logic        first_valid;
  logic [63:0] first_word;
  logic        second_valid;
  logic [63:0] second_word;

  assign first_valid = s4_valid && (total >= 3'd2 || (total == 3'd1 && s4_ending));
  assign first_word = {(total >= 3'd2) ? order[1] : 32'b0, order[0]};
  assign second_valid = s4_valid && (total == 3'd4 || (total == 3'd3 && s4_ending));
  assign second_word = {(total == 3'd4) ? order[3] : 32'b0, order[2]};

  logic        second_pending;
  logic [63:0] second_data;
  logic [6:0]  second_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      second_data <= second_word;
      second_addr <= alloc_ptr[6:0] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (s4_valid) begin
      half_valid <= !s4_ending && total[0];
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && total[0]) begin
      half_entry <= (total == 3'd1) ? order[0] : order[2];
    end
  end

  // block ends still in the buffer
  typedef struct packed {
    logic [7:0] end_ptr;
    logic       half;
    logic       ctx;
  } close_t;

  close_t     closed [2];
  logic [1:0] closed_count;
  logic       open_ctx;

  // reads take the cycles that no write needs
  logic       writing;
  logic       drain_ctx;
  logic       drain_last;
  logic       drain_half;
  logic       can_read;
  logic       read;
  logic [2:0] buffered;
  logic       read_pending;

  assign writing = first_valid || second_pending;

  always_comb begin
    if (closed_count != 2'd0) begin
      drain_ctx = closed[0].ctx;
      drain_last = read_ptr + 8'd1 == closed[0].end_ptr;
      drain_half = closed[0].half;
      can_read = read_ptr != closed[0].end_ptr && read_ptr != written_ptr;
    end else begin
      // the newest word of an open block waits, so that its last word always goes out marked
      drain_ctx = open_ctx;
      drain_last = 1'b0;
      drain_half = 1'b0;
      can_read = read_ptr != written_ptr && read_ptr + 8'd1 != written_ptr;
    end
  end

  // four beats read ahead cover the list writes of two triangles, so a beat is ready in every
  // cycle that the code bus leaves free
  assign read = can_read && start_sent[drain_ctx] && !writing && buffered + read_pending < 3'd4;

  logic [7:0] alloc_next;
  logic       close_first;

  assign alloc_next = second_valid ? alloc_ptr + 8'd2 : first_valid ? alloc_ptr + 8'd1 : alloc_ptr;
  assign close_first = closed_count == 2'd0 || (closed_count == 2'd1 && read && drain_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      written_ptr <= '0;
      read_ptr <= '0;
      reserved <= '0;
      closed_count <= '0;
      open_ctx <= 1'b0;
    end else begin
      alloc_ptr <= alloc_next;
      written_ptr <= written_ptr + first_valid + second_pending;
      read_ptr <= read_ptr + read;
      reserved <= reserved + reserve - (s4_valid ? (s4_tri ? 4'd2 : 4'd1) : 4'd0);
      if (s4_valid && s4_start) begin
        open_ctx <= s4_ctx;
      end
      closed_count <= closed_count + (s4_valid && s4_ending) - (read && drain_last);
    end
  end

  always_ff @(posedge clk) begin
    if (read && drain_last) begin
      closed[0] <= closed[1];
    end
    if (s4_valid && s4_ending) begin
      if (close_first) begin
        closed[0] <= '{end_ptr: alloc_next, half: total[0], ctx: s4_ctx};
      end else begin
        closed[1] <= '{end_ptr: alloc_next, half: total[0], ctx: s4_ctx};
      end
    end
  end

  logic [7:0] used;
  assign used = alloc_ptr - read_ptr;
  assign room = {1'b0, used} + reserved + 9'd2 <= 9'd128;

  logic [63:0] read_data;

  pbc_ram_sp #(.DEPTH(128), .WIDTH(64)) u_list (
    .clk(clk),
    .scan_en(scan_en),
    .enable(writing || read),
    .write_en(writing),
    .addr(first_valid ? alloc_ptr[6:0] : second_pending ? second_addr : read_ptr[6:0]),
    .write_data(first_valid ? first_word : second_data),
    .read_data(read_data)
  );

  // beats waiting for a free cycle of the code bus
  logic       pending_ctx;
  logic       pending_last;
  logic       pending_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pending_ctx <= drain_ctx;
      pending_last <= drain_last;
      pending_half <= drain_last && drain_half;
    end
  end

  typedef struct packed {
    logic [63:0] data;
    logic        half;
    logic        ctx;
    logic        last;
  } list_beat_t;

  // a ring of four, so that a taken beat moves no other
  list_beat_t buffer [4];
  logic [1:0] fill_ptr;
  logic [1:0] take_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= '0;
      fill_ptr <= '0;
      take_ptr <= '0;
    end else begin
      buffered <= buffered + read_pending - beat_taken;
      fill_ptr <= fill_ptr + read_pending;
      take_ptr <= take_ptr + beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buffer[fill_ptr] <= '{data: read_data, half: pending_half, ctx: pending_ctx, last: pending_last};
    end
  end

  assign beat_valid = buffered != 3'd0;
  assign beat_data = buffer[take_ptr].data;
  assign beat_length = buffer[take_ptr].half ? 7'd32 : 7'd64;
  assign beat_ctx = buffer[take_ptr].ctx;
  assign beat_last = buffer[take_ptr].last;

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
      assert (used <= 8'd128)
        else $error("vertex list buffer overflow");
      assert (!(s4_valid && s4_ending && closed_count - (read && drain_last) == 2'd2))
        else $error("more than two blocks in the vertex list buffer");
      assert (!(beat_taken && buffered == 3'd0))
        else $error("vertex list beat taken while none waits");
    end
  end
`endif

endmodule
