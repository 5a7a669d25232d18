// Residuals, normalized residuals, scaled rows and weight steps of each hit.
module trf_residual #(
  parameter int PHASES = 4                  // cycles between measurements
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // read data
  input  logic [31:0]             hit_word,
  input  logic [2:0]              context_valid,
  input  logic                    hit_first_word,
  input  logic                    hit_last,
  input  logic                    parameter_update,
  input  logic [3:0][23:0]        update_parameters,

  // weight read
  output logic                    weight_request,
  output logic [5:0]              weight_step,

  // measurements
  output logic                    measurement_load,
  output logic                    measurement_valid,
  output logic signed [3:0][17:0] measurement_row,
  output logic signed [17:0]      measurement_residual,
  output logic signed [3:0][23:0] parameters
);

  localparam int PHI_WEIGHT = 9;            // step of the r-phi weight request
  localparam int Z_WEIGHT = PHI_WEIGHT + PHASES;
  localparam int PHI_LOAD = PHI_WEIGHT + 5; // weight read latency and one cycle
  localparam int Z_LOAD = PHI_LOAD + PHASES;
  localparam int FLUSH_LOAD = Z_LOAD + PHASES;
  localparam int STEPS = FLUSH_LOAD + 1;
  localparam logic signed [17:0] ROW_MAX = 18'sh1ffff;
  localparam logic signed [17:0] ROW_MIN = -18'sh20000;

  logic [STEPS-1:0]       step;             // bit d: first word of a hit d cycles ago
  logic [STEPS-1:0]       step_last;

  logic [15:0]            radius;
  logic signed [15:0]     slope;
  logic signed [15:0]     measure_phi;
  logic signed [15:0]     measure_z;
  logic [15:0]            resolution_phi;
  logic [15:0]            resolution_z;

  logic signed [23:0]     predict_a;
  logic signed [16:0]     predict_b;
  logic signed [40:0]     predict_product;
  logic signed [16:0]     row_a;
  logic signed [16:0]     row_b;
  logic signed [33:0]     row_product;
  logic signed [17:0]     normalize_a;
  logic signed [16:0]     normalize_b;
  logic signed [34:0]     normalize_product;

  logic signed [42:0]     prediction;
  logic signed [17:0]     residual;
  logic signed [17:0]     row_radius_phi;
  logic signed [17:0]     row_slope_phi;
  logic signed [17:0]     row_radius_z;
  logic signed [17:0]     normalized;
  logic [17:0]            magnitude;
  logic [5:0]             step_next;
  logic [5:0]             step_z;

  logic signed [3:0][17:0] record_phi_row;
  logic signed [17:0]      record_phi_residual;
  logic signed [3:0][17:0] record_z_row;
  logic signed [17:0]      record_z_residual;

  logic                    parameter_low_clk;
  logic                    parameter_high_clk;
  logic                    hit_clk;
  logic                    measure_clk;
  logic                    resolution_clk;
  logic                    predict_operand_clk;
  logic                    predict_partial_clk;
  logic                    predict_product_clk;
  logic                    row_partial_clk;
  logic                    row_product_clk;
  logic                    row_radius_phi_clk;
  logic                    row_slope_phi_clk;
  logic                    row_radius_z_clk;
  logic                    residual_clk;
  logic                    normalize_operand_clk;
  logic                    normalize_partial_clk;
  logic                    normalize_product_clk;
  logic                    record_phi_clk;
  logic                    record_z_clk;

  // SATURATION
  function automatic logic signed [17:0] saturate_row(input logic signed [42:0] value);
    if (value > 43'(ROW_MAX)) begin
      return ROW_MAX;
    end
    if (value < 43'(ROW_MIN)) begin
      return ROW_MIN;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [17:0] resolution_row(input logic [15:0] resolution);
    return saturate_row(43'({resolution, 4'd0}));
  endfunction

  // HIT STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      step_last <= '0;
    end else begin
      step <= {step[STEPS-2:0], hit_first_word};
      step_last <= {step_last[STEPS-2:0], hit_first_word && hit_last};
    end
  end

  // CLOCK GATES
  // Each register group loads exactly in the steps that enable its gate. A
  // multiplier stage has no load condition of its own, so its gate is open
  // in every cycle before a read of the stage after it.
  trf_clock_gate u_parameter_low_gate (
    .clk         (clk),
    .enable      (parameter_update || context_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (parameter_low_clk)
  );

  trf_clock_gate u_parameter_high_gate (
    .clk         (clk),
    .enable      (parameter_update || context_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (parameter_high_clk)
  );

  trf_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_first_word),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  trf_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      (step[0]),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  trf_clock_gate u_resolution_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (resolution_clk)
  );

  trf_clock_gate u_predict_operand_gate (
    .clk         (clk),
    .enable      (hit_first_word || step[0] || step[1]),
    .test_enable (scan_en),
    .gated_clk   (predict_operand_clk)
  );

  trf_clock_gate u_predict_partial_gate (
    .clk         (clk),
    .enable      (|step[2:0]),
    .test_enable (scan_en),
    .gated_clk   (predict_partial_clk)
  );

  // also the row operands
  trf_clock_gate u_predict_product_gate (
    .clk         (clk),
    .enable      (|step[3:1]),
    .test_enable (scan_en),
    .gated_clk   (predict_product_clk)
  );

  // also the prediction
  trf_clock_gate u_row_partial_gate (
    .clk         (clk),
    .enable      (|step[4:2]),
    .test_enable (scan_en),
    .gated_clk   (row_partial_clk)
  );

  trf_clock_gate u_row_product_gate (
    .clk         (clk),
    .enable      (|step[5:3]),
    .test_enable (scan_en),
    .gated_clk   (row_product_clk)
  );

  trf_clock_gate u_row_radius_phi_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (row_radius_phi_clk)
  );

  trf_clock_gate u_row_slope_phi_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (row_slope_phi_clk)
  );

  trf_clock_gate u_row_radius_z_gate (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (scan_en),
    .gated_clk   (row_radius_z_clk)
  );

  trf_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (step[4] || step[5]),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  trf_clock_gate u_normalize_operand_gate (
    .clk         (clk),
    .enable      (step[5] || step[6]),
    .test_enable (scan_en),
    .gated_clk   (normalize_operand_clk)
  );

  trf_clock_gate u_normalize_partial_gate (
    .clk         (clk),
    .enable      (step[6] || step[7]),
    .test_enable (scan_en),
    .gated_clk   (normalize_partial_clk)
  );

  // The product is read in steps PHI_WEIGHT - 1 and PHI_WEIGHT.
  trf_clock_gate u_normalize_product_gate (
    .clk         (clk),
    .enable      (step[PHI_WEIGHT-2] || step[PHI_WEIGHT-1]),
    .test_enable (scan_en),
    .gated_clk   (normalize_product_clk)
  );

  trf_clock_gate u_record_phi_gate (
    .clk         (clk),
    .enable      (step[PHI_WEIGHT-1]),
    .test_enable (scan_en),
    .gated_clk   (record_phi_clk)
  );

  trf_clock_gate u_record_z_gate (
    .clk         (clk),
    .enable      (step[PHI_WEIGHT]),
    .test_enable (scan_en),
    .gated_clk   (record_z_clk)
  );

  // PARAMETERS
  always_ff @(posedge parameter_low_clk) begin
    if (parameter_update) begin
      parameters[0] <= update_parameters[0];
      parameters[1] <= update_parameters[1];
    end else begin
      parameters[0] <= {hit_word[15:0], 8'd0};
      parameters[1] <= {hit_word[31:16], 8'd0};
    end
  end

  always_ff @(posedge parameter_high_clk) begin
    if (parameter_update) begin
      parameters[2] <= update_parameters[2];
      parameters[3] <= update_parameters[3];
    end else begin
      parameters[2] <= {hit_word[15:0], 8'd0};
      parameters[3] <= {hit_word[31:16], 8'd0};
    end
  end

  // HIT WORDS
  // The three words of a hit arrive on consecutive cycles: r and q, the
  // measurements, then the inverse resolutions.
  always_ff @(posedge hit_clk) begin
    radius <= hit_word[15:0];
    slope <= hit_word[31:16];
  end

  always_ff @(posedge measure_clk) begin
    measure_phi <= hit_word[15:0];
    measure_z <= hit_word[31:16];
  end

  always_ff @(posedge resolution_clk) begin
    resolution_phi <= hit_word[15:0];
    resolution_z <= hit_word[31:16];
  end

  // PREDICTION PRODUCTS
  // r times p1 and q times p2 for r-phi, then r times p3 for z.
  always_ff @(posedge predict_operand_clk) begin
    if (hit_first_word) begin
      predict_a <= parameters[1];
      predict_b <= $signed({1'b0, hit_word[15:0]});
    end else if (step[0]) begin
      predict_a <= parameters[2];
      predict_b <= 17'(slope);
    end else begin
      predict_a <= parameters[3];
      predict_b <= $signed({1'b0, radius});
    end
  end

  trf_lane_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_predict (
    .partial_clk (predict_partial_clk),
    .product_clk (predict_product_clk),
    .a       (predict_a),
    .b       (predict_b),
    .product (predict_product)
  );

  // ROW PRODUCTS
  // r and q times the r-phi resolution, then r times the z resolution.
  always_ff @(posedge predict_product_clk) begin
    if (step[1]) begin
      row_a <= $signed({1'b0, radius});
      row_b <= $signed({1'b0, hit_word[15:0]});
    end else if (step[2]) begin
      row_a <= 17'(slope);
      row_b <= $signed({1'b0, resolution_phi});
    end else begin
      row_a <= $signed({1'b0, radius});
      row_b <= $signed({1'b0, resolution_z});
    end
  end

  trf_lane_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_row (
    .partial_clk (row_partial_clk),
    .product_clk (row_product_clk),
    .a       (row_a),
    .b       (row_b),
    .product (row_product)
  );

  always_ff @(posedge row_radius_phi_clk) begin
    row_radius_phi <= saturate_row(43'(row_product >>> 10));
  end

  always_ff @(posedge row_slope_phi_clk) begin
    row_slope_phi <= saturate_row(43'(row_product >>> 10));
  end

  always_ff @(posedge row_radius_z_clk) begin
    row_radius_z <= saturate_row(43'(row_product >>> 10));
  end

  // RESIDUALS
  always_ff @(posedge row_partial_clk) begin
    if (step[2]) begin
      prediction <= 43'($signed({parameters[0], 14'd0})) + 43'(predict_product);
    end else if (step[3]) begin
      prediction <= prediction + 43'(predict_product);
    end else begin
      prediction <= 43'($signed({parameters[2], 14'd0})) + 43'(predict_product);
    end
  end

  always_ff @(posedge residual_clk) begin
    if (step[4]) begin
      residual <= saturate_row(43'(measure_phi) - (prediction >>> 22));
    end else begin
      residual <= saturate_row(43'(measure_z) - (prediction >>> 22));
    end
  end

  // NORMALIZED RESIDUALS
  always_ff @(posedge normalize_operand_clk) begin
    normalize_a <= residual;
    if (step[5]) begin
      normalize_b <= $signed({1'b0, resolution_phi});
    end else begin
      normalize_b <= $signed({1'b0, resolution_z});
    end
  end

  trf_lane_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (17)
  ) u_normalize (
    .partial_clk (normalize_partial_clk),
    .product_clk (normalize_product_clk),
    .a       (normalize_a),
    .b       (normalize_b),
    .product (normalize_product)
  );

  // WEIGHT STEPS
  // The step is taken from the product in the cycle it appears, so the r-phi
  // weight read leaves one cycle earlier. Steps cover the whole range of the
  // magnitude a = |u| (1/64 sigma a unit): 1/8 sigma below 2 sigma, 1/4 sigma
  // below 4, 1/2 sigma below 8, then four steps an octave up to a = 2^17.
  function automatic logic [5:0] step_of(input logic [17:0] a);
    logic [5:0] k;
    if (a[17:7] == '0) begin
      k = {2'b00, a[6:3]};
    end else if (a[17:8] == '0) begin
      k = {3'b010, a[6:4]};
    end else if (a[17:9] == '0) begin
      k = {3'b011, a[7:5]};
    end else begin
      k = 6'd63;
      for (int e = 9; e <= 16; e++) begin      // the highest bit set wins
        if (a[e]) begin
          k = {1'b1, 3'(e - 9), a[e-1 -: 2]};
        end
      end
      if (a[17]) begin
        k = 6'd63;
      end
    end
    return k;
  endfunction

  always_comb begin
    normalized = saturate_row(43'(normalize_product >>> 2));
    magnitude = normalized[17] ? 18'(-normalized) : 18'(normalized);
    step_next = step_of(magnitude);
  end

  always_ff @(posedge record_phi_clk) begin
    record_phi_residual <= normalized;
    record_phi_row[0] <= resolution_row(resolution_phi);
    record_phi_row[1] <= row_radius_phi;
    record_phi_row[2] <= row_slope_phi;
    record_phi_row[3] <= '0;
  end

  always_ff @(posedge record_z_clk) begin
    step_z <= step_next;
    record_z_residual <= normalized;
    record_z_row[0] <= '0;
    record_z_row[1] <= '0;
    record_z_row[2] <= resolution_row(resolution_z);
    record_z_row[3] <= row_radius_z;
  end

  // OUTPUTS
  always_comb begin
    weight_request = step[PHI_WEIGHT-1] || step[Z_WEIGHT-1];
    weight_step = step[PHI_WEIGHT-1] ? step_next : step_z;
    measurement_load = step[PHI_LOAD-1] || step[Z_LOAD-1] || step_last[FLUSH_LOAD-1];
    measurement_valid = step[PHI_LOAD-1] || step[Z_LOAD-1];
    measurement_row = step[PHI_LOAD-1] ? record_phi_row : record_z_row;
    measurement_residual = step[PHI_LOAD-1] ? record_phi_residual : record_z_residual;
  end

endmodule
