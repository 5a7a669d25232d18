`timescale 1ns / 1ps

// Self-checking testbench of one lane against the reference model's vectors.
module trf_lane_tb;

  parameter int COLUMNS = 5;

  localparam int SLOTS = 16;
  localparam int SLOT_WORDS = 32;
  localparam int MAX_CANDIDATES = 256;
  localparam int QUIET = 4;                 // candidates at each end run without stalls
  localparam int TIMEOUT = 400000;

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

  // DESIGN
  trf_lane #(
    .COLUMNS (COLUMNS)
  ) dut (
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
      prefix = "build/lane/vectors/track";
    end
    $readmemh({prefix, "_slots.hex"}, slot_images);
    $readmemh({prefix, "_expected.hex"}, expected);
    $readmemh({prefix, "_count.hex"}, count_word);
    $readmemh({prefix, "_weights.hex"}, weight_bank);
    candidates = int'(count_word[0]);
    if (candidates < 1 || candidates > MAX_CANDIDATES) begin
      $fatal(1, "no vectors under %s", prefix);
    end
  end

  // CLOCK AND RESET
  int cycle;

  initial begin
    clk = 1'b0;
    forever #4.158 clk = !clk;
  end

  // With +RESET_AT=N the reset is asserted again for its minimum length of
  // three cycles in cycle N, and the whole list is sent again after it.
  int reset_at;

  initial begin
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    if ($value$plusargs("RESET_AT=%d", reset_at)) begin
      while (cycle < reset_at) begin
        @(posedge clk);
      end
      $display("reset in cycle %0d, with %0d jobs taken and %0d results in", cycle, dispatched, received);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BANKS
  // Address register, macro input latch and data register, as at the top:
  // the word is on the port three cycles after its address.
  logic        hit_enable_q;
  logic [8:0]  hit_address_q;
  logic [31:0] hit_macro_q;
  logic        weight_enable_q;
  logic [7:0]  weight_address_q;
  logic [31:0] weight_macro_q;

  always_ff @(posedge clk) begin
    hit_enable_q <= hit_rd_en;
    hit_address_q <= hit_rd_addr;
    hit_macro_q <= hit_enable_q ? hit_bank[hit_address_q] : $urandom();
    hit_rd_data <= hit_macro_q;
    weight_enable_q <= wgt_rd_en;
    weight_address_q <= wgt_rd_addr;
    weight_macro_q <= weight_enable_q ? weight_bank[weight_address_q] : $urandom();
    wgt_rd_data <= weight_macro_q;
  end

  // JOBS
  // Candidate i goes to slot i mod 16 once the result of candidate i - 16 is in.
  int dispatched;
  int received;
  int job_cycle [MAX_CANDIDATES];
  int result_cycle [MAX_CANDIDATES];
  int hits [MAX_CANDIDATES];

  function automatic logic quiet(input int index);
    return index < QUIET || index >= candidates - QUIET;
  endfunction

  int gap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatched <= 0;
      gap <= 0;
      job_valid <= 1'b0;
      job_slot <= '0;
    end else if (job_valid) begin
      if (job_ready) begin
        job_cycle[dispatched] <= cycle;
        dispatched <= dispatched + 1;
        job_valid <= 1'b0;
        gap <= !quiet(dispatched + 1) && $urandom_range(3) == 0 ? $urandom_range(40, 1) : 0;
      end
    end else if (gap != 0) begin
      gap <= gap - 1;
    end else if (dispatched < candidates && dispatched - received < SLOTS) begin
      for (int word = 0; word < SLOT_WORDS; word++) begin
        hit_bank[(dispatched % SLOTS) * SLOT_WORDS + word] <= slot_images[dispatched * SLOT_WORDS + word];
      end
      hits[dispatched] <= int'(slot_images[dispatched * SLOT_WORDS][23:20]);
      job_valid <= 1'b1;
      job_slot <= 4'(dispatched % SLOTS);
    end
  end

  // RESULTS
  int           beat;
  int           passed;
  int           failed;
  logic [127:0] word;

  initial begin
    passed = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      received = 0;
      beat = 0;
      res_ready <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        word[32*beat +: 32] = res_data;
        if (res_last != (beat == 3)) begin
          $error("candidate %0d: res_last %0b on beat %0d", received, res_last, beat);
          failed++;
        end
        beat = (beat + 1) % 4;
        if (beat == 0) begin
          result_cycle[received] = cycle;
          if (word !== expected[received]) begin
            $error("candidate %0d (%0d hits): result %032h, expected %032h",
                   received, hits[received], word, expected[received]);
            failed++;
          end else begin
            passed++;
          end
          $display("candidate %0d hits %0d: job to result %0d cycles, since previous result %0d",
                   received, hits[received], cycle - job_cycle[received],
                   received == 0 ? 0 : cycle - result_cycle[received - 1]);
          received++;
        end
      end
      res_ready <= quiet(received) ? 1'b1 : $urandom_range(4) != 0;
    end
  end

  // END
  initial begin
    @(posedge rst_n);
    while (received < candidates && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    if (received < candidates) begin
      $error("time-out with %0d of %0d results", received, candidates);
      failed++;
    end
    $display("back-to-back 8, 0, 1, 6 hits: results at %0d, %0d, %0d, %0d cycles after the first job",
             result_cycle[0] - job_cycle[0], result_cycle[1] - job_cycle[0],
             result_cycle[2] - job_cycle[0], result_cycle[3] - job_cycle[0]);
    $display("last %0d candidates: %0d cycles between results", QUIET,
             (result_cycle[candidates-1] - result_cycle[candidates-QUIET]) / (QUIET - 1));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
