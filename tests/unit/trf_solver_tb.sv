// Self-checking testbench of the solver against the reference vectors.
module trf_solver_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 756;
  localparam int MAX_VECTORS = 1024;
  localparam int TAG_WIDTH = 64;
  localparam int LATENCY = 60;

  logic                 clk;
  logic                 rst_n;
  logic                 load_valid;
  logic                 load_ready;
  logic [9:0][39:0]     load_a;
  logic [3:0][39:0]     load_b;
  logic [3:0][23:0]     load_p;
  logic [TAG_WIDTH-1:0] load_tag;
  logic                 done_valid;
  logic [3:0][23:0]     done_p;
  logic                 done_singular;
  logic [TAG_WIDTH-1:0] done_tag;

  logic [WIDTH-1:0]     vectors [MAX_VECTORS + 1];
  string                path;
  int                   count;
  int                   errors;
  int                   checked;
  int                   singular_count;
  int                   cycle;
  int                   start_cycle;
  int                   longest;
  int                   gap;

  trf_solver #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_a        (load_a),
    .load_b        (load_b),
    .load_p        (load_p),
    .load_tag      (load_tag),
    .done_valid    (done_valid),
    .done_p        (done_p),
    .done_singular (done_singular),
    .done_tag      (done_tag)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESULT HOLD
  logic [3:0][23:0]     held_p;
  logic                 held_singular;
  logic [TAG_WIDTH-1:0] held_tag;
  logic                 held;

  always @(posedge clk) begin
    if (done_valid) begin
      held <= 1'b1;
      held_p <= done_p;
      held_singular <= done_singular;
      held_tag <= done_tag;
    end else if (held && ((done_p != held_p) || (done_singular != held_singular) || (done_tag != held_tag))) begin
      $display("FAIL result changed between done pulses at cycle %0d", cycle);
      errors = errors + 1;
      held <= 1'b0;
    end
  end

  // ONE VECTOR
  task automatic run_vector(input int index);
    logic [WIDTH-1:0] line;
    logic [3:0][23:0] expected_p;
    logic             expected_singular;
    int               latency;
    line = vectors[index + 1];
    for (int i = 0; i < 10; i++) begin
      load_a[i] = line[WIDTH - 1 - 40 * i -: 40];
    end
    for (int i = 0; i < 4; i++) begin
      load_b[i] = line[WIDTH - 401 - 40 * i -: 40];
      load_p[i] = line[WIDTH - 561 - 24 * i -: 24];
      expected_p[i] = line[WIDTH - 657 - 24 * i -: 24];
    end
    expected_singular = line[0];
    load_tag = {32'(index), ~32'(index)};
    load_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!load_ready);
    start_cycle = cycle;
    #1;
    load_valid = 1'b0;
    load_a = 'x;
    load_b = 'x;
    load_p = 'x;
    load_tag = 'x;
    do begin
      @(posedge clk);
      #1;
    end while (!done_valid);
    latency = cycle - start_cycle;
    if (!expected_singular && (latency != LATENCY)) begin
      $display("FAIL vector %0d latency %0d, expected %0d", index, latency, LATENCY);
      errors = errors + 1;
    end
    if (latency > longest) begin
      longest = latency;
    end
    if ((done_p != expected_p) || (done_singular != expected_singular) || (done_tag != {32'(index), ~32'(index)})) begin
      $display("FAIL vector %0d: p %h singular %0d tag %h, expected p %h singular %0d",
               index, done_p, done_singular, done_tag, expected_p, expected_singular);
      errors = errors + 1;
    end
    singular_count = singular_count + int'(expected_singular);
    checked = checked + 1;
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    checked = 0;
    singular_count = 0;
    longest = 0;
    cycle = 0;
    held = 1'b0;
    load_valid = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/solver.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $display("FAIL no vectors read from %s", path);
      $finish;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (!load_ready) begin
      $display("FAIL load_ready low after reset");
      errors = errors + 1;
    end
    // back to back: the next load is offered with the done pulse
    for (int v = 0; v < count; v++) begin
      run_vector(v);
    end
    // with idle gaps between hand-overs
    for (int v = 0; v < count; v += 7) begin
      gap = v % 5;
      repeat (gap) @(posedge clk);
      run_vector(v);
    end
    $display("solver: %0d checks of %0d vectors, %0d singular, longest latency %0d cycles",
             checked, count, singular_count, longest);
    if (errors == 0) begin
      $display("PASS trf_solver_tb");
    end else begin
      $error("FAIL trf_solver_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
