module pbc
  import pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,
  input  logic                  tiler_valid,
  input  logic [TILER_W-1:0]    tiler_data,
  output logic                  tiler_ready,
  output logic                  l2_valid,
  output logic [ADDR_W-1:0]     l2_addr,
  output logic [WORD_W-1:0]     l2_data,
  input  logic                  l2_credit,
  output logic                  l2_ready
);

  localparam int PARTS = LANES + 1;
  localparam int BEAT_W = CODE_W + CODE_LEN_W + CODE_KIND_W;

  // reset tree
  logic             port_open;
  logic [LANES-1:0] lane_rst_n;
  logic             packer_rst_n;
  logic             distributor_rst_n;
  logic             l2_rst_n;

  pbc_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .lane_rst_n(lane_rst_n),
    .packer_rst_n(packer_rst_n),
    .distributor_rst_n(distributor_rst_n),
    .l2_rst_n(l2_rst_n)
  );

  // scan links
  // partition p carries its chain k on top chain k + PART_CHAINS * (p % 2), so
  // each top chain visits every other partition from west to east and returns
  logic [PART_CHAINS-1:0] part_scan_in [PARTS];
  logic [PART_CHAINS-1:0] part_scan_out [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_scan
    if (p < 2) begin : g_first
      assign part_scan_in[p] = scan_in[PART_CHAINS * p +: PART_CHAINS];
    end else begin : g_next
      assign part_scan_in[p] = part_scan_out[p-2];
    end

    if (p >= PARTS - 2) begin : g_last
      assign scan_out[PART_CHAINS * (p % 2) +: PART_CHAINS] = part_scan_out[p];
    end
  end

  // distributor
  logic [LANES-1:0]            dist_tri_valid;
  logic [LANES*REC_BEAT_W-1:0] dist_tri_data;
  logic [LANES-1:0]            dist_tri_credit;

  pbc_distributor u_distributor (
    .clk(clk),
    .rst_n(distributor_rst_n),
    .scan_en(scan_en),
    .port_open(port_open),
    .tiler_valid(tiler_valid),
    .tiler_data(tiler_data),
    .tiler_ready(tiler_ready),
    .tri_valid(dist_tri_valid),
    .tri_data(dist_tri_data),
    .tri_credit(dist_tri_credit)
  );

  // lanes and their corridor stages
  logic [LANES-1:0]             packer_code_valid;
  logic [LANES*CODE_W-1:0]      packer_code_data;
  logic [LANES*CODE_LEN_W-1:0]  packer_code_len;
  logic [LANES*CODE_KIND_W-1:0] packer_code_kind;
  logic [LANES-1:0]             packer_code_credit;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                   tri_valid;
    logic [REC_BEAT_W-1:0]  tri_data;
    logic                   tri_credit;
    logic                   code_valid;
    logic [CODE_W-1:0]      code_data;
    logic [CODE_LEN_W-1:0]  code_len;
    logic [CODE_KIND_W-1:0] code_kind;
    logic                   code_credit;

    pbc_corridor #(
      .WIDTH(REC_BEAT_W + 1),
      .CONTROL_W(1),
      .STAGES(CORRIDOR_STAGES)
    ) u_record_stage (
      .clk(clk),
      .rst_n(lane_rst_n[l]),
      .d({dist_tri_data[l*REC_BEAT_W +: REC_BEAT_W], dist_tri_valid[l]}),
      .q({tri_data, tri_valid})
    );

    pbc_corridor #(
      .WIDTH(1),
      .CONTROL_W(1),
      .STAGES(CORRIDOR_STAGES)
    ) u_tri_credit_stage (
      .clk(clk),
      .rst_n(lane_rst_n[l]),
      .d(tri_credit),
      .q(dist_tri_credit[l])
    );

    pbc_lane u_lane (
      .clk(clk),
      .rst_n(lane_rst_n[l]),
      .scan_en(scan_en),
      .scan_in(part_scan_in[l]),
      .scan_out(part_scan_out[l]),
      .tri_valid(tri_valid),
      .tri_data(tri_data),
      .tri_credit(tri_credit),
      .code_valid(code_valid),
      .code_data(code_data),
      .code_len(code_len),
      .code_kind(code_kind),
      .code_credit(code_credit)
    );

    pbc_corridor #(
      .WIDTH(BEAT_W + 1),
      .CONTROL_W(1),
      .STAGES(CORRIDOR_STAGES)
    ) u_code_stage (
      .clk(clk),
      .rst_n(lane_rst_n[l]),
      .d({code_kind, code_len, code_data, code_valid}),
      .q({packer_code_kind[l*CODE_KIND_W +: CODE_KIND_W],
          packer_code_len[l*CODE_LEN_W +: CODE_LEN_W],
          packer_code_data[l*CODE_W +: CODE_W],
          packer_code_valid[l]})
    );

    pbc_corridor #(
      .WIDTH(1),
      .CONTROL_W(1),
      .STAGES(CORRIDOR_STAGES)
    ) u_code_credit_stage (
      .clk(clk),
      .rst_n(lane_rst_n[l]),
      .d(packer_code_credit[l]),
      .q(code_credit)
    );
  end

  // packer
  logic              packer_wr_valid;
  logic [ADDR_W-1:0] packer_wr_addr;
  logic [WORD_W-1:0] packer_wr_data;
  logic              packer_wr_credit;
  logic              port_wr_valid;
  logic [ADDR_W-1:0] port_wr_addr;
  logic [WORD_W-1:0] port_wr_data;
  logic              port_wr_credit;

  pbc_packer u_packer (
    .clk(clk),
    .rst_n(packer_rst_n),
    .scan_en(scan_en),
    .scan_in(part_scan_in[LANES]),
    .scan_out(part_scan_out[LANES]),
    .code_valid(packer_code_valid),
    .code_data(packer_code_data),
    .code_len(packer_code_len),
    .code_kind(packer_code_kind),
    .code_credit(packer_code_credit),
    .wr_valid(packer_wr_valid),
    .wr_addr(packer_wr_addr),
    .wr_data(packer_wr_data),
    .wr_credit(packer_wr_credit)
  );

  pbc_corridor #(
    .WIDTH(ADDR_W + WORD_W + 1),
    .CONTROL_W(1),
    .STAGES(CORRIDOR_STAGES)
  ) u_write_stage (
    .clk(clk),
    .rst_n(packer_rst_n),
    .d({packer_wr_data, packer_wr_addr, packer_wr_valid}),
    .q({port_wr_data, port_wr_addr, port_wr_valid})
  );

  pbc_corridor #(
    .WIDTH(1),
    .CONTROL_W(1),
    .STAGES(CORRIDOR_STAGES)
  ) u_write_credit_stage (
    .clk(clk),
    .rst_n(packer_rst_n),
    .d(port_wr_credit),
    .q(packer_wr_credit)
  );

  // L2 port
  pbc_l2_port u_l2_port (
    .clk(clk),
    .rst_n(l2_rst_n),
    .scan_en(scan_en),
    .port_open(port_open),
    .wr_valid(port_wr_valid),
    .wr_addr(port_wr_addr),
    .wr_data(port_wr_data),
    .wr_credit(port_wr_credit),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_credit(l2_credit),
    .l2_ready(l2_ready)
  );

endmodule
