module pbc_packer
  import pbc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,

  input  logic [LANES-1:0]             code_valid,
  input  logic [LANES*CODE_W-1:0]      code_data,
  input  logic [LANES*CODE_LEN_W-1:0]  code_len,
  input  logic [LANES*CODE_KIND_W-1:0] code_kind,
  output logic [LANES-1:0]             code_credit,

  output logic                         wr_valid,
  output logic [ADDR_W-1:0]            wr_addr,
  output logic [WORD_W-1:0]            wr_data,
  input  logic                         wr_credit
);

  localparam int SLOTS = 32;
  localparam int TRACKERS = 16;
  localparam int TW = $clog2(TRACKERS);

  // at most six starts and six block ends fit in CODE_CREDITS beats
  localparam int TRACKER_RESERVE = 6;
  localparam int HEADER_RESERVE = 6;
  localparam int HEADER_QUEUE = 6;

  // chains are stitched in the layout
  assign scan_out = '0;

  // the reset fans out from a local register to keep the port hop short, and
  // only the valid and credit outputs take rst_n directly, so that they are low
  // in every cycle of a reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port registers
  logic [LANES-1:0]       beat_valid;
  logic [CODE_W-1:0]      beat_data [LANES];
  logic [CODE_LEN_W-1:0]  beat_len [LANES];
  logic [CODE_KIND_W-1:0] beat_kind [LANES];
  logic                   credit_return;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= '0;
      credit_return <= 1'b0;
    end else begin
      beat_valid <= code_valid;
      credit_return <= wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      beat_data[l] <= code_data[l*CODE_W +: CODE_W];
      beat_len[l] <= code_len[l*CODE_LEN_W +: CODE_LEN_W];
      beat_kind[l] <= code_kind[l*CODE_KIND_W +: CODE_KIND_W];
    end
  end

  // lanes
  logic [LANES-1:0]  header_row_valid;
  logic [TW-1:0]     header_row_tracker [LANES];
  logic [63:0]       header_row_data [LANES];
  logic [LANES-1:0]  header_row_pop;
  logic [LANES-1:0]  header_request;
  logic [TW-1:0]     header_request_tracker [LANES];
  logic [LANES-1:0]  header_grant;
  logic [63:0]       header_read_data;
  logic [LANES-1:0]  word_valid;
  logic [LANES-1:0]  word_header;
  logic [ADDR_W-1:0] word_addr [LANES];
  logic [WORD_W-1:0] word_data [LANES];
  logic [LANES-1:0]  word_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pbc_packer_lane #(
      .SLOTS(SLOTS),
      .TRACKERS(TRACKERS),
      .HEADER_QUEUE(HEADER_QUEUE),
      .HEADER_RESERVE(HEADER_RESERVE),
      .TRACKER_RESERVE(TRACKER_RESERVE)
    ) u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .port_rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid[l]),
      .beat_data(beat_data[l]),
      .beat_len(beat_len[l]),
      .beat_kind(beat_kind[l]),
      .code_credit(code_credit[l]),
      .header_row_valid(header_row_valid[l]),
      .header_row_tracker(header_row_tracker[l]),
      .header_row_data(header_row_data[l]),
      .header_row_pop(header_row_pop[l]),
      .header_request(header_request[l]),
      .header_request_tracker(header_request_tracker[l]),
      .header_grant(header_grant[l]),
      .header_read_data(header_read_data),
      .word_valid(word_valid[l]),
      .word_header(word_header[l]),
      .word_addr(word_addr[l]),
      .word_data(word_data[l]),
      .word_grant(word_grant[l])
    );
  end

  // header buffer
  pbc_packer_header #(
    .TW(TW)
  ) u_header (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .row_valid(header_row_valid),
    .row_tracker(header_row_tracker),
    .row_data(header_row_data),
    .row_pop(header_row_pop),
    .read_request(header_request),
    .read_tracker(header_request_tracker),
    .read_grant(header_grant),
    .read_data(header_read_data)
  );

  // write port
  pbc_packer_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_header(word_header),
    .word_addr(word_addr),
    .word_data(word_data),
    .word_grant(word_grant),
    .credit_return(credit_return),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

endmodule
