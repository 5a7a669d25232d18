// Arithmetic shift right of a 40-bit sum, saturated to 24 bits.
module trf_solver_scale (
  input  logic [39:0] value,
  input  logic [4:0]  shift,
  output logic [23:0] scaled
);

  logic signed [39:0] shifted;
  logic               above;
  logic               below;

  assign shifted = $signed(value) >>> shift;
  assign above = !shifted[39] && (|shifted[38:23]);
  assign below = shifted[39] && !(&shifted[38:23]);

  always_comb begin
    if (above) begin
      scaled = 24'h7FFFFF;
    end else if (below) begin
      scaled = 24'h800000;
    end else begin
      scaled = shifted[23:0];
    end
  end

endmodule
