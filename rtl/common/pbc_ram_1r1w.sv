module pbc_ram_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             read_en,
  input  logic [AW-1:0]    read_addr,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_en,
  input  logic [AW-1:0]    write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask
);

  // each clock pin toggles only in cycles that access its port
  logic read_clk;
  logic write_clk;

  pbc_macro_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_en),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  pbc_macro_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_en),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk(read_clk),
      .ren_in(read_en),
      .raddr_in(read_addr),
      .rdata_out(read_data),
      .wclk(write_clk),
      .wen_in(write_en),
      .waddr_in(write_addr),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk(read_clk),
      .ren_in(read_en),
      .raddr_in(read_addr),
      .rdata_out(read_data),
      .wclk(write_clk),
      .wen_in(write_en),
      .waddr_in(write_addr),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end

endmodule
