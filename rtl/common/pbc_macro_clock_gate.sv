module pbc_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // x4, since an x1 gives a macro clock pin a slew beyond its model at SS
  ICGx4_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
