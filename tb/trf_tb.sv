// Self-checking testbench of the refitter against the reference model's case files.
`timescale 1ns/1ps

module trf_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_OUTPUTS = 1024;
  localparam int QUEUE_DEPTH = 64;
  localparam int RESET_QUIET_CYCLES = 3;
  localparam int START_RESET_CYCLES = 5;
  localparam int DRAIN_CYCLES = 300;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int RUN_LIMIT = 400000;
  localparam int FILL_LIMIT = 20000;
  localparam int HOLD_CYCLES = 3000;
  localparam int STEADY_FROM = 32;
  localparam int REPORT_LIMIT = 10;
  localparam int SPARSE_GAP_PERCENT = 85;
  localparam int SETTLE_CYCLES = 16;
  localparam int CUT_WORDS = 3;
  localparam int MAX_RESETS = 64;
  localparam int WINDOW_AFTER_ECHO = 3;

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
  logic         rst_n = 1'b1;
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

  // CASE FILES
  // Words are {3'b000, last, data[63:0]}, outputs {mask[127:0], value[127:0]}, and line 0 of
  // each file holds the count.
  logic [67:0]  words [0:MAX_WORDS];
  logic [255:0] outputs [0:MAX_OUTPUTS];
  logic [67:0]  next_words [0:MAX_WORDS];
  logic [255:0] next_outputs [0:MAX_OUTPUTS];
  int           word_count = 0;
  int           output_count = 0;
  int           next_word_count = 0;
  int           next_output_count = 0;
  logic [79:0]  resets [0:MAX_RESETS];
  int           reset_count = 0;
  string        case_dir = "tests/cases";
  string        case_name = "";
  string        next_case_name = "";

  // RUN SETTINGS
  string       test_name = "";
  int unsigned seed = 1;
  int          stall_percent = 0;
  int          stall_setting = 0;
  int          gap_percent = 0;
  logic [63:0] random_state = 64'h0;

  // STREAM STATE
  int   cycle = 0;
  int   word_index = 1;
  int   words_taken = 0;
  int   output_index = 0;
  bit   word_pending = 1'b0;
  bit   packet_start = 1'b1;
  bit   previous_config = 1'b0;
  int   packets_started = 0;
  int   headers_taken = 0;
  int   results_taken = 0;
  int   first_header_cycle = -1;
  int   steady_cycle = -1;
  int   last_result_cycle = -1;
  int   first_take_cycle = -1;
  int   last_progress = 0;
  int   last_take_cycle = -1;
  int   word_limit = MAX_WORDS + 1;
  int   packet_cycle [0:MAX_OUTPUTS];
  int   output_cycle [0:MAX_OUTPUTS];

  // CONTROL
  bit   in_reset = 1'b1;
  bit   reset_checked = 1'b0;
  int   quiet_left = 0;
  int   rise_cycle = -1;
  bit   no_gaps = 1'b0;
  bit   hold_data = 1'b0;
  bit   hold_output = 1'b0;
  bit   waiting = 1'b0;
  int   burst_left = 0;
  bit   reset_inside = 1'b0;

  // CONFIGURATION WINDOWS
  // A configuration packet's window runs from the cycle after its header is taken to the third
  // cycle after its echo is taken, or to the cycle in which a reset falls.
  int   windows_waiting = 0;
  int   window_last_cycle = -1;

  // OUTPUT MONITOR
  bit           previous_valid = 1'b0;
  bit           previous_ready = 1'b0;
  logic [127:0] previous_data = '0;

  // CHECK RESULTS
  int errors = 0;
  int mismatches = 0;

  // RANDOM NUMBERS
  // The bench keeps its own xorshift generator so both simulators see the same stimulus.
  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic int below(input int limit);
    if (limit <= 0)
      return 0;
    return int'(draw() % limit);
  endfunction

  // REPORTING
  task automatic complain(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_fail(input string message);
    $display("BENCH FAIL %s (test=%s seed=%0d, %0d of %0d outputs of %s taken, %0d of %0d words sent)",
             message, test_name, seed, output_index, output_count, case_name, words_taken, word_count);
    // The simulation stops at the end of this time step, so nothing after the call may run.
    $finish;
    #(period_ns);
  endtask

  // CASE LOADING
  function automatic bit bad_count(input logic [255:0] count, input int limit);
    return $isunknown(count) || count > 256'(limit);
  endfunction

  task automatic load_case(input string name);
    words[0] = '1;
    outputs[0] = '1;
    $readmemh({case_dir, "/", name, ".in.hex"}, words);
    $readmemh({case_dir, "/", name, ".exp.hex"}, outputs);
    if (bad_count(256'(words[0]), MAX_WORDS))
      finish_fail({"cannot read ", case_dir, "/", name, ".in.hex"});
    if (bad_count(outputs[0], MAX_OUTPUTS))
      finish_fail({"cannot read ", case_dir, "/", name, ".exp.hex"});
    case_name = name;
    word_count = int'(words[0]);
    output_count = int'(outputs[0]);
    for (int index = 1; index <= word_count; index++)
      if ($isunknown(words[index]) || words[index][67:65] != 3'b000)
        finish_fail($sformatf("word %0d of %s is not a case word", index, name));
    for (int index = 1; index <= output_count; index++)
      if ($isunknown(outputs[index]))
        finish_fail($sformatf("output %0d of %s is not a case output", index, name));
    $display("case %s: %0d words, %0d outputs", name, word_count, output_count);
  endtask

  // Each entry is {first word, last word taken, anchor, delay, length, inside, outputs}.
  task automatic load_resets(input string name);
    resets[0] = '1;
    $readmemh({case_dir, "/", name, ".reset.hex"}, resets);
    if ($isunknown(resets[0]) || resets[0] > 80'(MAX_RESETS))
      finish_fail({"cannot read ", case_dir, "/", name, ".reset.hex"});
    reset_count = int'(resets[0]);
    for (int index = 1; index <= reset_count; index++)
      if ($isunknown(resets[index]) || resets[index][79:64] == 16'd0 || resets[index][63:48] < resets[index][79:64]
          || int'(resets[index][63:48]) > word_count || resets[index][47:40] > 8'd1)
        finish_fail($sformatf("reset %0d of %s is not a reset entry", index, name));
    $display("case %s: %0d resets", name, reset_count);
  endtask

  // The second case of a reset run waits here until the reset.
  task automatic stash_case();
    for (int index = 0; index <= MAX_WORDS; index++)
      next_words[index] = words[index];
    for (int index = 0; index <= MAX_OUTPUTS; index++)
      next_outputs[index] = outputs[index];
    next_case_name = case_name;
    next_word_count = word_count;
    next_output_count = output_count;
  endtask

  task automatic switch_case();
    for (int index = 0; index <= MAX_WORDS; index++)
      words[index] = next_words[index];
    for (int index = 0; index <= MAX_OUTPUTS; index++)
      outputs[index] = next_outputs[index];
    case_name = next_case_name;
    word_count = next_word_count;
    output_count = next_output_count;
    restart_stream();
  endtask

  task automatic restart_stream();
    word_index = 1;
    words_taken = 0;
    output_index = 0;
    word_pending = 1'b0;
    packet_start = 1'b1;
    previous_config = 1'b0;
    packets_started = 0;
    headers_taken = 0;
    results_taken = 0;
    first_take_cycle = -1;
  endtask

  // Configuration packets at the head of the current case
  function automatic int leading_configs();
    int count;
    bit start;
    count = 0;
    start = 1'b1;
    for (int index = 1; index <= word_count; index++) begin
      if (start) begin
        if (!words[index][63])
          return count;
        count = count + 1;
      end
      start = words[index][64];
    end
    return count;
  endfunction

  function automatic int candidates_in_case();
    int count;
    bit start;
    count = 0;
    start = 1'b1;
    for (int index = 1; index <= word_count; index++) begin
      if (start && !words[index][63])
        count = count + 1;
      start = words[index][64];
    end
    return count;
  endfunction

  // First word of packet number (from 0) of the current case
  function automatic int packet_word(input int number);
    int count;
    bit start;
    count = 0;
    start = 1'b1;
    for (int index = 1; index <= word_count; index++) begin
      if (start) begin
        if (count == number)
          return index;
        count = count + 1;
      end
      start = words[index][64];
    end
    return word_count + 1;
  endfunction

  // Cycles from a packet's header taken to its output taken
  function automatic int latency_of(input int packet);
    return output_cycle[packet] - packet_cycle[packet];
  endfunction

  // DRIVE
  task automatic drive_inputs();
    rst_n = !in_reset;

    if (!word_pending) begin
      if (word_index <= word_count && word_index < word_limit && (in_reset || no_gaps || !chance(gap_percent)))
        word_pending = 1'b1;
    end

    if (word_pending) begin
      cand_valid = 1'b1;
      cand_data = words[word_index][63:0];
      cand_last = words[word_index][64];
    end else begin
      cand_valid = 1'b0;
      if (!hold_data) begin
        cand_data = {draw(), draw()};
        cand_last = draw() % 2 == 1;
      end
    end

    if (hold_output) begin
      fit_ready = 1'b0;
    end else if (burst_left > 0) begin
      fit_ready = 1'b0;
      burst_left = burst_left - 1;
    end else if (stall_percent > 0 && below(256) == 0) begin
      fit_ready = 1'b0;
      burst_left = 8 + below(128);
    end else begin
      fit_ready = !chance(stall_percent);
    end
  endtask

  // OUTPUT CHECK
  task automatic take_output();
    logic [127:0] mask;
    logic [127:0] value;
    mask = outputs[output_index + 1][255:128];
    value = outputs[output_index + 1][127:0];
    if ((fit_data & mask) !== (value & mask)) begin
      mismatches = mismatches + 1;
      complain($sformatf("%s output %0d: got %h expected %h mask %h (differing bits %h)",
                         case_name, output_index, fit_data, value, mask, (fit_data ^ value) & mask));
    end
    output_cycle[output_index] = cycle;
    if (value[127] && windows_waiting > 0) begin
      windows_waiting = windows_waiting - 1;
      window_last_cycle = cycle + WINDOW_AFTER_ECHO;
    end
    if (!value[127]) begin
      results_taken = results_taken + 1;
      if (results_taken == STEADY_FROM)
        steady_cycle = cycle;
      last_result_cycle = cycle;
    end
    output_index = output_index + 1;
  endtask

  // INPUT ACCOUNTING
  task automatic take_word();
    logic [67:0] word;
    word = words[word_index];
    if (packet_start) begin
      // A packet behind a configuration packet waits for every output before the echo.
      if (previous_config && output_index < packets_started - 1)
        complain($sformatf("packet %0d of %s taken while output %0d, ahead of its configuration packet's echo, was not yet taken",
                           packets_started, case_name, output_index));
      previous_config = word[63];
      if (word[63])
        windows_waiting = windows_waiting + 1;
      packet_cycle[packets_started] = cycle;
      packets_started = packets_started + 1;
      if (!word[63]) begin
        headers_taken = headers_taken + 1;
        if (first_header_cycle < 0)
          first_header_cycle = cycle;
      end
    end
    if (first_take_cycle < 0)
      first_take_cycle = cycle;
    last_take_cycle = cycle;
    packet_start = word[64];
    word_index = word_index + 1;
    words_taken = words_taken + 1;
    word_pending = 1'b0;
  endtask

  // SAMPLE
  // Outputs are sampled a little after the inputs change and well before the next edge, so
  // what is seen here is what that edge takes.
  task automatic sample_outputs();
    bit in_fire;
    bit out_fire;

    if (in_reset || quiet_left > 0) begin
      if (reset_checked && (cand_ready !== 1'b0 || fit_valid !== 1'b0)) begin
        string when;
        when = in_reset ? "while rst_n is 0" : "within three cycles after rst_n rose";
        complain($sformatf("cand_ready %b fit_valid %b %s", cand_ready, fit_valid, when));
      end
      if (!in_reset)
        quiet_left = quiet_left - 1;
      reset_checked = 1'b1;
      previous_valid = 1'b0;
      last_progress = cycle;
      return;
    end

    if ($isunknown(cand_ready) || $isunknown(fit_valid))
      complain($sformatf("cand_ready %b fit_valid %b unknown", cand_ready, fit_valid));

    if (previous_valid && !previous_ready) begin
      if (fit_valid !== 1'b1)
        complain("fit_valid fell before its word was taken");
      else if (fit_data !== previous_data)
        complain($sformatf("fit_data changed while waiting: %h became %h", previous_data, fit_data));
    end

    if (fit_valid === 1'b1 && output_index >= output_count)
      complain($sformatf("fit_valid with no output expected, fit_data %h", fit_data));

    out_fire = fit_valid === 1'b1 && fit_ready;
    in_fire = cand_valid && cand_ready === 1'b1;

    if (out_fire && output_index < output_count)
      take_output();
    if (in_fire)
      take_word();
    if (in_fire || out_fire)
      last_progress = cycle;

    previous_valid = fit_valid === 1'b1;
    previous_ready = fit_ready;
    previous_data = fit_data;
  endtask

  // ONE CYCLE
  task automatic step();
    @(posedge clk);
    #(period_ns * 0.75);
    drive_inputs();
    #(period_ns * 0.05);
    sample_outputs();
    cycle = cycle + 1;

    if (errors >= 4 * REPORT_LIMIT)
      finish_fail($sformatf("%0d checks failed, %0d of them output mismatches", errors, mismatches));
    if (hold_output || waiting)
      last_progress = cycle;
    if (cycle - last_progress > PROGRESS_LIMIT)
      finish_fail($sformatf("watchdog: no transfer for %0d cycles, next expected output %0d is %h under mask %h",
                            PROGRESS_LIMIT, output_index, outputs[output_index + 1][127:0],
                            outputs[output_index + 1][255:128]));
    if (cycle > RUN_LIMIT)
      finish_fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
  endtask

  // A reset ends every configuration window in the cycle in which rst_n falls. The case's expected
  // results keep the tables only for a reset outside every window.
  task automatic apply_reset(input int length, input bit inside_expected = 1'b0);
    reset_inside = windows_waiting > 0 || cycle <= window_last_cycle;
    if (reset_inside != inside_expected)
      complain($sformatf("reset %s a configuration window, where %s expects it %s", reset_inside ? "inside" : "outside",
                         case_name, inside_expected ? "inside" : "outside"));
    if (reset_inside)
      window_last_cycle = cycle;
    windows_waiting = 0;
    in_reset = 1'b1;
    repeat (length)
      step();
    in_reset = 1'b0;
    quiet_left = RESET_QUIET_CYCLES;
    rise_cycle = cycle;
  endtask

  task automatic run_to_end();
    while (word_index <= word_count || output_index < output_count)
      step();
    waiting = 1'b1;
    stall_percent = 0;
    burst_left = 0;
    repeat (DRAIN_CYCLES)
      step();
    waiting = 1'b0;
  endtask

  // SCENARIOS
  task automatic run_backpressure();
    int echoes;
    int fill_start;
    int full_cycle;
    int held;
    echoes = leading_configs();
    if (candidates_in_case() <= QUEUE_DEPTH)
      finish_fail($sformatf("case %s has %0d candidates, and the check needs more than %0d",
                            case_name, candidates_in_case(), QUEUE_DEPTH));

    while (output_index < echoes)
      step();

    // A reset after the first words of the first candidate drops that packet, and the next word taken
    // starts a packet again, so the candidate is sent once more from its header.
    word_limit = packet_word(echoes) + CUT_WORDS;
    while (word_index < word_limit)
      step();
    $display("cycle %0d: reset for %0d cycles after %0d words of the first candidate", cycle, RESET_QUIET_CYCLES,
             CUT_WORDS);
    word_index = packet_word(echoes);
    word_limit = MAX_WORDS + 1;
    packet_start = 1'b1;
    packets_started = echoes;
    headers_taken = 0;
    apply_reset(RESET_QUIET_CYCLES);

    hold_output = 1'b1;
    fill_start = cycle;
    while (headers_taken < QUEUE_DEPTH) begin
      step();
      if (cycle - fill_start > FILL_LIMIT)
        finish_fail($sformatf("only %0d candidates taken in %0d cycles with fit_ready low", headers_taken, FILL_LIMIT));
    end
    full_cycle = cycle;
    $display("cycle %0d: %0d candidates taken with fit_ready low", cycle, headers_taken);

    while (cycle - full_cycle < HOLD_CYCLES) begin
      held = headers_taken;
      step();
      if (headers_taken > held)
        complain($sformatf("candidate %0d taken with every slot occupied and fit_ready low", headers_taken));
    end
    if (!word_pending)
      finish_fail("no word was presented at the end of the hold");
    $display("cycle %0d: %0d candidates taken after %0d cycles of hold, fit_ready rises", cycle, headers_taken, HOLD_CYCLES);

    hold_output = 1'b0;
    run_to_end();
  endtask

  task automatic run_workload();
    int steady;
    int whole;
    int longest;
    run_to_end();
    if (results_taken <= STEADY_FROM)
      finish_fail($sformatf("workload gave %0d results, too few for the steady-state figure", results_taken));
    // Steady state: cycles from result 32 to the last result over the results after 32, rounded up.
    steady = (last_result_cycle - steady_cycle + (results_taken - STEADY_FROM) - 1) / (results_taken - STEADY_FROM);
    // Whole run: cycles from the first candidate header taken to the last result, over all results.
    whole = (last_result_cycle - first_header_cycle + results_taken - 1) / results_taken;
    $display("FIGURE cycles_per_candidate %0d", steady);
    $display("FIGURE cycles_per_candidate_whole_run %0d", whole);

    // The longest latency comes once every slot is occupied. Idle candidates give the shortest.
    longest = 0;
    for (int packet = 0; packet < output_index; packet++)
      if (!words[packet_word(packet)][63] && latency_of(packet) > longest)
        longest = latency_of(packet);
    $display("FIGURE latency_cycles_workload %0d", longest);
    $display("FIGURE latency_cycles_max %0d", longest);
  endtask

  // A mid-traffic reset from reset_a into reset_b, with outputs still owed at the reset.
  task automatic run_reset_mid();
    int echoes;
    int target;
    int length;
    echoes = leading_configs();
    while (output_index < echoes)
      step();
    // Sparse candidates keep words going in while results come out. The reset follows at least
    // one result, at the next word taken inside a packet, so it cuts that packet.
    gap_percent = SPARSE_GAP_PERCENT;
    target = echoes + 1 + below(4);
    while (output_index < target)
      step();
    while (packet_start && word_index <= word_count)
      step();
    while (packets_started <= output_index) begin
      step();
      if (output_index >= output_count)
        finish_fail("reset_a ended before its reset point");
    end
    length = 3 + below(8);
    $display("cycle %0d: reset for %0d cycles after %0d words and %0d outputs of %s, %s", cycle, length,
             words_taken, output_index, case_name, packet_start ? "between packets" : "inside a packet");
    switch_case();
    gap_percent = stall_percent;
    apply_reset(length);
    run_to_end();
  endtask

  // A minimum-length reset into reset_min from the random case's traffic.
  task automatic run_reset_min();
    int echoes;
    int delay;
    echoes = leading_configs();
    while (output_index < echoes)
      step();
    delay = below(2048);
    repeat (delay)
      step();
    $display("cycle %0d: reset for %0d cycles, %0d cycles after the configuration echoes, after %0d words and %0d outputs of %s, %s",
             cycle, RESET_QUIET_CYCLES, delay, words_taken, output_index, case_name,
             packet_start ? "between packets" : "inside a packet");
    switch_case();
    apply_reset(RESET_QUIET_CYCLES);
    run_to_end();
  endtask

  // Resets at the points of the case's schedule. Every output ahead of a reset's packet is taken
  // first, and the packet then goes in back to back up to its last word before the reset, with
  // fit_ready low unless the reset counts from its echo. The next word, a header, is presented
  // through the reset.
  task automatic run_reset_points();
    int first;
    int last;
    bit from_echo;
    int delay;
    int length;
    bit in_window;
    int outputs_before;
    int anchor_cycle;
    int target;
    bit gaps_off;
    string where;
    gaps_off = no_gaps;
    for (int index = 1; index <= reset_count; index++) begin
      first = int'(resets[index][79:64]);
      last = int'(resets[index][63:48]);
      from_echo = resets[index][40];
      delay = int'(resets[index][39:32]);
      length = int'(resets[index][31:24]);
      in_window = resets[index][16];
      outputs_before = int'(resets[index][15:0]);

      word_limit = first;
      while (word_index < first || output_index < outputs_before - int'(from_echo))
        step();
      if (output_index != outputs_before - int'(from_echo))
        complain($sformatf("%0d outputs taken ahead of reset %0d, %0d expected", output_index, index,
                           outputs_before - int'(from_echo)));

      no_gaps = 1'b1;
      hold_output = !from_echo;
      word_limit = last + 1;
      while (word_index <= last)
        step();
      no_gaps = gaps_off;
      while (output_index < outputs_before)
        step();
      anchor_cycle = from_echo ? output_cycle[outputs_before - 1] : last_take_cycle;
      target = anchor_cycle + 1 + delay;
      if (cycle > target)
        complain($sformatf("reset %0d due at cycle %0d, already passed", index, target));
      while (cycle < target)
        step();
      if (output_index != outputs_before)
        complain($sformatf("%0d outputs taken before reset %0d, %0d expected", output_index, index, outputs_before));

      where = in_window ? "inside" : "outside";
      if (from_echo)
        $display("cycle %0d: reset %0d for %0d cycles, echo of a configuration packet of %0d words taken at cycle %0d, %s a configuration window",
                 cycle, index, length, last - first + 1, anchor_cycle, where);
      else if (words[first][63])
        $display("cycle %0d: reset %0d for %0d cycles, word %0d of a configuration packet taken at cycle %0d, %s a configuration window",
                 cycle, index, length, last - first, anchor_cycle, where);
      else
        $display("cycle %0d: reset %0d for %0d cycles, word %0d of a candidate packet taken at cycle %0d, %s a configuration window",
                 cycle, index, length, last - first, anchor_cycle, where);
      hold_output = 1'b0;
      word_limit = MAX_WORDS + 1;
      packets_started = output_index;
      packet_start = 1'b1;
      previous_config = 1'b0;
      apply_reset(length, in_window);
    end
    run_to_end();
  endtask

  // The second case of a run follows the first without a reset, with the run's own stalls.
  task automatic run_next_case();
    switch_case();
    stall_percent = stall_setting;
    run_to_end();
  endtask

  // Lane choice seen through latency. A lane fits one candidate at a time, so a candidate given to a
  // busy lane comes out a whole fit after the one ahead of it, and one given to an idle lane comes
  // out about one lone latency after its header.
  task automatic run_lane_choice();
    int lone;
    int spacing;
    int latency;
    switch_case();
    stall_percent = 0;

    // lone long candidate
    word_limit = packet_word(1);
    while (output_index < 1)
      step();
    lone = output_cycle[0] - packet_cycle[0];
    $display("cycle %0d: lone candidate out %0d cycles after its header", cycle, lone);

    // Every lane holds one slot when the fifth candidate arrives, so the tie gives it lane 0, behind the first.
    word_limit = packet_word(6);
    while (output_index < 6)
      step();
    spacing = output_cycle[5] - output_cycle[1];
    $display("cycle %0d: tie, candidate 5 out %0d cycles after candidate 1", cycle, spacing);
    if (spacing < lone / 2)
      complain($sformatf("candidate 5 came out %0d cycles after candidate 1, less than half the lone latency of %0d, so it did not wait for lane 0",
                         spacing, lone));

    // Once the short candidate on lane 0 has left, that lane alone holds no slot.
    word_limit = packet_word(10);
    while (output_index < 7)
      step();
    repeat (SETTLE_CYCLES)
      step();
    word_limit = MAX_WORDS + 1;
    run_to_end();
    latency = output_cycle[10] - packet_cycle[10];
    $display("fewest, candidate 10 out %0d cycles after its header", latency);
    if (latency > lone + lone / 2)
      complain($sformatf("candidate 10 came out %0d cycles after its header, more than 1.5 times the lone latency of %0d, so it waited behind a busy lane",
                         latency, lone));
  endtask

  // Idle latency. Each candidate of the latency case goes in alone once the block has been idle for
  // SETTLE_CYCLES cycles, with fit_ready at 1. The shortest latency of all comes from here, the
  // longest from the workload.
  task automatic run_latency();
    int hits;
    int latency;
    int shortest;
    int longest [0:15];
    load_case("latency");
    restart_stream();
    stall_percent = 0;
    no_gaps = 1'b1;
    shortest = RUN_LIMIT;
    for (int count = 0; count <= 15; count++)
      longest[count] = -1;

    for (int packet = 0; packet_word(packet) <= word_count; packet++) begin
      if (words[packet_word(packet)][63])
        finish_fail($sformatf("packet %0d of %s is not a candidate", packet, case_name));
      word_limit = packet_word(packet + 1);
      while (output_index <= packet)
        step();
      latency = latency_of(packet);
      hits = int'(words[packet_word(packet)][55:52]);
      $display("cycle %0d: idle, candidate %0d, hit count %0d, out %0d cycles after its header", cycle, packet, hits,
               latency);
      if (latency < shortest)
        shortest = latency;
      if (latency > longest[hits])
        longest[hits] = latency;
      repeat (SETTLE_CYCLES)
        step();
    end
    word_limit = MAX_WORDS + 1;
    run_to_end();

    for (int count = 0; count <= 15; count++)
      if (longest[count] >= 0)
        $display("FIGURE latency_cycles_idle_%0d_hits %0d", count, longest[count]);
    $display("FIGURE latency_cycles_min %0d", shortest);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    random_state = {32'h9e3779b9, seed} ^ 64'h5851f42d4c957f2d;

    case (test_name)
      "random": stall_percent = 30;
      "workload", "backpressure", "lane_order", "stream": stall_percent = 0;
      default: stall_percent = 20;
    endcase
    void'($value$plusargs("stall_percent=%d", stall_percent));
    stall_setting = stall_percent;
    gap_percent = stall_percent;
    void'($value$plusargs("gap_percent=%d", gap_percent));
    no_gaps = gap_percent == 0;
    hold_data = test_name == "stream";
    $display("test %s seed %0d stall_percent %0d gap_percent %0d period %0.3f ns", test_name, seed, stall_percent,
             gap_percent, period_ns);

    case (test_name)
      "reset_mid": begin
        load_case("reset_b");
        stash_case();
        load_case("reset_a");
      end
      "reset_min": begin
        load_case("reset_min");
        stash_case();
        load_case("random");
      end
      "random": begin
        load_case("pivot_band");
        stash_case();
        load_case("random");
      end
      "workload": load_case("workload");
      "backpressure": load_case("backpressure");
      "lane_order": begin
        load_case("lane_choice");
        stash_case();
        load_case("lane_order");
      end
      "framing": load_case("framing");
      "stream": load_case("stream");
      "config": begin
        load_case("tables");
        stash_case();
        load_case("config");
      end
      "unconfigured": load_case("unconfigured");
      "pivot_band": load_case("pivot_band");
      "reset_points": begin
        load_case("reset_points");
        load_resets("reset_points");
      end
      default: finish_fail({"unknown test '", test_name, "'"});
    endcase

    // start-up reset
    // rst_n falls before the first clock edge, so the asynchronous resets act on a known edge in
    // four-state simulation too. The unconfigured run takes it through the test bypass, which
    // skips the synchronizer, so its three quiet cycles are not checked.
    test_mode = test_name == "unconfigured";
    #1;
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (START_RESET_CYCLES)
      step();
    in_reset = 1'b0;
    quiet_left = test_mode ? 0 : RESET_QUIET_CYCLES;
    rise_cycle = cycle;
    if (test_mode) begin
      repeat (RESET_QUIET_CYCLES + 1)
        step();
      test_mode = 1'b0;
    end

    case (test_name)
      "backpressure": run_backpressure();
      "workload": run_workload();
      "reset_mid": run_reset_mid();
      "reset_min": run_reset_min();
      "reset_points": run_reset_points();
      "lane_order": begin
        run_to_end();
        run_lane_choice();
        run_latency();
      end
      "config", "random": begin
        run_to_end();
        run_next_case();
      end
      default: run_to_end();
    endcase

    $display("%s: %0d outputs checked, last reset released at cycle %0d, first word taken at cycle %0d, %0d cycles in all",
             case_name, output_index, rise_cycle, first_take_cycle, cycle);
    if (errors > 0)
      finish_fail($sformatf("%0d checks failed, %0d of them output mismatches", errors, mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
