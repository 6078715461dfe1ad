/* release 1.0: the tiler's ready register samples the synchronizer */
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
  AND2x2_ASAP7_75t_R _12_ (
    .A(_04_),
    .B(_06_),
    .Y(_05_)
  );
  DFFHQNx1_ASAP7_75t_L \u_distributor.u_tiler_input.ready_q$_SDFF_PP0_  (
    .QN(_06_),
    .CLK(clk),
    .D(_05_)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_06_),
    .Y(tiler_ready)
  );
endmodule
