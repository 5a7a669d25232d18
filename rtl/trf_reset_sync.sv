// Reset synchronizer with a driving register and a test bypass for each reset output.
module trf_reset_sync #(
  parameter int OUTPUTS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  output logic [OUTPUTS-1:0] reset_n
);

  logic               first_q;
  logic               second_q;
  logic [OUTPUTS-1:0] drive_q;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= 1'b1;
      second_q <= first_q;
    end
  end

  // DRIVING REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drive_q <= '0;
    else
      drive_q <= {OUTPUTS{second_q}};
  end

  // The bypass is the last driver of every reset net, so no scan register can reset anything while the chains shift.
  always_comb begin
    for (int i = 0; i < OUTPUTS; i++)
      reset_n[i] = test_mode ? rst_n : drive_q[i];
  end

endmodule
