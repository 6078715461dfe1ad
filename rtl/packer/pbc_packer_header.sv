module pbc_packer_header
  import pbc_pkg::*;
#(
  parameter int TW = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // rows of completed blocks, one queue per lane
  input  logic [LANES-1:0]         row_valid,
  input  logic [TW-1:0]            row_tracker [LANES],
  input  logic [63:0]              row_data [LANES],
  output logic [LANES-1:0]         row_pop,

  // header reads by the lane readers
  input  logic [LANES-1:0]         read_request,
  input  logic [TW-1:0]            read_tracker [LANES],
  output logic [LANES-1:0]         read_grant,
  output logic [63:0]              read_data
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LW-1:0] write_turn;
  logic [LW-1:0] read_turn;
  logic [LW-1:0] write_lane;
  logic [LW-1:0] read_lane;
  logic          write_any;
  logic          read_any;

  // rotating priority, writes before reads
  logic [LANES-1:0] write_late;
  logic [LANES-1:0] read_late;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_late[l] = row_valid[l] && LW'(l) >= write_turn;
      read_late[l] = read_request[l] && LW'(l) >= read_turn;
    end
  end

  always_comb begin
    write_lane = '0;
    read_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (write_late[l] || (!(|write_late) && row_valid[l])) begin
        write_lane = LW'(l);
      end
      if (read_late[l] || (!(|read_late) && read_request[l])) begin
        read_lane = LW'(l);
      end
    end
  end

  assign write_any = |row_valid;
  assign read_any = |read_request && !write_any;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      row_pop[l] = write_any && write_lane == LW'(l);
      read_grant[l] = read_any && read_lane == LW'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= '0;
      read_turn <= '0;
    end else begin
      if (write_any) begin
        write_turn <= (int'(write_lane) == LANES - 1) ? '0 : write_lane + 1'b1;
      end
      if (read_any) begin
        read_turn <= (int'(read_lane) == LANES - 1) ? '0 : read_lane + 1'b1;
      end
    end
  end

  // header buffer, row {lane, tracker}
  logic [6:0] addr;

  assign addr = write_any ? 7'({write_lane, row_tracker[write_lane]}) : 7'({read_lane, read_tracker[read_lane]});

  pbc_ram_sp #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write_any || read_any),
    .write_en(write_any),
    .addr(addr),
    .write_data(row_data[write_lane]),
    .read_data(read_data)
  );

endmodule
