// Four-state check that a lane's control outputs are known in every cycle after a minimum reset.
`timescale 1ns/1ps

module trf_lane_xcheck_tb;

  localparam int RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int JOB_LIMIT = 6000;
  localparam int JOBS = 2;
  localparam int SLOT_WORDS = 32;

  // CLOCK
  real period_ns = 8.316;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT PORTS
  logic        rst_n = 1'bx;
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [3:0]  job_slot = '0;
  logic        hit_rd_en;
  logic [8:0]  hit_rd_addr;
  logic [31:0] hit_rd_data = '0;
  logic        wgt_rd_en;
  logic [7:0]  wgt_rd_addr;
  logic [31:0] wgt_rd_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_data;
  logic        res_last;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  trf_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_slot    (job_slot),
    .hit_rd_en   (hit_rd_en),
    .hit_rd_addr (hit_rd_addr),
    .hit_rd_data (hit_rd_data),
    .wgt_rd_en   (wgt_rd_en),
    .wgt_rd_addr (wgt_rd_addr),
    .wgt_rd_data (wgt_rd_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BANKS
  // Slot 0 holds a candidate with three hits and slot 1 one with none, every weight is 1.0,
  // and every other word is 0, so no read returns an unknown value.
  logic [31:0] hit_bank [0:511];
  logic [31:0] weight_bank [0:255];

  initial begin
    for (int address = 0; address < 512; address++)
      hit_bank[address] = '0;
    for (int address = 0; address < 256; address++)
      weight_bank[address] = 32'h0000_8000;

    hit_bank[0] = {8'h00, 4'd3, 4'h5, 16'h0101};
    hit_bank[1] = {16'h0040, 16'hff80};
    hit_bank[2] = {16'h0010, 16'h0020};
    for (int hit = 0; hit < 3; hit++) begin
      hit_bank[8 + 3 * hit] = {16'(100 * hit - 60), 16'(40 * hit + 25)};
      hit_bank[9 + 3 * hit] = {16'(300 * hit - 200), 16'(4000 + 3000 * hit)};
      hit_bank[10 + 3 * hit] = {16'd900, 16'd1200};
    end

    hit_bank[SLOT_WORDS] = {8'h00, 4'd0, 4'ha, 16'h0202};
  end

  // Address register, macro and data register, as at the top: the word is on the port three cycles after its address.
  logic        hit_enable_q = 1'b0;
  logic [8:0]  hit_address_q = '0;
  logic [31:0] hit_macro_q = '0;
  logic        weight_enable_q = 1'b0;
  logic [7:0]  weight_address_q = '0;
  logic [31:0] weight_macro_q = '0;

  always @(posedge clk) begin
    hit_enable_q <= hit_rd_en === 1'b1;
    hit_address_q <= hit_rd_addr;
    hit_macro_q <= hit_enable_q ? hit_bank[hit_address_q] : '0;
    hit_rd_data <= hit_macro_q;
    weight_enable_q <= wgt_rd_en === 1'b1;
    weight_address_q <= wgt_rd_addr;
    weight_macro_q <= weight_enable_q ? weight_bank[weight_address_q] : '0;
    wgt_rd_data <= weight_macro_q;
  end

  // CHECKER
  // Outputs are sampled at each falling edge from the release of reset, half a period after the registers change.
  localparam int CONTROLS = 7;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "job_ready", "hit_rd_en", "wgt_rd_en", "res_valid", "res_last", "scan_out[0]", "scan_out[1]"
  };

  logic [CONTROLS-1:0] controls;
  bit                  checking = 1'b0;
  int                  checked_cycles = 0;
  int                  unknown_cycles = 0;
  int                  unknown_count [CONTROLS];
  int                  first_unknown [CONTROLS];
  int                  last_unknown [CONTROLS];

  assign controls = {scan_out, res_last, res_valid, wgt_rd_en, hit_rd_en, job_ready};

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles <= checked_cycles + 1;
      if ($isunknown(controls))
        unknown_cycles <= unknown_cycles + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0)
            first_unknown[index] <= checked_cycles;
          last_unknown[index] <= checked_cycles;
          unknown_count[index] <= unknown_count[index] + 1;
        end
      end
    end
  end

  task automatic report_unknown();
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0)
        $display("%s unknown in %0d cycles, first %0d and last %0d cycles after reset",
                 CONTROL_NAMES[index], unknown_count[index], first_unknown[index], last_unknown[index]);
    end
  endtask

  // RESULT SIDE
  // res_ready toggles in the idle phase and follows a fixed pseudo-random sequence with jobs in flight.
  logic [15:0] ready_state = 16'hace1;
  bit          ready_random = 1'b0;
  int          results_taken = 0;

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1 && res_last === 1'b1 && res_ready)
      results_taken <= results_taken + 1;
    ready_state <= {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
    if (ready_random)
      res_ready <= ready_state[0];
    else
      res_ready <= ~res_ready;
  end

  // STIMULUS
  initial begin
    int jobs_taken;
    int waited;

    // Minimum reset from an unknown start
    // The step from X to 0 is a falling edge, so the asynchronous resets act at once.
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    // Idle with res_ready toggling
    repeat (IDLE_CYCLES) @(posedge clk);

    // Two jobs
    ready_random = 1'b1;
    jobs_taken = 0;
    waited = 0;
    while (jobs_taken < JOBS && waited < JOB_LIMIT) begin
      job_valid <= 1'b1;
      job_slot <= 4'(jobs_taken);
      @(posedge clk);
      waited++;
      if (job_ready === 1'b1)
        jobs_taken++;
    end
    job_valid <= 1'b0;
    job_slot <= '0;
    while (results_taken < JOBS && waited < JOB_LIMIT) begin
      @(posedge clk);
      waited++;
    end

    // Idle again
    ready_random = 1'b0;
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    report_unknown();
    $display("checked %0d cycles from the end of reset, %0d with an unknown control output", checked_cycles, unknown_cycles);
    $display("took %0d of %0d jobs and %0d of %0d results", jobs_taken, JOBS, results_taken, JOBS);
    if (unknown_cycles == 0 && jobs_taken == JOBS && results_taken == JOBS) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
  end

endmodule
