module pbc_reset
  import pbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_open,
  output logic [LANES-1:0] lane_rst_n,
  output logic             packer_rst_n,
  output logic             distributor_rst_n,
  output logic             l2_rst_n
);

  localparam int STRETCH_W = $clog2(RESET_STRETCH);

  logic                 sync_n;
  logic                 open_q;
  logic [STRETCH_W-1:0] stretch_q;
  logic                 release_q;

  pbc_sync u_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(sync_n)
  );

  // rst_n clears the synchronizer at any time in the cycle, so the port flops
  // and the leaves take this registered copy, which has a cycle to settle
  always_ff @(posedge clk) begin
    open_q <= sync_n;
  end

  assign port_open = open_q;

  // stretch
  // release_q rises RESET_STRETCH - 1 edges after the synchronizer, so the leaves
  // below release exactly RESET_STRETCH cycles after it
  always_ff @(posedge clk) begin
    if (!sync_n) begin
      stretch_q <= '0;
    end else if (!release_q) begin
      stretch_q <= stretch_q + 1'b1;
    end
  end

  // release_q is cleared by the registered copy too, so that no leaf falls
  // ahead of the ports when the two flops resolve a late fall differently
  always_ff @(posedge clk) begin
    if (!open_q) begin
      release_q <= 1'b0;
    end else if (stretch_q == STRETCH_W'(RESET_STRETCH - 2)) begin
      release_q <= 1'b1;
    end
  end

  // leaves, one flop per partition and per top unit
  always_ff @(posedge clk) begin
    if (!open_q) begin
      lane_rst_n <= '0;
      packer_rst_n <= 1'b0;
      distributor_rst_n <= 1'b0;
      l2_rst_n <= 1'b0;
    end else begin
      lane_rst_n <= {LANES{release_q}};
      packer_rst_n <= release_q;
      distributor_rst_n <= release_q;
      l2_rst_n <= release_q;
    end
  end

endmodule
