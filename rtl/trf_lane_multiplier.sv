// Two-stage signed multiplier, split on the second operand.
module trf_lane_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              partial_clk,   // partial product registers
  input  logic                              product_clk,   // product register
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;   // low half taken as unsigned
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [WIDTH-1:0]              low_extended;
  logic signed [WIDTH-1:0]              high_shifted;

  // PARTIAL PRODUCTS
  always_ff @(posedge partial_clk) begin
    low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // SUM
  assign low_extended = WIDTH'(low_product);
  assign high_shifted = {high_product, {LOW_WIDTH{1'b0}}};

  always_ff @(posedge product_clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
