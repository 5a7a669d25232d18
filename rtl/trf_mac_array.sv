// Multiplier columns and accumulators of the weighted normal equations.
module trf_mac_array #(
  parameter int COLUMNS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    column_enable,
  input  logic                    accumulate_enable,
  input  logic                    clear,

  // measurements
  input  logic                    measurement_load,
  input  logic                    measurement_valid,
  input  logic [15:0]             measurement_weight,
  input  logic [3:0][17:0]        measurement_row,
  input  logic [17:0]             measurement_residual,

  // sums
  output logic                    sums_done,
  output logic [9:0][39:0]        sum_matrix,
  output logic [3:0][39:0]        sum_vector,
  output logic [39:0]             sum_chi2,
  output logic [39:0]             sum_weight
);

  // Each measurement takes PRODUCTS products in PHASES cycles. Positions 0 to 4
  // weight the row and the residual of the current measurement; positions 5
  // to 19 multiply the previous measurement's weighted terms into the sums, so
  // a weighted term has a whole round to come out of its column.
  localparam int PRODUCTS = 20;
  localparam int WEIGHTED = 5;
  localparam int PHASES = (PRODUCTS + COLUMNS - 1) / COLUMNS;
  localparam int SUMS = 16;
  localparam int PIPELINE = 3;              // operand, partial and product registers
  localparam logic signed [17:0] TERM_MAX = 18'sh1ffff;
  localparam logic signed [17:0] TERM_MIN = -18'sh20000;

  // OPERAND TABLE
  function automatic int matrix_row(input int term);
    case (term)
      0, 1, 2, 3: return 0;
      4, 5, 6: return 1;
      7, 8: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int matrix_column(input int term);
    case (term)
      0: return 0;
      1, 4: return 1;
      2, 5, 7: return 2;
      default: return 3;
    endcase
  endfunction

  // first operand: 0 weight, 1 to 4 weighted row, 5 weighted residual
  function automatic int source_a(input int position);
    if (position < WEIGHTED) begin
      return 0;
    end
    if (position < 15) begin
      return 1 + matrix_row(position - WEIGHTED);
    end
    if (position < 19) begin
      return 1 + position - 15;
    end
    return 5;
  endfunction

  // second operand: 0 to 4 current row and residual, 5 to 9 previous ones
  function automatic int source_b(input int position);
    if (position < WEIGHTED) begin
      return position;
    end
    if (position < 15) begin
      return 5 + matrix_column(position - WEIGHTED);
    end
    return 9;
  endfunction

  function automatic logic signed [17:0] saturate_term(input logic signed [35:0] product);
    logic signed [35:0] shifted;
    shifted = product >>> 15;
    if (shifted > 36'(TERM_MAX)) begin
      return TERM_MAX;
    end
    if (shifted < 36'(TERM_MIN)) begin
      return TERM_MIN;
    end
    return shifted[17:0];
  endfunction

  logic                          measurement_clk;
  logic                          weighted_clk [WEIGHTED];
  logic                          column_clk [COLUMNS];
  logic                          sum_clk [SUMS];
  logic                          sum_load [SUMS];

  logic [4:0]                    phase;
  logic                          round_active;
  logic                          current_valid;
  logic                          previous_valid;
  logic [4:0]                    drain_count;
  logic                          weight_add;

  logic [15:0]                   current_weight;
  logic signed [17:0]            current_terms [WEIGHTED];
  logic signed [17:0]            previous_terms [WEIGHTED];
  logic signed [17:0]            weighted_new [WEIGHTED];
  logic signed [17:0]            weighted [WEIGHTED];
  logic                          weighted_capture [WEIGHTED];
  logic signed [17:0]            weighted_value [WEIGHTED];

  logic signed [17:0]            source_a_value [6];
  logic signed [17:0]            source_b_value [10];
  logic signed [17:0]            select_a [COLUMNS];
  logic signed [17:0]            select_b [COLUMNS];
  logic                          select_valid [COLUMNS];
  logic signed [17:0]            operand_a [COLUMNS];
  logic signed [17:0]            operand_b [COLUMNS];
  logic signed [35:0]            product [COLUMNS];
  logic [PIPELINE-1:0]           tag_valid [COLUMNS];
  logic [4:0]                    tag_phase [COLUMNS][PIPELINE];

  logic [39:0]                   sums [SUMS];

  // CLOCK GATES
  // A gate's enable is the load condition of its registers in the pass.
  trf_clock_gate u_measurement_gate (
    .clk         (clk),
    .enable      (column_enable && measurement_load),
    .test_enable (scan_en),
    .gated_clk   (measurement_clk)
  );

  // ROUNDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_add <= 1'b0;
    end else begin
      weight_add <= measurement_load && measurement_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      round_active <= 1'b0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (measurement_load) begin
      phase <= '0;
      round_active <= 1'b1;
      current_valid <= measurement_valid;
      previous_valid <= current_valid;
    end else if (round_active) begin
      if (phase == 5'(PHASES - 1)) begin
        round_active <= 1'b0;
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  // The round without a measurement takes the last weighted terms, and the
  // sums are complete once its products have passed the column pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      sums_done <= 1'b0;
    end else begin
      if (measurement_load && !measurement_valid) begin
        drain_count <= 5'(PHASES + PIPELINE);
      end else if (drain_count != 0) begin
        drain_count <= drain_count - 5'd1;
      end
      sums_done <= drain_count == 5'd1;
    end
  end

  // MEASUREMENT REGISTERS
  always_ff @(posedge measurement_clk) begin
    current_weight <= measurement_weight;
    for (int term = 0; term < 4; term++) begin
      current_terms[term] <= measurement_row[term];
    end
    current_terms[4] <= measurement_residual;
    previous_terms <= current_terms;
  end

  // WEIGHTED TERMS
  // A weighted term can leave its column in the last cycle of its round, so
  // the copy for the next round bypasses its capture register.
  always_comb begin
    for (int term = 0; term < WEIGHTED; term++) begin
      weighted_capture[term] = tag_valid[term % COLUMNS][PIPELINE-1]
                               && tag_phase[term % COLUMNS][PIPELINE-1] == 5'(term / COLUMNS);
      weighted_value[term] = saturate_term(product[term % COLUMNS]);
    end
  end

  for (genvar term = 0; term < WEIGHTED; term++) begin : g_weighted
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable && weighted_capture[term]),
      .test_enable (scan_en),
      .gated_clk   (weighted_clk[term])
    );

    logic signed [17:0] weighted_new_register;

    always_ff @(posedge weighted_clk[term]) begin
      weighted_new_register <= weighted_value[term];
    end

    assign weighted_new[term] = weighted_new_register;
  end

  always_ff @(posedge measurement_clk) begin
    for (int term = 0; term < WEIGHTED; term++) begin
      weighted[term] <= weighted_capture[term] ? weighted_value[term] : weighted_new[term];
    end
  end

  // OPERAND SELECTION
  always_comb begin
    source_a_value[0] = $signed({2'b00, current_weight});
    for (int term = 0; term < WEIGHTED; term++) begin
      source_a_value[1 + term] = weighted[term];
      source_b_value[term] = current_terms[term];
      source_b_value[5 + term] = previous_terms[term];
    end
    for (int column = 0; column < COLUMNS; column++) begin
      select_a[column] = '0;
      select_b[column] = '0;
      select_valid[column] = 1'b0;
      for (int step = 0; step < PHASES; step++) begin
        if (step * COLUMNS + column < PRODUCTS && phase == 5'(step)) begin
          select_a[column] = source_a_value[source_a(step * COLUMNS + column)];
          select_b[column] = source_b_value[source_b(step * COLUMNS + column)];
          select_valid[column] = round_active
                                 && (step * COLUMNS + column < WEIGHTED ? current_valid : previous_valid);
        end
      end
    end
  end

  // COLUMNS
  // A column stage is read only while its tag is valid, so the column's gate
  // opens only while an operand or product is on its way.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable && (select_valid[column] || (|tag_valid[column][PIPELINE-2:0]))),
      .test_enable (scan_en),
      .gated_clk   (column_clk[column])
    );

    logic signed [17:0] operand_a_register;
    logic signed [17:0] operand_b_register;
    logic [4:0]         tag_phase_register [PIPELINE];

    always_ff @(posedge column_clk[column]) begin
      operand_a_register <= select_a[column];
      operand_b_register <= select_b[column];
    end

    assign operand_a[column] = operand_a_register;
    assign operand_b[column] = operand_b_register;

    // On the free clock with the gate's enable, so that a reset clears it
    // even while the column clock is stopped.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[column] <= '0;
      end else if (column_enable) begin
        tag_valid[column] <= {tag_valid[column][PIPELINE-2:0], select_valid[column]};
      end
    end

    always_ff @(posedge column_clk[column]) begin
      tag_phase_register[0] <= phase;
      for (int stage = 1; stage < PIPELINE; stage++) begin
        tag_phase_register[stage] <= tag_phase_register[stage-1];
      end
    end

    assign tag_phase[column] = tag_phase_register;

    trf_lane_multiplier #(
      .A_WIDTH (18),
      .B_WIDTH (18)
    ) u_multiplier (
      .partial_clk (column_clk[column]),
      .product_clk (column_clk[column]),
      .a       (operand_a[column]),
      .b       (operand_b[column]),
      .product (product[column])
    );
  end

  // ACCUMULATORS
  // Each sum has one fixed column and phase, so its adder sees only that
  // column's product register and the 40-bit feedback, and its gate opens
  // once in a round.
  always_comb begin
    for (int sum = 0; sum < SUMS - 1; sum++) begin
      sum_load[sum] = tag_valid[(sum + WEIGHTED) % COLUMNS][PIPELINE-1]
                      && tag_phase[(sum + WEIGHTED) % COLUMNS][PIPELINE-1] == 5'((sum + WEIGHTED) / COLUMNS);
    end
    sum_load[SUMS-1] = weight_add;
  end

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulate_enable && (clear || sum_load[sum])),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[sum])
    );
  end

  // Each sum is a register of its own block: an array written on sixteen
  // clocks is read as a memory that no netlist reader can map.
  for (genvar sum = 0; sum < SUMS - 1; sum++) begin : g_accumulate
    logic [39:0] sum_register;

    always_ff @(posedge sum_clk[sum]) begin
      if (clear) begin
        sum_register <= '0;
      end else begin
        sum_register <= sum_register + 40'(product[(sum + WEIGHTED) % COLUMNS]);
      end
    end

    assign sums[sum] = sum_register;
  end

  logic [39:0] weight_sum_register;

  always_ff @(posedge sum_clk[SUMS-1]) begin
    if (clear) begin
      weight_sum_register <= '0;
    end else begin
      weight_sum_register <= weight_sum_register + 40'(current_weight);
    end
  end

  assign sums[SUMS-1] = weight_sum_register;

  // OUTPUTS
  always_comb begin
    for (int term = 0; term < 10; term++) begin
      sum_matrix[term] = sums[term];
    end
    for (int term = 0; term < 4; term++) begin
      sum_vector[term] = sums[10 + term];
    end
    sum_chi2 = sums[14];
    sum_weight = sums[15];
  end

endmodule
