// Two-entry skid buffer with registered valid, ready and data on both sides.
module trf_lane_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             in_take;

  assign out_free = !out_valid || out_ready;
  assign in_take = in_valid && in_ready;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (skid_valid) begin
      if (out_ready) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end
    end else if (out_free) begin
      out_valid <= in_take;
      in_ready <= 1'b1;
    end else if (in_take) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (out_ready) begin
        out_data <= skid_data;
      end
    end else if (out_free) begin
      if (in_take) begin
        out_data <= in_data;
      end
    end else if (in_take) begin
      skid_data <= in_data;
    end
  end

endmodule
