/* routed: scan flops, hold buffers, a filler and assigns */
module pbc (clk,
    rst_n,
    scan_en,
    tiler_ready,
    l2_addr,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 output tiler_ready;
 output [1:0] l2_addr;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire one;
 wire net1;
 wire first_n;
 wire first;
 wire sync_qn;
 wire sync_n;
 wire open_qn;
 wire open_q;
 wire stretch_d;
 wire stretch_qn;
 wire ready_d;
 wire ready_qn;
 wire ready;
 wire lane_qn;
 wire lane_rst_n;
 wire probe_qn;
 wire [1:0] lane_addr;

 TIEHIx1_ASAP7_75t_L \u_reset.u_sync.first$_DFF_PN0__1  (.H(one));
 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(net1));
 DFFASRHQNx1_ASAP7_75t_L \u_reset.u_sync.first$_DFF_PN0_  (.CLK(clk),
    .D(one),
    .QN(first_n),
    .RESETN(net1),
    .SETN(one));
 INVx1_ASAP7_75t_R _1_ (.A(first_n),
    .Y(first));
 DFFASRHQNx1_ASAP7_75t_L \u_reset.u_sync.q$_DFF_PN0_  (.CLK(clk),
    .D(first),
    .QN(sync_qn),
    .RESETN(net1),
    .SETN(one));
 INVx1_ASAP7_75t_R _2_ (.A(sync_qn),
    .Y(sync_n));
 SDFHx1_ASAP7_75t_L \u_reset.open_q$_DFF_P_  (.CLK(clk),
    .D(sync_n),
    .QN(open_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R _3_ (.A(open_qn),
    .Y(open_q));
 AND2x2_ASAP7_75t_R _4_ (.A(sync_n),
    .B(stretch_qn),
    .Y(stretch_d));
 SDFHx1_ASAP7_75t_L \u_reset.stretch_q[0]$_SDFFE_PP0P_  (.CLK(clk),
    .D(stretch_d),
    .QN(stretch_qn),
    .SE(scan_en),
    .SI(open_qn));
 AND2x2_ASAP7_75t_R _5_ (.A(open_q),
    .B(stretch_qn),
    .Y(ready_d));
 SDFHx1_ASAP7_75t_L \u_distributor.u_tiler_input.ready_q$_SDFF_PP0_  (.CLK(clk),
    .D(ready_d),
    .QN(ready_qn),
    .SE(scan_en),
    .SI(stretch_qn));
 INVx1_ASAP7_75t_R _6_ (.A(ready_qn),
    .Y(ready));
 BUFx2_ASAP7_75t_R output1 (.A(ready),
    .Y(tiler_ready));
 SDFHx1_ASAP7_75t_L \u_reset.lane_rst_n[0]$_SDFF_PP0_  (.CLK(clk),
    .D(open_qn),
    .QN(lane_qn),
    .SE(scan_en),
    .SI(ready_qn));
 INVx1_ASAP7_75t_R _7_ (.A(lane_qn),
    .Y(lane_rst_n));
 HB1xp67_ASAP7_75t_L hold1 (.A(lane_rst_n),
    .Y(net2));
 pbc_lane \g_lane[0].u_lane  (.clk(clk),
    .rst_n(net2),
    .scan_en(scan_en),
    .scan_in(lane_qn),
    .scan_out(net3),
    .addr({ lane_addr[1], lane_addr[0] }));
 BUFx2_ASAP7_75t_R output2 (.A(lane_addr[1]),
    .Y(l2_addr[1]));
 BUFx2_ASAP7_75t_R output3 (.A(lane_addr[0]),
    .Y(l2_addr[0]));
 SDFHx1_ASAP7_75t_L \u_probe.q$_DFF_P_  (.CLK(clk),
    .D(scan_in[1]),
    .QN(probe_qn),
    .SE(scan_en),
    .SI(sync_n));
 DECAPx10_ASAP7_75t_L FILLER_0_1 ();
 assign scan_out[0] = net3;
 assign scan_out[1] = probe_qn;
endmodule
