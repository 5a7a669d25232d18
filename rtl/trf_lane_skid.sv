// Two-entry skid buffer with registered valid, ready and data on both sides.
module trf_lane_skid #(
  parameter int WIDTH = 8,
  parameter bit FLAG_RESET = 1'b0,  // top data bit is a control flag with a reset
  parameter bit SKID_GATE = 1'b0    // skid register on a clock gate
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-2:0] out_payload;
  logic             out_flag;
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
  logic load_from_skid;
  logic load_from_input;
  logic load_skid;

  assign load_from_skid = skid_valid && out_ready;
  assign load_from_input = !skid_valid && out_free && in_take;
  assign load_skid = !skid_valid && !out_free && in_take;

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      out_payload <= skid_data[WIDTH-2:0];
    end else if (load_from_input) begin
      out_payload <= in_data[WIDTH-2:0];
    end
  end

  // SKID REGISTER
  // The gate opens on every transfer in, without out_ready, so that its
  // enable does not wait for the output side's ready.
  logic skid_clk;

  if (SKID_GATE) begin : g_skid_gate
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (!skid_valid && in_take),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );
  end else begin : g_skid_free
    assign skid_clk = clk;
  end

  always_ff @(posedge skid_clk) begin
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

  assign out_data = {out_flag, out_payload};

  // TOP BIT
  // A flag such as res_last is a control output, so it must be known from reset on.
  if (FLAG_RESET) begin : g_flag_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_flag <= 1'b0;
      end else if (load_from_skid) begin
        out_flag <= skid_data[WIDTH-1];
      end else if (load_from_input) begin
        out_flag <= in_data[WIDTH-1];
      end
    end
  end else begin : g_flag_plain
    always_ff @(posedge clk) begin
      if (load_from_skid) begin
        out_flag <= skid_data[WIDTH-1];
      end else if (load_from_input) begin
        out_flag <= in_data[WIDTH-1];
      end
    end
  end

endmodule
