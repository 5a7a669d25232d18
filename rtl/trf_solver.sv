// Square-root-free Cholesky solve of one pass and the parameter update.
module trf_solver #(
  parameter int TAG_WIDTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load_valid,
  output logic                 load_ready,
  input  logic [9:0][39:0]     load_a,
  input  logic [3:0][39:0]     load_b,
  input  logic [3:0][23:0]     load_p,
  input  logic [TAG_WIDTH-1:0] load_tag,
  output logic                 done_valid,
  output logic [3:0][23:0]     done_p,
  output logic                 done_singular,
  output logic [TAG_WIDTH-1:0] done_tag
);

  // OPERATION WORD
  // One operation enters the multiplier in each step of the schedule. Column
  // path operations give E, y and x as base - (X * Y >> 16); reciprocal path
  // operations give L and z as (X * Y) >> (6 + e) or >> (8 + e).
  localparam int OP_WIDTH = 18;

  localparam logic PATH_COLUMN = 1'b0;
  localparam logic PATH_RECIPROCAL = 1'b1;

  localparam logic [3:0] X_ZERO = 4'd0;
  localparam logic [3:0] X_L10 = 4'd1;
  localparam logic [3:0] X_L20 = 4'd2;
  localparam logic [3:0] X_L30 = 4'd3;
  localparam logic [3:0] X_L21 = 4'd4;
  localparam logic [3:0] X_L31 = 4'd5;
  localparam logic [3:0] X_L32 = 4'd6;
  localparam logic [3:0] X_RECIPROCAL = 4'd7;
  localparam logic [3:0] X_QUOTIENT = 4'd8;
  localparam logic [3:0] X_FORWARD = 4'd9;

  localparam logic [3:0] Y_E10 = 4'd0;
  localparam logic [3:0] Y_E20 = 4'd1;
  localparam logic [3:0] Y_E30 = 4'd2;
  localparam logic [3:0] Y_E21 = 4'd3;
  localparam logic [3:0] Y_E31 = 4'd4;
  localparam logic [3:0] Y_E32 = 4'd5;
  localparam logic [3:0] Y_V0 = 4'd6;
  localparam logic [3:0] Y_V1 = 4'd7;
  localparam logic [3:0] Y_V2 = 4'd8;
  localparam logic [3:0] Y_V3 = 4'd9;
  localparam logic [3:0] Y_FORWARD_COLUMN = 4'd10;
  localparam logic [3:0] Y_FORWARD_RECIPROCAL = 4'd11;

  // work registers: the ten matrix terms, then the four right-hand terms
  localparam logic [3:0] W_A00 = 4'd0;
  localparam logic [3:0] W_A01 = 4'd1;
  localparam logic [3:0] W_A02 = 4'd2;
  localparam logic [3:0] W_A03 = 4'd3;
  localparam logic [3:0] W_A11 = 4'd4;
  localparam logic [3:0] W_A12 = 4'd5;
  localparam logic [3:0] W_A13 = 4'd6;
  localparam logic [3:0] W_A22 = 4'd7;
  localparam logic [3:0] W_A23 = 4'd8;
  localparam logic [3:0] W_A33 = 4'd9;
  localparam logic [3:0] W_B0 = 4'd10;
  localparam logic [3:0] W_B1 = 4'd11;
  localparam logic [3:0] W_B2 = 4'd12;
  localparam logic [3:0] W_B3 = 4'd13;

  localparam logic [3:0] L_10 = 4'd0;
  localparam logic [3:0] L_20 = 4'd1;
  localparam logic [3:0] L_30 = 4'd2;
  localparam logic [3:0] L_21 = 4'd3;
  localparam logic [3:0] L_31 = 4'd4;
  localparam logic [3:0] L_32 = 4'd5;

  localparam logic [3:0] F_NONE = 4'b0000;
  localparam logic [3:0] F_SCALE = 4'b1000;   // base read through the normalization shift
  localparam logic [3:0] F_LAST = 4'b0100;    // last term, saturate
  localparam logic [3:0] F_PIVOT = 4'b0010;   // result is the next pivot
  localparam logic [3:0] F_Z = 4'b0001;       // reciprocal path into a work register, shift 8 + e

  localparam logic [5:0] LAST_STEP = 6'd59;

  // CONTROL
  logic       running;
  logic [5:0] step;
  logic       load;
  logic       pivot_ready;
  logic       singular;
  logic       finish;
  logic       gate_enable;
  logic       gated_clk;
  logic       load_clk;
  logic       done_clk;
  logic       work_clk [14];
  logic       factor_clk [6];
  logic       parameter_clk [1:3];

  // DATAPATH
  logic [39:0]               work [14];
  logic [39:0]               load_work [14];
  logic [23:0]               parameter_value [4];
  logic [TAG_WIDTH-1:0]      tag;
  logic signed [23:0]        factor [6];
  logic signed [23:0]        pivot;
  logic [4:0]                scale_shift;
  logic [4:0]                scale_shift_next;
  logic [39:0]               diagonal [4];
  logic [17:1]               magnitude;
  logic                      first_step;

  // operation in step, then stages 1 to 3
  logic [OP_WIDTH-1:0]       op;
  logic                      op_valid;
  logic                      op_path;
  logic [3:0]                op_x;
  logic [3:0]                op_y;
  logic [3:0]                op_dest;
  logic [3:0]                op_flags;
  logic signed [23:0]        x_next;
  logic signed [23:0]        y_next;
  logic signed [23:0]        x_operand;
  logic signed [23:0]        y_operand;

  logic                      stage1_valid;
  logic                      stage1_path;
  logic [3:0]                stage1_dest;
  logic [3:0]                stage1_flags;
  logic [4:0]                stage1_shift;

  logic                      stage2_valid;
  logic                      stage2_path;
  logic [3:0]                stage2_dest;
  logic [3:0]                stage2_flags;
  logic [4:0]                stage2_shift;
  logic signed [35:0]        product_low;
  logic signed [35:0]        product_high;
  logic signed [33:0]        base;
  logic signed [33:0]        base_next;
  logic [3:0]                base_index;
  logic [4:0]                base_shift;
  logic [39:0]               base_source;
  logic [23:0]               base_scaled;

  logic signed [49:0]        column_sum;
  logic signed [33:0]        column_raw;
  logic signed [33:0]        column_result;
  logic                      column_write;
  logic signed [47:0]        product;
  logic signed [35:0]        product_shifted;

  logic                      stage3_valid;
  logic [3:0]                stage3_dest;
  logic                      stage3_z;
  logic signed [35:0]        scaled_product;
  logic signed [23:0]        reciprocal_result;

  // reciprocal
  logic                      quotient_last;
  logic [23:0]               quotient_next;
  logic [23:0]               reciprocal;
  logic [4:0]                exponent;

  // update
  logic [1:0]                update_index;
  logic                      update_write;
  logic signed [24:0]        update_raw;
  logic [23:0]               update_sum;

  // HAND-OVER
  assign load_ready = !running;
  assign load = load_valid && load_ready;
  assign gate_enable = running || load;

  // CLOCK GATES
  // The stages, the pivot and the reciprocal's steps stay on the solve's gate. The
  // other groups have gates of their own, enabled by their load conditions.
  trf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  trf_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  trf_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (finish || singular),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  for (genvar i = 0; i < 14; i++) begin : g_work
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || (column_write && (stage2_dest == 4'(i)))
                    || (stage3_valid && stage3_z && (stage3_dest == 4'(i)))),
      .test_enable (scan_en),
      .gated_clk   (work_clk[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_factor
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage3_valid && !stage3_z && (stage3_dest == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (factor_clk[i])
    );
  end

  // parameter 0 is written only by the load
  for (genvar i = 1; i < 4; i++) begin : g_parameter
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || (update_write && (update_index == 2'(i)))),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk[i])
    );
  end

  // STEP COUNTER
  assign singular = pivot_ready && (pivot < 24'sd256);
  assign finish = running && (step == LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 6'd0;
      first_step <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      first_step <= load;
      done_valid <= finish || singular;
      if (load) begin
        running <= 1'b1;
        step <= 6'd1;
      end else if (finish || singular) begin
        running <= 1'b0;
        step <= 6'd0;
      end else if (running) begin
        step <= step + 6'd1;
      end
    end
  end

  // SCHEDULE
  // Fields: valid, path, X, Y, destination, flags. Each step reads values
  // written by the end of the step before, or the forwarded result of the
  // stage that ends in this step.
  always_comb begin
    case (step)
      // normalized terms that are read before they are written
      6'd1: op = {1'b1, PATH_COLUMN, X_ZERO, Y_E10, W_A01, F_SCALE | F_LAST};
      6'd2: op = {1'b1, PATH_COLUMN, X_ZERO, Y_E10, W_A02, F_SCALE | F_LAST};
      6'd3: op = {1'b1, PATH_COLUMN, X_ZERO, Y_E10, W_A03, F_SCALE | F_LAST};
      6'd4: op = {1'b1, PATH_COLUMN, X_ZERO, Y_E10, W_B0, F_SCALE | F_LAST};
      // column 0
      6'd9: op = {1'b1, PATH_RECIPROCAL, X_QUOTIENT, Y_E10, L_10, F_NONE};
      6'd10: op = {1'b1, PATH_RECIPROCAL, X_RECIPROCAL, Y_E20, L_20, F_NONE};
      6'd11: op = {1'b1, PATH_RECIPROCAL, X_RECIPROCAL, Y_E30, L_30, F_NONE};
      6'd12: op = {1'b1, PATH_COLUMN, X_FORWARD, Y_E10, W_A11, F_SCALE | F_LAST | F_PIVOT};
      6'd13: op = {1'b1, PATH_COLUMN, X_L10, Y_V0, W_B1, F_SCALE | F_LAST};
      6'd14: op = {1'b1, PATH_COLUMN, X_L20, Y_V0, W_B2, F_SCALE};
      6'd15: op = {1'b1, PATH_RECIPROCAL, X_RECIPROCAL, Y_V0, W_B0, F_Z};
      6'd16: op = {1'b1, PATH_COLUMN, X_L30, Y_V0, W_B3, F_SCALE};
      6'd17: op = {1'b1, PATH_COLUMN, X_L20, Y_E10, W_A12, F_SCALE | F_LAST};
      6'd18: op = {1'b1, PATH_COLUMN, X_L30, Y_E10, W_A13, F_SCALE | F_LAST};
      6'd19: op = {1'b1, PATH_COLUMN, X_L20, Y_E20, W_A22, F_SCALE};
      6'd20: op = {1'b1, PATH_COLUMN, X_L30, Y_E20, W_A23, F_SCALE};
      6'd21: op = {1'b1, PATH_COLUMN, X_L30, Y_E30, W_A33, F_SCALE};
      // column 1
      6'd22: op = {1'b1, PATH_RECIPROCAL, X_QUOTIENT, Y_E21, L_21, F_NONE};
      6'd23: op = {1'b1, PATH_RECIPROCAL, X_RECIPROCAL, Y_E31, L_31, F_NONE};
      6'd24: op = {1'b1, PATH_RECIPROCAL, X_RECIPROCAL, Y_V1, W_B1, F_Z};
      6'd25: op = {1'b1, PATH_COLUMN, X_FORWARD, Y_E21, W_A22, F_LAST | F_PIVOT};
      6'd26: op = {1'b1, PATH_COLUMN, X_L21, Y_V1, W_B2, F_LAST};
      6'd27: op = {1'b1, PATH_COLUMN, X_L31, Y_V1, W_B3, F_NONE};
      6'd28: op = {1'b1, PATH_COLUMN, X_L31, Y_E21, W_A23, F_LAST};
      6'd29: op = {1'b1, PATH_COLUMN, X_L31, Y_E31, W_A33, F_NONE};
      // column 2
      6'd35: op = {1'b1, PATH_RECIPROCAL, X_QUOTIENT, Y_E32, L_32, F_NONE};
      6'd36: op = {1'b1, PATH_RECIPROCAL, X_RECIPROCAL, Y_V2, W_B2, F_Z};
      6'd38: op = {1'b1, PATH_COLUMN, X_FORWARD, Y_E32, W_A33, F_LAST | F_PIVOT};
      6'd39: op = {1'b1, PATH_COLUMN, X_L32, Y_V2, W_B3, F_LAST};
      // column 3 and back substitution
      6'd48: op = {1'b1, PATH_RECIPROCAL, X_QUOTIENT, Y_V3, W_B3, F_Z};
      6'd51: op = {1'b1, PATH_COLUMN, X_L32, Y_FORWARD_RECIPROCAL, W_B2, F_LAST};
      6'd52: op = {1'b1, PATH_COLUMN, X_L31, Y_V3, W_B1, F_NONE};
      6'd53: op = {1'b1, PATH_COLUMN, X_L21, Y_FORWARD_COLUMN, W_B1, F_LAST};
      6'd54: op = {1'b1, PATH_COLUMN, X_L30, Y_V3, W_B0, F_NONE};
      6'd55: op = {1'b1, PATH_COLUMN, X_L10, Y_FORWARD_COLUMN, W_B0, F_NONE};
      6'd56: op = {1'b1, PATH_COLUMN, X_L20, Y_V2, W_B0, F_LAST};
      default: op = '0;
    endcase
  end

  assign op_valid = running && op[17] && !singular;
  assign op_path = op[16];
  assign op_x = op[15:12];
  assign op_y = op[11:8];
  assign op_dest = op[7:4];
  assign op_flags = op[3:0];

  // OPERAND SELECTION
  always_comb begin
    case (op_x)
      X_L10: x_next = factor[0];
      X_L20: x_next = factor[1];
      X_L30: x_next = factor[2];
      X_L21: x_next = factor[3];
      X_L31: x_next = factor[4];
      X_L32: x_next = factor[5];
      X_RECIPROCAL: x_next = reciprocal;
      X_QUOTIENT: x_next = quotient_next;
      X_FORWARD: x_next = reciprocal_result;
      default: x_next = 24'sd0;
    endcase
  end

  always_comb begin
    case (op_y)
      Y_E10: y_next = work[W_A01][23:0];
      Y_E20: y_next = work[W_A02][23:0];
      Y_E30: y_next = work[W_A03][23:0];
      Y_E21: y_next = work[W_A12][23:0];
      Y_E31: y_next = work[W_A13][23:0];
      Y_E32: y_next = work[W_A23][23:0];
      Y_V0: y_next = work[W_B0][23:0];
      Y_V1: y_next = work[W_B1][23:0];
      Y_V2: y_next = work[W_B2][23:0];
      Y_V3: y_next = work[W_B3][23:0];
      Y_FORWARD_COLUMN: y_next = column_result[23:0];
      default: y_next = reciprocal_result;
    endcase
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      pivot_ready <= 1'b0;
    end else begin
      stage1_valid <= op_valid;
      stage2_valid <= stage1_valid && !singular;
      stage3_valid <= stage2_valid && (stage2_path == PATH_RECIPROCAL) && !singular;
      pivot_ready <= first_step || (column_write && stage2_flags[1] && !singular);
    end
  end

  // STAGE 1
  always_ff @(posedge gated_clk) begin
    if (op_valid) begin
      x_operand <= x_next;
      y_operand <= y_next;
      stage1_path <= op_path;
      stage1_dest <= op_dest;
      stage1_flags <= op_flags;
      stage1_shift <= exponent - (op_flags[0] ? 5'd4 : 5'd6);
    end
  end

  trf_mult_24x24 u_multiplier (
    .clk          (gated_clk),
    .multiplicand (x_operand),
    .multiplier   (y_operand),
    .product_low  (product_low),
    .product_high (product_high)
  );

  // base of the running sum, forwarded when stage 2 writes the same term
  // The first step has no operation in stage 1 and lends the scaler to A00,
  // the first pivot.
  assign base_index = first_step ? W_A00 : stage1_dest;
  assign base_shift = first_step ? scale_shift_next : scale_shift;
  assign base_source = work[base_index];

  trf_solver_scale u_base_scale (
    .value  (base_source),
    .shift  (base_shift),
    .scaled (base_scaled)
  );

  // A reciprocal path operation takes base -1, so the column sum is -1 - P.
  always_comb begin
    if (stage1_path == PATH_RECIPROCAL) begin
      base_next = -34'sd1;
    end else if (column_write && (stage2_dest == stage1_dest)) begin
      base_next = column_result;
    end else if (stage1_flags[3]) begin
      base_next = 34'(signed'(base_scaled));
    end else begin
      base_next = base_source[33:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_valid) begin
      base <= base_next;
      stage2_path <= stage1_path;
      stage2_dest <= stage1_dest;
      stage2_flags <= stage1_flags;
      stage2_shift <= stage1_shift;
    end
  end

  // STAGE 2, COLUMN PATH
  // base - floor(P / 2^16) is taken as floor((base * 2^16 + 2^16 - 1 - P) / 2^16).
  assign column_sum = {base, 16'hFFFF} - 50'(product_low) - 50'(product_high <<< 12);
  assign column_raw = column_sum[49:16];
  assign column_write = stage2_valid && (stage2_path == PATH_COLUMN);

  always_comb begin
    if (!stage2_flags[2]) begin
      column_result = column_raw;
    end else if (column_raw > 34'sd8388607) begin
      column_result = 34'sd8388607;
    end else if (column_raw < -34'sd8388608) begin
      column_result = -34'sd8388608;
    end else begin
      column_result = column_raw;
    end
  end

  // STAGE 2, RECIPROCAL PATH
  // The shift is 6 + e or 8 + e, at least 12, so stage2_shift counts from 12.
  assign product = ~column_sum[47:0];
  assign product_shifted = 36'(product >>> 12) >>> stage2_shift;

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      scaled_product <= product_shifted;
      stage3_dest <= stage2_dest;
      stage3_z <= stage2_flags[0];
    end
  end

  // STAGE 3
  always_comb begin
    if (scaled_product > 36'sd8388607) begin
      reciprocal_result = 24'sh7FFFFF;
    end else if (scaled_product < -36'sd8388608) begin
      reciprocal_result = 24'sh800000;
    end else begin
      reciprocal_result = scaled_product[23:0];
    end
  end

  // NORMALIZATION SHIFT
  // n is the largest of max(0, bitlen(Aii) - 22) over the positive diagonal terms.
  assign diagonal[0] = work[W_A00];
  assign diagonal[1] = work[W_A11];
  assign diagonal[2] = work[W_A22];
  assign diagonal[3] = work[W_A33];

  // magnitude[k] is set when some positive diagonal term is at least 2^(21 + k)
  always_comb begin
    for (int k = 1; k < 18; k++) begin
      magnitude[k] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (!diagonal[d][39] && (|(diagonal[d][38:21] >> k))) begin
          magnitude[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    scale_shift_next = 5'd0;
    for (int k = 1; k < 18; k++) begin
      if (magnitude[k]) begin
        scale_shift_next = 5'(k);
      end
    end
  end

  // WORK REGISTERS
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      load_work[i] = load_a[i];
    end
    for (int i = 0; i < 4; i++) begin
      load_work[10 + i] = load_b[i];
    end
  end

  // bits 39:34 matter only before a term is first written
  // Each term is a register of its own block: an array written on several
  // clocks is read as a memory that no netlist reader can map.
  for (genvar i = 0; i < 14; i++) begin : g_work_register
    logic [39:0] work_register;

    always_ff @(posedge work_clk[i]) begin
      if (load) begin
        work_register <= load_work[i];
      end else if (column_write && (stage2_dest == 4'(i))) begin
        work_register[33:0] <= column_result;
      end else begin
        work_register[33:0] <= 34'(reciprocal_result);
      end
    end

    assign work[i] = work_register;
  end

  for (genvar i = 0; i < 6; i++) begin : g_factor_register
    logic signed [23:0] factor_register;

    always_ff @(posedge factor_clk[i]) begin
      factor_register <= reciprocal_result;
    end

    assign factor[i] = factor_register;
  end

  always_ff @(posedge gated_clk) begin
    if (first_step) begin
      scale_shift <= scale_shift_next;
      pivot <= base_scaled;
    end else if (column_write && stage2_flags[1]) begin
      pivot <= column_result[23:0];
    end
  end

  // RECIPROCAL
  trf_reciprocal u_reciprocal (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (pivot_ready),
    .cancel        (singular),
    .divisor       (pivot[22:0]),
    .last          (quotient_last),
    .quotient_next (quotient_next),
    .reciprocal    (reciprocal),
    .exponent      (exponent)
  );

  // PARAMETER UPDATE
  // x3, x2 and x1 are added as soon as they are final; x0 goes straight to the result.
  always_comb begin
    case (step)
      6'd52: update_index = 2'd3;
      6'd54: update_index = 2'd2;
      6'd56: update_index = 2'd1;
      default: update_index = 2'd0;
    endcase
  end

  assign update_write = running && ((step == 6'd52) || (step == 6'd54) || (step == 6'd56));
  assign update_raw = 25'(signed'(parameter_value[update_index])) + 25'(signed'(work[W_B0 + 4'(update_index)][23:0]));

  always_comb begin
    if (update_raw > 25'sd8388607) begin
      update_sum = 24'h7FFFFF;
    end else if (update_raw < -25'sd8388608) begin
      update_sum = 24'h800000;
    end else begin
      update_sum = update_raw[23:0];
    end
  end

  logic [23:0] first_parameter;

  always_ff @(posedge load_clk) begin
    first_parameter <= load_p[0];
    tag <= load_tag;
  end

  assign parameter_value[0] = first_parameter;

  for (genvar i = 1; i < 4; i++) begin : g_parameter_register
    logic [23:0] parameter_register;

    always_ff @(posedge parameter_clk[i]) begin
      if (load) begin
        parameter_register <= load_p[i];
      end else begin
        parameter_register <= update_sum;
      end
    end

    assign parameter_value[i] = parameter_register;
  end

  // RESULT
  always_ff @(posedge done_clk) begin
    if (finish) begin
      done_p[0] <= update_sum;
      for (int i = 1; i < 4; i++) begin
        done_p[i] <= parameter_value[i];
      end
      done_singular <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        done_p[i] <= parameter_value[i];
      end
      done_singular <= 1'b1;
    end
    done_tag <= tag;
  end

  // ASSERTIONS
  quotient_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    (op_valid && (op_x == X_QUOTIENT)) |-> quotient_last);

  single_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(column_write && stage3_valid && stage3_z && (stage2_dest == stage3_dest)));

endmodule
