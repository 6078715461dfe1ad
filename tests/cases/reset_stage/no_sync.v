/* the first stage has no clear, so no flop pair is cleared from rst_n */
module pbc(clk, rst_n, tiler_ready);
  input clk;
  input rst_n;
  output tiler_ready;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  TIEHIx1_ASAP7_75t_L _10_ (
    .H(_01_)
  );
  DFFHQNx1_ASAP7_75t_L \u_reset.u_sync.first$_DFF_PN0_  (
    .QN(_02_),
    .CLK(clk),
    .D(_01_)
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
  DFFHQNx1_ASAP7_75t_L \u_reset.open_q$_DFF_P_  (
    .QN(tiler_ready),
    .CLK(clk),
    .D(_04_)
  );
endmodule
