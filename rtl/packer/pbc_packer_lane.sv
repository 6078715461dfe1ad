module pbc_packer_lane
  import pbc_pkg::*;
#(
  parameter int SLOTS = 32,
  parameter int TRACKERS = 16,
  parameter int HEADER_QUEUE = 6,
  parameter int HEADER_RESERVE = 6,
  parameter int TRACKER_RESERVE = 6,
  localparam int TW = $clog2(TRACKERS),
  localparam int SW = $clog2(SLOTS),
  localparam int DW = $clog2(CODE_CREDITS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // code beats, registered at the port
  input  logic                   beat_valid,
  input  logic [CODE_W-1:0]      beat_data,
  input  logic [CODE_LEN_W-1:0]  beat_len,
  input  logic [CODE_KIND_W-1:0] beat_kind,
  output logic                   code_credit,

  // header buffer
  output logic                   header_row_valid,
  output logic [TW-1:0]          header_row_tracker,
  output logic [63:0]            header_row_data,
  input  logic                   header_row_pop,
  output logic                   header_request,
  output logic [TW-1:0]          header_request_tracker,
  input  logic                   header_grant,
  input  logic [63:0]            header_read_data,

  // words to the output
  output logic                   word_valid,
  output logic                   word_header,
  output logic [ADDR_W-1:0]      word_addr,
  output logic [WORD_W-1:0]      word_data,
  input  logic                   word_grant
);

  // context stage
  logic [TW-1:0]     free_tracker;
  logic              tracker_alloc;
  logic [ADDR_W-1:0] tracker_base;
  logic              header_push;
  logic [TW-1:0]     header_push_tracker;
  logic [63:0]       header_push_row;
  logic              op_valid;
  logic              op_ctx;
  logic [TW-1:0]     op_tracker;
  logic              op_start;
  logic              op_code;
  logic              op_list;
  logic              op_flush;
  logic [CODE_W+55:0] op_data;
  logic [2:0]        op_offset;
  logic              op_row_done;
  logic              op_in_region;
  logic [1:0]        op_row;
  logic [7:0]        op_index;
  logic              op_mark_code;
  logic [1:0]        op_code_last;
  logic              op_mark_list;
  logic [1:0]        op_list_last;

  pbc_packer_context #(
    .TW(TW)
  ) u_context (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_len(beat_len),
    .beat_kind(beat_kind),
    .free_tracker(free_tracker),
    .tracker_alloc(tracker_alloc),
    .tracker_base(tracker_base),
    .header_push(header_push),
    .header_tracker(header_push_tracker),
    .header_row(header_push_row),
    .op_valid(op_valid),
    .op_ctx(op_ctx),
    .op_tracker(op_tracker),
    .op_start(op_start),
    .op_code(op_code),
    .op_list(op_list),
    .op_flush(op_flush),
    .op_data(op_data),
    .op_offset(op_offset),
    .op_row_done(op_row_done),
    .op_in_region(op_in_region),
    .op_row(op_row),
    .op_index(op_index),
    .op_mark_code(op_mark_code),
    .op_code_last(op_code_last),
    .op_mark_list(op_mark_list),
    .op_list_last(op_list_last)
  );

  // bit packer stage
  logic [SW-1:0]   free_slot;
  logic            alloc;
  logic [TW-1:0]   alloc_tracker;
  logic [8:0]      alloc_word;
  logic            stage_write;
  logic [SW+1:0]   stage_write_addr;
  logic [63:0]     stage_write_data;
  logic            mark_code;
  logic [SW-1:0]   mark_code_slot;
  logic [1:0]      mark_code_last;
  logic            mark_list;
  logic [SW-1:0]   mark_list_slot;
  logic [1:0]      mark_list_last;

  pbc_packer_bits #(
    .TW(TW),
    .SW(SW)
  ) u_bits (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_ctx(op_ctx),
    .op_tracker(op_tracker),
    .op_start(op_start),
    .op_code(op_code),
    .op_list(op_list),
    .op_flush(op_flush),
    .op_data(op_data),
    .op_offset(op_offset),
    .op_row_done(op_row_done),
    .op_in_region(op_in_region),
    .op_row(op_row),
    .op_index(op_index),
    .op_mark_code(op_mark_code),
    .op_code_last(op_code_last),
    .op_mark_list(op_mark_list),
    .op_list_last(op_list_last),
    .free_slot(free_slot),
    .alloc(alloc),
    .alloc_tracker(alloc_tracker),
    .alloc_word(alloc_word),
    .stage_write(stage_write),
    .stage_write_addr(stage_write_addr),
    .stage_write_data(stage_write_data),
    .mark_code(mark_code),
    .mark_code_slot(mark_code_slot),
    .mark_code_last(mark_code_last),
    .mark_list(mark_list),
    .mark_list_slot(mark_list_slot),
    .mark_list_last(mark_list_last)
  );

  // slots of the staging buffer
  logic [SW:0]     free_slots;
  logic            ready_any;
  logic [SW-1:0]   ready_slot;
  logic [TW-1:0]   ready_tracker;
  logic [8:0]      ready_word;
  logic [1:0]      ready_last;
  logic            slot_pick;
  logic            word_sent;
  logic [SW-1:0]   sent_slot;

  pbc_packer_slots #(
    .SLOTS(SLOTS),
    .TW(TW)
  ) u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .free_slot(free_slot),
    .free_count(free_slots),
    .alloc(alloc),
    .alloc_tracker(alloc_tracker),
    .alloc_word(alloc_word),
    .mark_code(mark_code),
    .mark_code_slot(mark_code_slot),
    .mark_code_last(mark_code_last),
    .mark_list(mark_list),
    .mark_list_slot(mark_list_slot),
    .mark_list_last(mark_list_last),
    .ready_any(ready_any),
    .ready_slot(ready_slot),
    .ready_tracker(ready_tracker),
    .ready_word(ready_word),
    .ready_last(ready_last),
    .pick(slot_pick),
    .release_slot(word_sent),
    .release_index(sent_slot)
  );

  // block trackers
  logic [$clog2(TRACKERS+1)-1:0] free_trackers;
  logic              header_ready;
  logic [TW-1:0]     header_tracker;
  logic              header_pick;
  logic              header_sent;
  logic [TW-1:0]     sent_tracker;
  logic [TW-1:0]     base_tracker;
  logic [ADDR_W-1:0] base;

  pbc_packer_trackers #(
    .TRACKERS(TRACKERS),
    .SLOTS(SLOTS)
  ) u_trackers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .free_tracker(free_tracker),
    .free_count(free_trackers),
    .alloc(tracker_alloc),
    .alloc_base(tracker_base),
    .word_open(alloc),
    .word_open_tracker(alloc_tracker),
    .word_sent(word_sent),
    .word_sent_tracker(sent_tracker),
    .header_written(header_row_pop),
    .header_written_tracker(header_row_tracker),
    .header_ready(header_ready),
    .header_tracker(header_tracker),
    .header_pick(header_pick),
    .header_sent(header_sent),
    .header_sent_tracker(sent_tracker),
    .base_tracker(base_tracker),
    .base(base)
  );

  // header rows waiting for the header buffer
  logic [$clog2(HEADER_QUEUE+1)-1:0] header_queued;

  pbc_packer_header_queue #(
    .DEPTH(HEADER_QUEUE),
    .TW(TW)
  ) u_header_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(header_push),
    .push_tracker(header_push_tracker),
    .push_row(header_push_row),
    .head_valid(header_row_valid),
    .head_tracker(header_row_tracker),
    .head_row(header_row_data),
    .pop(header_row_pop),
    .count(header_queued)
  );

  // staging buffer and reader
  logic          stage_read;
  logic [SW+1:0] stage_read_addr;
  logic [63:0]   stage_read_data;

  pbc_ram_1r1w #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_staging (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(stage_read),
    .read_addr(stage_read_addr),
    .read_data(stage_read_data),
    .write_en(stage_write),
    .write_addr(stage_write_addr),
    .write_data(stage_write_data),
    .write_mask('1)
  );

  pbc_packer_reader #(
    .TW(TW),
    .SW(SW)
  ) u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready_any(ready_any),
    .ready_slot(ready_slot),
    .ready_tracker(ready_tracker),
    .ready_word(ready_word),
    .ready_last(ready_last),
    .slot_pick(slot_pick),
    .header_ready(header_ready),
    .header_tracker(header_tracker),
    .header_pick(header_pick),
    .base_tracker(base_tracker),
    .base(base),
    .stage_read(stage_read),
    .stage_read_addr(stage_read_addr),
    .stage_read_data(stage_read_data),
    .header_request(header_request),
    .header_request_tracker(header_request_tracker),
    .header_grant(header_grant),
    .header_read_data(header_read_data),
    .word_valid(word_valid),
    .word_header(word_header),
    .word_addr(word_addr),
    .word_data(word_data),
    .word_grant(word_grant),
    .word_sent(word_sent),
    .sent_slot(sent_slot),
    .header_sent(header_sent),
    .sent_tracker(sent_tracker)
  );

  // code credits
  // A beat may open one slot, so a credit goes back only while the free slots
  // cover every beat the lane can still send. Trackers and header queue
  // entries keep a reserve for the starts and block ends among those beats.
  logic [DW-1:0] owed;
  logic          give;

  assign give = owed != '0
             && 32'(free_slots) + 32'(owed) > CODE_CREDITS
             && 32'(free_trackers) >= TRACKER_RESERVE
             && 32'(header_queued) + HEADER_RESERVE <= HEADER_QUEUE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= owed + DW'(op_valid) - DW'(give);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      code_credit <= 1'b0;
    end else begin
      code_credit <= give;
    end
  end

endmodule
