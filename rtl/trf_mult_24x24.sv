// Signed 24x24 multiplier that registers its product as two 12-bit column halves.
module trf_mult_24x24 (
  input  logic               clk,
  input  logic signed [23:0] multiplicand,
  input  logic signed [23:0] multiplier,
  output logic signed [35:0] product_low,   // multiplicand * multiplier[11:0]
  output logic signed [35:0] product_high   // multiplicand * multiplier[23:12]
);

  logic signed [12:0] multiplier_low;
  logic signed [11:0] multiplier_high;

  assign multiplier_low = $signed({1'b0, multiplier[11:0]});
  assign multiplier_high = multiplier[23:12];

  // The full product is product_low + (product_high << 12).
  always_ff @(posedge clk) begin
    product_low <= multiplicand * multiplier_low;
    product_high <= multiplicand * multiplier_high;
  end

endmodule
