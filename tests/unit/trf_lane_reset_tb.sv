// Lane testbench with resets that fall between clock edges in mid-traffic.
`timescale 1ns / 1ps

module trf_lane_reset_tb;

  localparam int SLOTS = 16;
  localparam int SLOT_WORDS = 32;
  localparam int MAX_CANDIDATES = 256;
  localparam int RESET_CYCLES = 3;          // the minimum length
  localparam int TIMEOUT = 200000;
  localparam realtime HALF_PERIOD = 4.158ns;
  localparam realtime SETTLE = 0.3ns;       // after an edge or the fall of rst_n

  // RESET POINTS
  // Each reset falls a quarter period after a falling edge at which the lane drives its point's output,
  // at the given occurrence since the previous reset.
  localparam int CONTEXT_READ = 0;          // hit_rd_en on a context word
  localparam int HIT_READ = 1;              // hit_rd_en on a hit word
  localparam int WEIGHT_READ = 2;           // wgt_rd_en
  localparam int RESULT_BEAT = 3;           // res_valid
  localparam int JOB_TAKE = 4;              // job_valid and job_ready

  localparam int RESETS = 10;
  localparam int RESET_POINT [RESETS] = '{CONTEXT_READ, HIT_READ, WEIGHT_READ, RESULT_BEAT, JOB_TAKE,
                                          HIT_READ, CONTEXT_READ, WEIGHT_READ, RESULT_BEAT, HIT_READ};
  localparam int RESET_OCCURRENCE [RESETS] = '{2, 7, 30, 1, 5, 1, 3, 1, 3, 40};
  localparam string POINT_NAME [5] = '{"a context read", "a hit read", "a weight read", "a result beat",
                                       "a job offered and ready"};

  logic        clk;
  logic        rst_n;
  logic        job_valid;
  logic        job_ready;
  logic [3:0]  job_slot;
  logic        hit_rd_en;
  logic [8:0]  hit_rd_addr;
  logic [31:0] hit_rd_data;
  logic        wgt_rd_en;
  logic [7:0]  wgt_rd_addr;
  logic [31:0] wgt_rd_data;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;
  logic        res_last;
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
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [31:0]  slot_images [MAX_CANDIDATES * SLOT_WORDS];
  logic [127:0] expected [MAX_CANDIDATES];
  logic [31:0]  count_word [1];
  logic [31:0]  weight_bank [256];
  logic [31:0]  hit_bank [SLOTS * SLOT_WORDS];
  int           candidates;
  string        prefix;

  initial begin
    if (!$value$plusargs("VECTORS=%s", prefix)) begin
      prefix = "build/survivors/vectors/track";
    end
    $readmemh({prefix, "_slots.hex"}, slot_images);
    $readmemh({prefix, "_expected.hex"}, expected);
    $readmemh({prefix, "_count.hex"}, count_word);
    $readmemh({prefix, "_weights.hex"}, weight_bank);
    candidates = int'(count_word[0]);
    if (candidates < 1 || candidates > MAX_CANDIDATES) begin
      $display("BENCH FAIL no vectors under %s", prefix);
      $finish;
    end
  end

  // CLOCK
  int cycle = 0;

  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BANKS
  // Address register, macro and data register, as at the top: the word is on the port three cycles after
  // its address. A cycle without a read gives noise.
  logic        hit_enable_q;
  logic [8:0]  hit_address_q;
  logic [31:0] hit_macro_q;
  logic        weight_enable_q;
  logic [7:0]  weight_address_q;
  logic [31:0] weight_macro_q;

  always @(posedge clk) begin
    hit_enable_q <= hit_rd_en === 1'b1;
    hit_address_q <= hit_rd_addr;
    hit_macro_q <= hit_enable_q ? hit_bank[hit_address_q] : $urandom();
    hit_rd_data <= hit_macro_q;
    weight_enable_q <= wgt_rd_en === 1'b1;
    weight_address_q <= wgt_rd_addr;
    weight_macro_q <= weight_enable_q ? weight_bank[weight_address_q] : $urandom();
    wgt_rd_data <= weight_macro_q;
  end

  // JOBS
  // The list is sent again and again, and from its start after the last reset. The lane's jobs form a ring
  // in job order, which a reset empties.
  int ring [SLOTS];
  int ring_head = 0;
  int ring_count = 0;
  int next_candidate = 0;
  int offered = 0;
  int next_slot = 0;
  int gap = 0;
  int resets_done = 0;

  initial begin
    job_valid = 1'b0;
    job_slot = '0;
  end

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      ring[(ring_head + ring_count) % SLOTS] = offered;
      ring_count++;
      job_valid <= 1'b0;
      gap = $urandom_range(3) == 0 ? $urandom_range(30, 1) : 0;
    end else if (gap != 0) begin
      gap--;
    end else if (!job_valid && rst_n === 1'b1 && ring_count < SLOTS
                 && (resets_done < RESETS || next_candidate < candidates)) begin
      offered = next_candidate % candidates;
      next_candidate++;
      for (int word = 0; word < SLOT_WORDS; word++) begin
        hit_bank[next_slot * SLOT_WORDS + word] = slot_images[offered * SLOT_WORDS + word];
      end
      job_valid <= 1'b1;
      job_slot <= 4'(next_slot);
      next_slot = (next_slot + 1) % SLOTS;
    end
  end

  // RESULTS
  int           errors = 0;
  int           beat = 0;
  int           checked = 0;
  int           checked_since_reset = 0;
  logic [127:0] word;

  initial begin
    res_ready = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_valid && res_ready) begin
      word[32 * beat +: 32] = res_data;
      if (res_last !== (beat == 3)) begin
        $error("res_last %b on beat %0d in cycle %0d", res_last, beat, cycle);
        errors++;
      end
      beat = (beat + 1) % 4;
      if (beat == 0) begin
        if (ring_count == 0) begin
          $error("result %032h in cycle %0d with no job in the lane", word, cycle);
          errors++;
        end else begin
          if (word !== expected[ring[ring_head]]) begin
            $error("candidate %0d: result %032h in cycle %0d, expected %032h",
                   ring[ring_head], word, cycle, expected[ring[ring_head]]);
            errors++;
          end
          ring_head = (ring_head + 1) % SLOTS;
          ring_count--;
          checked++;
          checked_since_reset++;
        end
      end
    end
    res_ready <= $urandom_range(4) != 0;
  end

  // CONTROL OUTPUTS IN RESET
  // rst_n clears every control register as it falls, before any clock edge, so each control output must
  // be 0 shortly after the fall and at every clock edge while rst_n stays 0.
  localparam int CONTROLS = 5;
  localparam string CONTROL_NAME [CONTROLS] = '{"job_ready", "hit_rd_en", "wgt_rd_en", "res_valid",
                                                "res_last"};
  int reset_checks = 0;

  task automatic check_controls(input string moment);
    logic [CONTROLS-1:0] controls;
    controls = {res_last, res_valid, wgt_rd_en, hit_rd_en, job_ready};
    reset_checks++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] !== 1'b0) begin
        $error("%s is %b while rst_n is 0, %s, cycle %0d", CONTROL_NAME[index], controls[index], moment, cycle);
        errors++;
      end
    end
  endtask

  always @(negedge rst_n) begin
    #SETTLE;
    check_controls("0.3 ns after it falls");
  end

  always @(clk) begin
    #SETTLE;
    if (rst_n === 1'b0) begin
      check_controls("after a clock edge");
    end
  end

  // RESETS
  // The start-up reset falls from an unknown level before the first clock edge.
  int occurrences = 0;
  int jobs_lost = 0;

  initial begin
    rst_n = 1'bx;
    #1ns;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
  end

  function automatic logic at_point(input int point);
    case (point)
      CONTEXT_READ: return hit_rd_en === 1'b1 && hit_rd_addr[4:0] < 5'd8;
      HIT_READ: return hit_rd_en === 1'b1 && hit_rd_addr[4:0] >= 5'd8;
      WEIGHT_READ: return wgt_rd_en === 1'b1;
      RESULT_BEAT: return res_valid === 1'b1;
      default: return job_valid === 1'b1 && job_ready === 1'b1;
    endcase
  endfunction

  // A point counts once the first job taken after the previous reset has given its result, so that each
  // reset also checks the job offered through the one before it.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && resets_done < RESETS && checked_since_reset > 0 && at_point(RESET_POINT[resets_done])) begin
      occurrences++;
      if (occurrences == RESET_OCCURRENCE[resets_done]) begin
        #(HALF_PERIOD / 2);
        rst_n = 1'b0;
        $display("reset %0d in cycle %0d, at %s, %0d jobs in the lane, %0d beats of a result taken",
                 resets_done, cycle, POINT_NAME[RESET_POINT[resets_done]], ring_count, beat);
        jobs_lost += ring_count;
        ring_count = 0;
        beat = 0;
        resets_done++;
        occurrences = 0;
        if (resets_done == RESETS) begin
          next_candidate = 0;
        end
        repeat (RESET_CYCLES) @(posedge clk);
        #1ns;
        rst_n = 1'b1;
        checked_since_reset = 0;
      end
    end
  end

  // END
  initial begin
    wait (rst_n === 1'b1);
    while (cycle < TIMEOUT
           && !(resets_done == RESETS && next_candidate >= candidates && ring_count == 0 && !job_valid)) begin
      @(posedge clk);
    end
    if (resets_done < RESETS) begin
      $error("time-out in cycle %0d with %0d of %0d resets", cycle, resets_done, RESETS);
      errors++;
    end else if (cycle >= TIMEOUT) begin
      $error("time-out in cycle %0d with %0d results after the last reset", cycle, checked_since_reset);
      errors++;
    end
    $display("%0d resets, control outputs checked %0d times in reset, %0d results checked (%0d after the last reset), %0d jobs dropped by resets",
             resets_done, reset_checks, checked, checked_since_reset, jobs_lost);
    if (errors == 0 && resets_done == RESETS && checked_since_reset >= candidates) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
