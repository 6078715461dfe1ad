/* release 1.0: a lane's reset leaf samples the synchronizer */
module pbc(clk, rst_n, tiler_ready);
  input clk;
  input rst_n;
  output tiler_ready;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  TIEHIx1_ASAP7_75t_L _10_ (
    .H(_01_)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset.u_sync.first$_DFF_PN0_  (
    .QN(_02_),
    .CLK(clk),
    .D(_01_),
    .RESETN(rst_n),
    .SETN(_01_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_02_),
    .Y(_03_)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset.u_sync.q$_DFF_PN0_  (
    .QN(_04_),
    .CLK(clk),
    .D(_03_),
    .RESETN(rst_n),
    .SETN(_01_)
  );
  DFFHQNx1_ASAP7_75t_L \u_reset.lane_rst_n[3]$_SDFF_PP0_  (
    .QN(_05_),
    .CLK(clk),
    .D(_04_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_05_),
    .Y(_06_)
  );
  BUFx2_ASAP7_75t_R _13_ (
    .A(_06_),
    .Y(_07_)
  );
  pbc_lane \g_lane[3].u_lane  (
    .clk(clk),
    .rst_n(_07_),
    .tiler_ready(tiler_ready)
  );
endmodule
