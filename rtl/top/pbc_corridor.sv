module pbc_corridor #(
  parameter int WIDTH = 1,
  parameter int CONTROL_W = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // the low CONTROL_W bits are valid or credit bits and take the reset
  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_pipe
    logic [CONTROL_W-1:0] control_q [STAGES];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < STAGES; s++) begin
          control_q[s] <= '0;
        end
      end else begin
        control_q[0] <= d[CONTROL_W-1:0];
        for (int s = 1; s < STAGES; s++) begin
          control_q[s] <= control_q[s-1];
        end
      end
    end

    assign q[CONTROL_W-1:0] = control_q[STAGES-1];

    if (WIDTH > CONTROL_W) begin : g_data
      logic [WIDTH-1:CONTROL_W] data_q [STAGES];

      always_ff @(posedge clk) begin
        data_q[0] <= d[WIDTH-1:CONTROL_W];
        for (int s = 1; s < STAGES; s++) begin
          data_q[s] <= data_q[s-1];
        end
      end

      assign q[WIDTH-1:CONTROL_W] = data_q[STAGES-1];
    end
  end

endmodule
