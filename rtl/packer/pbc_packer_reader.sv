module pbc_packer_reader
  import pbc_pkg::*;
#(
  parameter int TW = 4,
  parameter int SW = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // completed data words
  input  logic               ready_any,
  input  logic [SW-1:0]      ready_slot,
  input  logic [TW-1:0]      ready_tracker,
  input  logic [8:0]         ready_word,
  input  logic [1:0]         ready_last,
  output logic               slot_pick,

  // headers whose words have all been sent
  input  logic               header_ready,
  input  logic [TW-1:0]      header_tracker,
  output logic               header_pick,

  // region base of the current block
  output logic [TW-1:0]      base_tracker,
  input  logic [ADDR_W-1:0]  base,

  // staging read port
  output logic               stage_read,
  output logic [SW+1:0]      stage_read_addr,
  input  logic [63:0]        stage_read_data,

  // header buffer read
  output logic               header_request,
  output logic [TW-1:0]      header_request_tracker,
  input  logic               header_grant,
  input  logic [63:0]        header_read_data,

  // word offered to the output
  output logic               word_valid,
  output logic               word_header,
  output logic [ADDR_W-1:0]  word_addr,
  output logic [WORD_W-1:0]  word_data,
  input  logic               word_grant,

  // what the granted word releases
  output logic               word_sent,
  output logic [SW-1:0]      sent_slot,
  output logic               header_sent,
  output logic [TW-1:0]      sent_tracker
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER_WAIT,
    HEADER_LOAD,
    READ,
    FULL
  } state_t;

  state_t            state;
  logic [1:0]        read_row;
  logic [SW-1:0]     slot;
  logic [TW-1:0]     tracker;
  logic [8:0]        word;
  logic [1:0]        last_row;
  logic              header;
  logic              top_row_valid;
  logic [63:0]       row_data [3];
  logic [ADDR_W-1:0] region_base;
  logic [9:0]        low_sum;

  // next word, header first
  logic free_now;
  logic take_header;
  logic take_slot;

  assign free_now = state == IDLE || (state == FULL && word_grant);
  assign take_header = free_now && header_ready;
  assign take_slot = free_now && !header_ready && ready_any;

  assign slot_pick = take_slot;
  assign header_pick = take_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_row <= '0;
    end else begin
      if (take_header) begin
        state <= HEADER_WAIT;
      end else if (take_slot) begin
        state <= READ;
        read_row <= 2'd1;
      end else begin
        case (state)
          HEADER_WAIT: begin
            if (header_grant) begin
              state <= HEADER_LOAD;
            end
          end
          HEADER_LOAD: begin
            state <= FULL;
          end
          READ: begin
            read_row <= read_row + 2'd1;
            if (read_row == 2'd3) begin
              state <= FULL;
            end
          end
          FULL: begin
            if (word_grant) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // word identity
  always_ff @(posedge clk) begin
    if (take_header) begin
      tracker <= header_tracker;
      header <= 1'b1;
    end else if (take_slot) begin
      slot <= ready_slot;
      tracker <= ready_tracker;
      word <= ready_word;
      last_row <= ready_last;
      header <= 1'b0;
    end
  end

  // staging reads, row 0 issued with the pick. A row past the last written one is not read,
  // since it goes out as zeros.
  logic row_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wanted <= 1'b0;
    end else if (take_slot) begin
      row_wanted <= ready_last != 2'd0;
    end else begin
      row_wanted <= state == READ && last_row > read_row;
    end
  end

  assign stage_read = take_slot || row_wanted;
  assign stage_read_addr = take_slot ? {ready_slot, 2'd0} : {slot, read_row};

  assign base_tracker = tracker;
  assign header_request = state == HEADER_WAIT;
  assign header_request_tracker = tracker;

  // rows 0 to 2 are held here, row 3 stays on the staging output
  for (genvar r = 0; r < 3; r++) begin : g_row
    logic        row_clk;
    logic        row_load;
    logic [63:0] header_row;
    logic [63:0] data;

    assign row_load = state == HEADER_LOAD || (state == READ && read_row == 2'(r + 1));

    pbc_clock_gate u_gate (
      .clk(clk),
      .enable(row_load),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    if (r == 0) begin : g_first
      assign header_row = {region_base[14:0], header_read_data[47:41], 1'b0, header_read_data[40:0]};
    end else if (r == 1) begin : g_second
      assign header_row = {29'd0, header_read_data[63:48], region_base[33:15]};
    end else begin : g_third
      assign header_row = '0;
    end

    // rows past the last written one are stale and go out as zeros
    always_ff @(posedge row_clk) begin
      if (state == HEADER_LOAD) begin
        data <= header_row;
      end else if (r == 0 || last_row > 2'(r - 1)) begin
        data <= stage_read_data;
      end else begin
        data <= '0;
      end
    end

    assign row_data[r] = data;
  end

  // address of the word, from the region base of its tracker
  logic base_clk;
  logic low_clk;
  logic addr_clk;

  pbc_clock_gate u_base_gate (
    .clk(clk),
    .enable(state == HEADER_WAIT || (state == READ && read_row == 2'd1)),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    region_base <= base;
  end

  // the sum is split over two cycles, low bits first
  pbc_clock_gate u_low_gate (
    .clk(clk),
    .enable(state == READ && read_row == 2'd2),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sum <= {1'b0, region_base[8:0]} + {1'b0, word};
  end

  pbc_clock_gate u_addr_gate (
    .clk(clk),
    .enable(state == HEADER_LOAD || (state == READ && read_row == 2'd3)),
    .scan_en(scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (header) begin
      word_addr <= region_base;
    end else begin
      word_addr <= {region_base[ADDR_W-1:9] + (ADDR_W-9)'(low_sum[9]), low_sum[8:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER_LOAD) begin
      top_row_valid <= 1'b0;
    end else if (state == READ && read_row == 2'd3) begin
      top_row_valid <= last_row == 2'd3;
    end
  end

  assign word_valid = state == FULL;
  assign word_header = header;
  assign word_data = {top_row_valid ? stage_read_data : 64'd0, row_data[2], row_data[1], row_data[0]};

  // releases follow the grant by a cycle, which only delays reuse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_sent <= 1'b0;
      header_sent <= 1'b0;
    end else begin
      word_sent <= word_grant && !header;
      header_sent <= word_grant && header;
    end
  end

  always_ff @(posedge clk) begin
    if (word_grant) begin
      sent_slot <= slot;
      sent_tracker <= tracker;
    end
  end

endmodule
