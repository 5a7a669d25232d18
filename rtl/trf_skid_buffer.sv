// Two-entry skid buffer with registered valid, data and ready.
module trf_skid_buffer #(
  parameter int WIDTH     = 32,
  parameter bit GATE_DATA = 1'b0  // both words behind a clock gate
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_early,  // high in every cycle of in_valid, from registers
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

  // DATA CLOCK
  // A stored word is used only if it came with in_valid or from the spare (ready_q low), so the gate
  // skips every other edge. The output then holds its last word while out_valid is low, where a free
  // clock would show whatever stood at the input.
  logic data_clk;

  if (GATE_DATA) begin : g_gate
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_early || !ready_q),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );
  end else begin : g_free
    assign data_clk = clk;
  end

  // DATA
  always_ff @(posedge data_clk) begin
    if (advance)
      data_q <= next_data;
    if (ready_q)
      spare_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
