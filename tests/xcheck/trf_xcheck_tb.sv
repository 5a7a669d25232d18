// Four-state check that the top's control outputs are known in every cycle after a minimum reset.
`timescale 1ns/1ps

module trf_xcheck_tb;

  localparam int RESET_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int PACKET_LIMIT = 8000;
  localparam int MAX_WORDS = 4096;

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
  logic         rst_n = 1'bx;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [63:0]  cand_data = '0;
  logic         cand_last = 1'b0;
  logic         fit_valid;
  logic         fit_ready = 1'b0;
  logic [127:0] fit_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  trf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_last  (cand_last),
    .fit_valid  (fit_valid),
    .fit_ready  (fit_ready),
    .fit_data   (fit_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PACKETS
  // Words are {3'b000, last, data[63:0]} after a count line, as in the testbench's case files.
  // The first four packets of this case write the geometry and weight tables, then comes one 8-hit candidate.
  logic [67:0] words [0:MAX_WORDS];
  string       case_file = "tests/cases/lane_order.in.hex";
  int          packet_count = 4;
  int          word_count = 0;
  int          send_count = 0;

  initial begin
    int packets;

    void'($value$plusargs("packets_file=%s", case_file));
    void'($value$plusargs("packets=%d", packet_count));
    $readmemh(case_file, words);
    word_count = int'(words[0]);
    if (word_count < 1 || word_count > MAX_WORDS) begin
      $display("no packets in %s", case_file);
      $display("XCHECK FAIL");
      $fatal(1);
    end
    packets = 0;
    while (send_count < word_count && packets < packet_count) begin
      send_count++;
      if (words[send_count][64])
        packets++;
    end
    if (packets != packet_count) begin
      $display("%s holds %0d packets, %0d asked", case_file, packets, packet_count);
      $display("XCHECK FAIL");
      $fatal(1);
    end
  end

  // CHECKER
  // Outputs are sampled at each falling edge from the release of reset, half a period after the registers change.
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "cand_ready", "fit_valid",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };

  logic [CONTROLS-1:0] controls;
  bit                  checking = 1'b0;
  int                  checked_cycles = 0;
  int                  unknown_cycles = 0;
  int                  unknown_count [CONTROLS];
  int                  first_unknown [CONTROLS];
  int                  last_unknown [CONTROLS];

  assign controls = {scan_out, fit_valid, cand_ready};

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

  // OUTPUT SIDE
  // fit_ready toggles in the idle phase and follows a fixed pseudo-random sequence with packets in flight.
  logic [15:0] ready_state = 16'hace1;
  bit          ready_random = 1'b0;
  int          results_taken = 0;

  always @(posedge clk) begin
    if (checking && fit_valid === 1'b1 && fit_ready)
      results_taken <= results_taken + 1;
    ready_state <= {ready_state[14:0], ready_state[15] ^ ready_state[13] ^ ready_state[12] ^ ready_state[10]};
    if (ready_random)
      fit_ready <= ready_state[0];
    else
      fit_ready <= ~fit_ready;
  end

  // STIMULUS
  initial begin
    int index;
    int waited;

    // Minimum reset from an unknown start
    // The step from X to 0 is a falling edge, so the asynchronous resets act at once.
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    // Idle with fit_ready toggling
    repeat (IDLE_CYCLES) @(posedge clk);

    // Tables and one candidate, so no fit reads an unwritten word
    ready_random = 1'b1;
    index = 1;
    waited = 0;
    while (index <= send_count && waited < PACKET_LIMIT) begin
      cand_valid <= 1'b1;
      cand_last <= words[index][64];
      cand_data <= words[index][63:0];
      @(posedge clk);
      waited++;
      if (cand_ready === 1'b1)
        index++;
    end
    cand_valid <= 1'b0;
    cand_last <= 1'b0;
    cand_data <= '0;
    while (results_taken < packet_count && waited < PACKET_LIMIT) begin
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
    $display("sent %0d of %0d words, took %0d of %0d results", index - 1, send_count, results_taken, packet_count);
    if (unknown_cycles == 0 && index > send_count && results_taken == packet_count) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
  end

endmodule
