// bad input for the gate checks: +gate_force=open holds lane 3's vertex list gate open, and
// +gate_force=shut holds the write gate of the packer's lane 1 staging buffer shut
module pbc_tb_gate_force (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  string mode;

  initial begin
    if ($value$plusargs("gate_force=%s", mode)) begin
      if (mode == "open") begin
        force g_lane[3].u_lane.u_list.u_list.u_gate.gated_clk = clk;
      end else if (mode == "shut") begin
        force u_packer.g_lane[1].u_lane.u_staging.u_write_gate.gated_clk = 1'b0;
      end
      $display("gate force: %s", mode);
    end
  end

endmodule

bind pbc pbc_tb_gate_force u_gate_force (.clk(clk));
