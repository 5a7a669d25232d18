// Two-entry skid buffer with registered valid, data and ready.
module trf_skid_buffer #(
  parameter int WIDTH = 32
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

  logic             ready_q;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic [WIDTH-1:0] spare_q;
  logic             advance;
  logic             load_input;
  logic             load_spare;
  logic [WIDTH-1:0] next_data;

  // The output ready selects between two words prepared without it.
  assign advance    = !valid_q || out_ready;
  assign load_input = ready_q && advance;
  assign load_spare = !ready_q && advance;
  assign next_data  = ready_q ? in_data : spare_q;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else if (load_input) begin
      valid_q <= in_valid;
    end else if (ready_q) begin
      ready_q <= !in_valid;
    end else if (load_spare) begin
      ready_q <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (advance)
      data_q <= next_data;
    if (ready_q)
      spare_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
