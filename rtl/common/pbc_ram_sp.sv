module pbc_ram_sp #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             write_en,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // the clock pin toggles only in cycles with a read or a write
  logic gated_clk;

  pbc_macro_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk(gated_clk),
      .ce_in(enable),
      .we_in(write_en),
      .addr_in(addr),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk(gated_clk),
      .ce_in(enable),
      .we_in(write_en),
      .addr_in(addr),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
