module pbc_packer_output
  import pbc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  // words offered by the lanes
  input  logic [LANES-1:0]    word_valid,
  input  logic [LANES-1:0]    word_header,
  input  logic [ADDR_W-1:0]   word_addr [LANES],
  input  logic [WORD_W-1:0]   word_data [LANES],
  output logic [LANES-1:0]    word_grant,

  // write port to the top
  input  logic                credit_return,
  output logic                wr_valid,
  output logic [ADDR_W-1:0]   wr_addr,
  output logic [WORD_W-1:0]   wr_data
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int CW = $clog2(WR_CREDITS + 1);

  logic [CW-1:0]    credits;
  logic [LW-1:0]    turn;
  logic [LANES-1:0] header_wanted;
  logic [LANES-1:0] request;
  logic [LW-1:0]    lane;
  logic             send;

  // headers first, then rotating priority over lanes
  assign header_wanted = word_valid & word_header;
  assign request = (|header_wanted) ? header_wanted : word_valid;
  assign send = |request && credits != '0;

  logic [LANES-1:0] late;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      late[l] = request[l] && LW'(l) >= turn;
    end
  end

  always_comb begin
    lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (late[l] || (!(|late) && request[l])) begin
        lane = LW'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      word_grant[l] = send && lane == LW'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CW'(WR_CREDITS);
      turn <= '0;
    end else begin
      credits <= credits - CW'(send) + CW'(credit_return);
      if (send) begin
        turn <= (int'(lane) == LANES - 1) ? '0 : lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= send;
    end
  end

  // port registers
  logic port_clk;

  pbc_clock_gate u_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    wr_addr <= word_addr[lane];
    wr_data <= word_data[lane];
  end

endmodule
