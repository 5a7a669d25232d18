// Exact reciprocal floor(2^44 / Dn) of a normalized pivot, three quotient bits a cycle.
module trf_reciprocal (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,          // divisor valid, normalized in this cycle
  input  logic        cancel,
  input  logic [22:0] divisor,        // pivot, at least 256
  output logic        last,           // quotient_next holds the result in this cycle
  output logic [23:0] quotient_next,
  output logic [23:0] reciprocal,
  output logic [4:0]  exponent        // bitlen(divisor) - 1
);

  logic [2:0]  count;
  logic [4:0]  leading;
  logic [22:0] normalized;
  logic [22:0] scaled;                // Dn, bit 22 set
  logic [25:0] triple;
  logic [25:0] quintuple;
  logic [25:0] septuple;
  logic        power_of_two;
  logic [22:0] remainder;
  logic [17:0] digits;
  logic [26:0] widened;
  logic [26:0] difference [1:7];
  logic [2:0]  digit;
  logic [22:0] remainder_next;
  logic        start_clk;

  // STEP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (cancel) begin
      count <= 3'd0;
    end else if (start) begin
      count <= 3'd7;
    end else if (count != 3'd0) begin
      count <= count - 3'd1;
    end
  end

  assign last = (count == 3'd1);

  // NORMALIZATION
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (divisor[i]) begin
        leading = 5'(i);
      end
    end
  end

  assign normalized = divisor << (5'd22 - leading);

  // DIGIT SELECTION
  // The dividend is 2^44 - 1, whose bits below the first quotient bit are all
  // ones; 2^44 itself is handled by the power-of-two case.
  assign widened = {1'b0, remainder, 3'b111};
  assign difference[1] = widened - {4'b0, scaled};
  assign difference[2] = widened - {3'b0, scaled, 1'b0};
  assign difference[3] = widened - {1'b0, triple};
  assign difference[4] = widened - {2'b0, scaled, 2'b0};
  assign difference[5] = widened - {1'b0, quintuple};
  assign difference[6] = widened - {triple, 1'b0};
  assign difference[7] = widened - {1'b0, septuple};

  always_comb begin
    digit = 3'd0;
    remainder_next = widened[22:0];
    for (int k = 1; k < 8; k++) begin
      if (!difference[k][26]) begin
        digit = 3'(k);
        remainder_next = difference[k][22:0];
      end
    end
  end

  always_comb begin
    if (power_of_two) begin
      quotient_next = 24'h400000;
    end else begin
      quotient_next = {3'b001, digits, digit};
    end
  end

  // REGISTERS
  // The divisor's multiples load only at the start, so they have a gate of their own.
  trf_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    exponent <= leading;
    scaled <= normalized;
    triple <= 26'(normalized) * 26'd3;
    quintuple <= 26'(normalized) * 26'd5;
    septuple <= 26'(normalized) * 26'd7;
    power_of_two <= (normalized == 23'h400000);
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder <= ~normalized;
    end else if (count != 3'd0) begin
      remainder <= remainder_next;
      digits <= {digits[14:0], digit};
    end
    if (last) begin
      reciprocal <= quotient_next;
    end
  end

endmodule
