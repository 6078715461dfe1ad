module pbc_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
