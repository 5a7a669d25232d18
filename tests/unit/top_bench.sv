// Unit testbench of the top level's own units, with the lanes in place.
`timescale 1ns / 1ps

module top_bench;

  // CLOCK AND PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [63:0]  cand_data = '0;
  logic         cand_last = 1'b0;
  logic         fit_valid;
  logic         fit_ready = 1'b0;
  logic [127:0] fit_data;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_out;

  always #4.158 clk = !clk;

  trf_top u_top (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_last  (cand_last),
    .fit_valid  (fit_valid),
    .fit_ready  (fit_ready),
    .fit_data   (fit_data),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // EXPECTED WORDS
  typedef struct {
    bit           echo;
    logic [127:0] echo_word;
    logic [15:0]  id;
    logic [3:0]   flags;
    bit           framing;
    bit           above_eight;
    int           stored;
    logic [31:0]  slot [32];
  } packet_t;

  packet_t      expected [$];
  packet_t      candidate_by_id [int];
  logic [127:0] lane_result_by_id [int];
  logic [63:0]  send_word [$];
  bit           send_last [$];
  logic [31:0]  geometry0 [512];
  logic [31:0]  geometry1 [512];
  logic [31:0]  weight [256];
  int           errors = 0;
  int           results_checked = 0;
  int           echoes_checked = 0;
  int           slots_checked = 0;
  int           valid_percent = 100;
  int           ready_percent = 100;
  bit           hold_output = 1'b0;
  int           next_id = 1;
  int           lane_jobs [4];

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // PACKET BUILDERS
  task automatic add_word(input logic [63:0] word, input bit last);
    send_word.push_back(word);
    send_last.push_back(last);
  endtask

  task automatic add_config(input bit target, input int start, input int words);
    packet_t     packet;
    logic [63:0] header;
    logic [63:0] data;
    int          address;
    int          id;
    id = next_id++;
    header = {$urandom, $urandom};
    header[63] = 1'b1;
    header[56] = target;
    header[24:16] = start;
    header[15:0] = id;
    add_word(header, words == 0);
    address = target ? start % 256 : start % 512;
    for (int i = 0; i < words; i++) begin
      data = {$urandom, $urandom};
      add_word(data, i == words - 1);
      if (target) begin
        weight[address % 256] = data[31:0];
      end else begin
        geometry0[address % 512] = data[31:0];
        geometry1[address % 512] = data[63:32];
      end
      address++;
    end
    packet = '{default: '0};
    packet.echo = 1'b1;
    packet.echo_word[127] = 1'b1;
    packet.echo_word[79:64] = id;
    packet.echo_word[41:32] = words > 1023 ? 1023 : words;
    packet.echo_word[16] = target;
    packet.echo_word[8:0] = target ? start % 256 : start % 512;
    expected.push_back(packet);
  endtask

  // hits_sent words follow the header; header_only ends the packet on word 0
  task automatic add_candidate(input int count, input int hits_sent, input bit header_only);
    packet_t     packet;
    logic [63:0] header;
    logic [63:0] params;
    logic [63:0] hit;
    int          limit;
    packet = '{default: '0};
    packet.id = next_id++;
    packet.flags = $urandom;
    header = {$urandom, $urandom};
    header[63] = 1'b0;
    header[55:52] = count;
    header[51:48] = packet.flags;
    header[15:0] = packet.id;
    params = header_only ? 64'd0 : {$urandom, $urandom};
    if (header_only)
      hits_sent = 0;
    limit = count < 8 ? count : 8;
    packet.stored = hits_sent < limit ? hits_sent : limit;
    packet.framing = hits_sent != count;
    packet.above_eight = count > 8;
    packet.slot[0] = {6'd0, packet.above_eight, packet.framing, 4'(packet.stored), packet.flags, packet.id};
    packet.slot[1] = params[31:0];
    packet.slot[2] = params[63:32];
    add_word(header, header_only);
    if (!header_only)
      add_word(params, hits_sent == 0);
    for (int j = 0; j < hits_sent; j++) begin
      hit = {$urandom, $urandom};
      if (j < packet.stored) begin
        packet.slot[8 + 3 * j] = {hit[47:32], hit[31:16]};
        packet.slot[9 + 3 * j] = geometry0[hit[8:0]];
        packet.slot[10 + 3 * j] = geometry1[hit[8:0]];
      end
      add_word(hit, j == hits_sent - 1);
    end
    candidate_by_id[packet.id] = packet;
    expected.push_back(packet);
  endtask

  task automatic add_random_candidate();
    int choice;
    int count;
    choice = $urandom_range(0, 9);
    count = $urandom_range(0, 8);
    if (choice == 0)
      add_candidate($urandom_range(0, 15), 0, 1'b1);
    else if (choice == 1)
      add_candidate(count, $urandom_range(0, 12), 1'b0);
    else if (choice == 2)
      add_candidate($urandom_range(9, 15), $urandom_range(0, 16), 1'b0);
    else
      add_candidate(count, count, 1'b0);
  endtask

  // INPUT DRIVER
  always @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      if (cand_valid && cand_ready) begin
        void'(send_word.pop_front());
        void'(send_last.pop_front());
      end
      if (!cand_valid || cand_ready) begin
        if (send_word.size() != 0 && $urandom_range(0, 99) < valid_percent) begin
          cand_valid <= 1'b1;
          cand_data  <= send_word[0];
          cand_last  <= send_last[0];
        end else begin
          cand_valid <= 1'b0;
          cand_data  <= {$urandom, $urandom};
        end
      end
    end
  end

  always @(posedge clk)
    fit_ready <= !hold_output && $urandom_range(0, 99) < ready_percent;

  // OUTPUT CHECKS
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [127:0] last_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (last_valid && !last_ready && (!fit_valid || fit_data !== last_data))
        fail("fit word changed or withdrawn before it was taken");
      if (fit_valid && fit_ready)
        check_output(fit_data);
    end
    last_valid <= fit_valid && rst_n;
    last_ready <= fit_ready;
    last_data  <= fit_data;
  end

  task automatic check_output(input logic [127:0] word);
    packet_t packet;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected fit word %h", word));
      return;
    end
    packet = expected.pop_front();
    if (packet.echo) begin
      echoes_checked++;
      if (word !== packet.echo_word)
        fail($sformatf("echo %h, expected %h", word, packet.echo_word));
      return;
    end
    results_checked++;
    if (word[127] !== 1'b0 || word[79:64] !== packet.id || word[123:120] !== packet.flags
        || word[124] !== packet.framing || word[125] !== packet.above_eight)
      fail($sformatf("result %h for candidate %0d: id, flags or framing differ", word, packet.id));
    else if (!lane_result_by_id.exists(packet.id))
      fail($sformatf("result of candidate %0d was never returned by a lane", packet.id));
    else if (word !== lane_result_by_id[packet.id])
      fail($sformatf("result %h of candidate %0d differs from the lane's %h", word, packet.id, lane_result_by_id[packet.id]));
  endtask

  // PACKET BOUNDARY CHECKS
  // A packet may start only with fewer than 64 candidates holding slots and no configuration echo owed.
  bit port_start = 1'b1;
  int port_occupied = 0;
  bit port_config_wait = 1'b0;
  int port_headers = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_start = 1'b1;
      port_occupied = 0;
      port_config_wait = 1'b0;
    end else begin
      if (fit_valid && fit_data[127])
        port_config_wait = 1'b0;
      if (fit_valid && fit_ready && !fit_data[127])
        port_occupied--;
      if (cand_valid && cand_ready) begin
        if (port_start) begin
          if (port_occupied >= 64)
            fail($sformatf("packet taken with %0d candidates holding slots", port_occupied));
          if (port_config_wait)
            fail("packet taken before the configuration echo ahead of it was presented");
          if (cand_data[63]) begin
            port_config_wait = 1'b1;
          end else begin
            port_occupied++;
            port_headers++;
          end
        end
        port_start = cand_last;
      end
    end
  end

  // LANE MONITORS
  logic [127:0] assembly [4];
  int           beats [4];
  int           last_slot [4];

  function automatic logic [31:0] bank_word(input int lane, input int address);
    case (lane)
      0: return u_top.u_hit_bank0.u_macro.mem[address];
      1: return u_top.u_hit_bank1.u_macro.mem[address];
      2: return u_top.u_hit_bank2.u_macro.mem[address];
      default: return u_top.u_hit_bank3.u_macro.mem[address];
    endcase
  endfunction

  task automatic check_slot(input int lane, input int slot);
    logic [31:0] context_word;
    packet_t     packet;
    int          id;
    slots_checked++;
    lane_jobs[lane]++;
    if (last_slot[lane] >= 0 && slot != (last_slot[lane] + 1) % 16)
      fail($sformatf("lane %0d job on slot %0d after slot %0d", lane, slot, last_slot[lane]));
    last_slot[lane] = slot;
    context_word = bank_word(lane, 32 * slot);
    id = context_word[15:0];
    if (!candidate_by_id.exists(id)) begin
      fail($sformatf("lane %0d slot %0d holds unknown candidate %0d", lane, slot, id));
      return;
    end
    packet = candidate_by_id[id];
    for (int word = 0; word < 8 + 3 * packet.stored; word++) begin
      if (word >= 3 && word < 8)
        continue;
      if (bank_word(lane, 32 * slot + word) !== packet.slot[word])
        fail($sformatf("lane %0d slot %0d word %0d is %h, expected %h", lane, slot, word,
                       bank_word(lane, 32 * slot + word), packet.slot[word]));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (u_top.job_valid[lane] && u_top.job_ready[lane])
          check_slot(lane, u_top.job_slot[lane]);
        if (u_top.res_valid[lane] && u_top.res_ready[lane]) begin
          assembly[lane] = {u_top.res_data[lane], assembly[lane][127:32]};
          beats[lane]++;
          if (u_top.res_last[lane]) begin
            if (beats[lane] != 4)
              fail($sformatf("lane %0d result of %0d beats", lane, beats[lane]));
            lane_result_by_id[assembly[lane][79:64]] = assembly[lane];
            beats[lane] = 0;
          end
        end
      end
    end
  end

  // RESET CHECKS
  int since_release = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      since_release <= 0;
    else if (since_release < 100)
      since_release <= since_release + 1;
  end

  always @(negedge clk) begin
    if ((!rst_n || since_release <= 3) && !test_mode && (cand_ready !== 1'b0 || fit_valid !== 1'b0))
      fail($sformatf("cand_ready %b or fit_valid %b during reset, %0d cycles after release", cand_ready, fit_valid, since_release));
    if (rst_n && since_release == 4 && cand_ready !== 1'b1)
      fail("cand_ready not 1 in the fourth cycle after release");
  end

  // Reset asserted and released at random points inside a cycle
  task automatic apply_reset(input int cycles);
    #($urandom_range(0, 8000) / 1000.0);
    rst_n = 1'b0;
    send_word.delete();
    send_last.delete();
    expected.delete();
    candidate_by_id.delete();
    lane_result_by_id.delete();
    for (int lane = 0; lane < 4; lane++) begin
      beats[lane] = 0;
      last_slot[lane] = -1;
    end
    repeat (cycles) @(posedge clk);
    #($urandom_range(500, 7500) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || send_word.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("time-out with %0d words expected and %0d to send", expected.size(), send_word.size()));
    repeat (5) @(posedge clk);
  endtask

  // SCENARIOS
  int stalled;
  int headers_before;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      last_slot[lane] = -1;
      lane_jobs[lane] = 0;
      beats[lane] = 0;
    end

    // test_mode hands rst_n straight to every reset net
    test_mode = 1'b1;
    #20;
    if (u_top.reset_n !== 5'b00000)
      fail("reset nets not low with test_mode and rst_n low");
    rst_n = 1'b1;
    #1;
    if (u_top.reset_n !== 5'b11111)
      fail("reset nets not following rst_n with test_mode");
    rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    apply_reset(3);

    // tables, with wrapping and empty packets
    add_config(1'b0, 0, 512);
    add_config(1'b1, 200, 256);
    add_config(1'b0, 510, 4);
    add_config(1'b1, 254, 5);
    add_config(1'b0, 7, 0);
    add_config(1'b1, 300, 1);
    drain(5000);

    // framing cases
    add_candidate(0, 0, 1'b1);
    add_candidate(3, 0, 1'b1);
    add_candidate(2, 0, 1'b0);
    add_candidate(0, 0, 1'b0);
    add_candidate(8, 10, 1'b0);
    add_candidate(5, 3, 1'b0);
    add_candidate(12, 12, 1'b0);
    add_candidate(12, 9, 1'b0);
    add_candidate(15, 2, 1'b0);
    add_candidate(4, 6, 1'b0);
    drain(5000);

    // random traffic with gaps on both sides
    valid_percent = 70;
    ready_percent = 60;
    for (int i = 0; i < 200; i++)
      add_random_candidate();
    drain(100000);

    // back-to-back eight-hit packets with cand_valid held at 1
    valid_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < 40; i++)
      add_candidate(8, 8, 1'b0);
    drain(100000);

    // results held until 64 candidates hold slots
    hold_output = 1'b1;
    repeat (2) @(posedge clk);
    headers_before = port_headers;
    for (int i = 0; i < 80; i++)
      add_random_candidate();
    stalled = 0;
    while (stalled < 300) begin
      @(posedge clk);
      stalled = cand_ready ? 0 : stalled + 1;
    end
    if (port_headers - headers_before != 64)
      fail($sformatf("%0d candidate headers taken with output held, expected 64", port_headers - headers_before));
    if (u_top.u_input.occupied_q != 64)
      fail($sformatf("input counts %0d occupied slots with output held, expected 64", u_top.u_input.occupied_q));
    if (u_top.u_collector.count_q + u_top.fit_valid + !u_top.u_collector.u_output.in_ready != 64)
      fail($sformatf("order queue holds %0d besides the output stage with output held", u_top.u_collector.count_q));
    hold_output = 1'b0;
    drain(100000);

    // a table rewrite between candidates
    valid_percent = 80;
    ready_percent = 70;
    for (int i = 0; i < 20; i++)
      add_random_candidate();
    add_config(1'b0, 0, 512);
    for (int i = 0; i < 20; i++)
      add_random_candidate();
    add_config(1'b1, 0, 256);
    for (int i = 0; i < 20; i++)
      add_random_candidate();
    drain(100000);

    // a long packet saturates the echo count
    add_config(1'b0, 100, 1030);
    drain(10000);

    // resets of the minimum length in mid-traffic, words offered in the first cycle after
    for (int round = 0; round < 6; round++) begin
      valid_percent = 100;
      for (int i = 0; i < 30; i++)
        add_random_candidate();
      repeat ($urandom_range(20, 400)) @(posedge clk);
      apply_reset(3);
      for (int i = 0; i < 10; i++)
        add_random_candidate();
      drain(100000);
    end

    $display("top_bench: %0d results, %0d echoes, %0d slots checked; jobs per lane %0d %0d %0d %0d",
             results_checked, echoes_checked, slots_checked, lane_jobs[0], lane_jobs[1], lane_jobs[2], lane_jobs[3]);
    if (errors == 0)
      $display("top_bench: PASS");
    else
      $fatal(1, "top_bench: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
