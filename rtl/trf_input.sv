// Input buffer and packet parser of the candidate stream.
module trf_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,
  input  logic        cand_last,
  input  logic        slot_free,
  input  logic        echo_load,
  output logic        event_valid,
  input  logic        event_ready,
  output logic        event_start,
  output logic        event_hit,
  output logic        event_end,
  output logic        event_config_start,
  output logic        event_config_data,
  output logic        event_config_end,
  output logic [63:0] event_data
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] PARAMS = 2'd1;
  localparam logic [1:0] HITS   = 2'd2;
  localparam logic [1:0] CONFIG = 2'd3;

  // PIN REGISTERS
  logic        pin_valid_q;
  logic        pin_taken_q;
  logic        ready_q;
  logic [63:0] pin_data_q;
  logic        pin_last_q;
  logic        push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_taken_q <= 1'b0;
    end else begin
      pin_valid_q <= cand_valid;
      pin_taken_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= cand_data;
    pin_last_q <= cand_last;
  end

  assign push       = pin_valid_q && pin_taken_q;
  assign cand_ready = ready_q;

  // WORD BUFFER
  logic [64:0] word_q [4];
  logic [1:0]  write_index_q;
  logic [1:0]  read_index_q;
  logic [2:0]  fill_q;
  logic [2:0]  fill_next;
  logic        pop;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;

  assign fill_next  = fill_q + {2'b0, push} - {2'b0, pop};
  assign head_data  = word_q[read_index_q][63:0];
  assign head_last  = word_q[read_index_q][64];
  assign head_valid = fill_q != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= 2'd0;
      read_index_q  <= 2'd0;
      fill_q        <= 3'd0;
    end else begin
      write_index_q <= write_index_q + {1'b0, push};
      read_index_q  <= read_index_q + {1'b0, pop};
      fill_q        <= fill_next;
`ifndef SYNTHESIS
      assert (!(push && !pop && fill_q == 3'd4)) else $error("input buffer overflow");
`endif
    end
  end

  // PACKET BOUNDARIES
  // Candidates are counted from the buffer's input, so a header still in the buffer or the parser holds a slot.
  logic       start_q;
  logic [6:0] occupied_q;
  logic       full_q;           // 64 occupied
  logic       one_left_q;       // 63 occupied
  logic [6:0] occupied_next;
  logic       config_wait_q;
  logic       header_push;
  logic       candidate_push;
  logic       config_push;
  logic       start_next;
  logic       config_wait_next;
  logic       count_up;
  logic       count_not_down;
  logic       full_next;
  logic       boundary_hold;
  logic       ready_next;

  assign header_push      = push && start_q;
  assign candidate_push   = header_push && !pin_data_q[63];
  assign config_push      = header_push && pin_data_q[63];
  assign start_next       = push ? pin_last_q : start_q;
  assign config_wait_next = config_push || (config_wait_q && !echo_load);

  // 64 occupied after this edge, from registered flags to keep the counter's adder out of the ready path
  assign occupied_next  = occupied_q + {6'd0, candidate_push} - {6'd0, slot_free};
  assign count_up       = candidate_push && !slot_free;
  assign count_not_down = candidate_push || !slot_free;
  assign full_next      = (full_q && count_not_down) || (one_left_q && count_up);

  // Ready is set one cycle ahead, so a word may be in flight while it is computed. That word can be a
  // one-word configuration packet or the last word of the 64th candidate, so with ready at 1 the hold
  // applies at any possible boundary, and the word after a header always waits a cycle.
  assign boundary_hold = ready_q ? start_next || full_next || config_wait_next
                                 : start_next && (full_next || config_wait_next);

  // The buffer leaves room for the word in the pin register and one more.
  assign ready_next = (fill_next + {2'b0, ready_q} <= 3'd3) && !boundary_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q       <= 1'b1;
      occupied_q    <= 7'd0;
      full_q        <= 1'b0;
      one_left_q    <= 1'b0;
      config_wait_q <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      start_q       <= start_next;
      occupied_q    <= occupied_next;
      full_q        <= occupied_next == 7'd64;
      one_left_q    <= occupied_next == 7'd63;
      config_wait_q <= config_wait_next;
      ready_q       <= ready_next;
`ifndef SYNTHESIS
      assert (!(count_up && occupied_q == 7'd64)) else $error("more than 64 candidates taken");
      assert (!(!count_not_down && occupied_q == 7'd0)) else $error("slot freed with no candidate taken");
`endif
    end
  end

  // The buffer's clock runs only in a cycle that pushes a word.
  logic word_clk;

  trf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word_q[write_index_q] <= {pin_last_q, pin_data_q};


  // PARSER STATE
  logic [1:0]  state_q;
  logic        end_pending_q;
  logic        end_config_q;
  logic [15:0] id_q;
  logic [3:0]  flags_q;
  logic [3:0]  count_q;
  logic [3:0]  limit_q;
  logic [4:0]  received_q;
  logic [3:0]  stored_q;
  logic        advance;
  logic        event_in_ready;

  logic [1:0]  state_next;
  logic        end_pending_next;
  logic        end_config_next;
  logic [4:0]  received_next;
  logic [3:0]  stored_next;
  logic        emit_start;
  logic        emit_hit;
  logic        emit_end;
  logic        emit_config_start;
  logic        emit_config_data;
  logic        emit_config_end;
  logic [63:0] emit_data;
  logic        header_config;
  logic [3:0]  header_count;
  logic [25:0] context_word;


  assign advance       = event_in_ready;
  assign pop           = advance && !end_pending_q && head_valid;
  assign header_config = head_data[63];
  assign header_count  = head_data[55:52];

  // Context word 0 of the slot, sent only from a pending end
  assign context_word = {count_q > 4'd8, received_q != {1'b0, count_q}, stored_q, flags_q, id_q};

  // WORD DECODE
  always_comb begin
    state_next        = state_q;
    end_pending_next  = end_pending_q;
    end_config_next   = end_config_q;
    received_next     = received_q;
    stored_next       = stored_q;
    emit_start        = 1'b0;
    emit_hit          = 1'b0;
    emit_end          = 1'b0;
    emit_config_start = 1'b0;
    emit_config_data  = 1'b0;
    emit_config_end   = 1'b0;
    emit_data         = head_data;

    if (advance && end_pending_q) begin
      end_pending_next = 1'b0;
      emit_end         = !end_config_q;
      emit_config_end  = end_config_q;
    end else if (pop) begin
      case (state_q)
        HEADER: begin
          if (header_config) begin
            emit_config_start = 1'b1;
            end_pending_next  = head_last;
            end_config_next   = 1'b1;
            state_next        = head_last ? HEADER : CONFIG;
          end else begin
            received_next    = 5'd0;
            stored_next      = 4'd0;
            end_config_next  = 1'b0;
            // a header alone is a candidate with parameters 0
            emit_start       = head_last;
            emit_data        = 64'd0;
            end_pending_next = head_last;
            state_next       = head_last ? HEADER : PARAMS;
          end
        end
        PARAMS: begin
          emit_start       = 1'b1;
          end_pending_next = head_last;
          state_next       = head_last ? HEADER : HITS;
        end
        HITS: begin
          received_next = received_q + {4'd0, received_q != 5'd16};
          end_pending_next = head_last;
          if (stored_q < limit_q) begin
            emit_hit    = 1'b1;
            stored_next = stored_q + 4'd1;
          end
          state_next = head_last ? HEADER : HITS;
        end
        default: begin
          emit_config_data = 1'b1;
          end_pending_next = head_last;
          state_next       = head_last ? HEADER : CONFIG;
        end
      endcase
    end

    if (emit_end)
      emit_data = {38'd0, context_word};
  end

  // PARSER REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= HEADER;
      end_pending_q <= 1'b0;
      end_config_q  <= 1'b0;
      count_q       <= 4'd0;
      limit_q       <= 4'd0;
      received_q    <= 5'd0;
      stored_q      <= 4'd0;
    end else begin
      state_q       <= state_next;
      end_pending_q <= end_pending_next;
      end_config_q  <= end_config_next;
      received_q    <= received_next;
      stored_q      <= stored_next;
      if (pop && state_q == HEADER && !header_config) begin
        count_q <= header_count;
        limit_q <= header_count > 4'd8 ? 4'd8 : header_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && state_q == HEADER && !header_config) begin
      id_q    <= head_data[15:0];
      flags_q <= head_data[51:48];
    end
  end

  // EVENT BUFFER
  // A registered ready keeps the consumers' acceptance out of the parser's paths.
  logic       emit_any;
  logic [5:0] event_kind;

  assign emit_any = emit_start || emit_hit || emit_end || emit_config_start || emit_config_data || emit_config_end;

  // Every event comes from a pending end or a buffered word.
  logic event_early;

  assign event_early = end_pending_q || fill_q != 3'd0;

  trf_skid_buffer #(
    .WIDTH     (70),
    .GATE_DATA (1'b1)
  ) u_event (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (emit_any),
    .in_early  (event_early),
    .in_ready  (event_in_ready),
    .in_data   ({emit_start, emit_hit, emit_end, emit_config_start, emit_config_data, emit_config_end, emit_data}),
    .out_valid (event_valid),
    .out_ready (event_ready),
    .out_data  ({event_kind, event_data})
  );

  assign event_start        = event_kind[5];
  assign event_hit          = event_kind[4];
  assign event_end          = event_kind[3];
  assign event_config_start = event_kind[2];
  assign event_config_data  = event_kind[1];
  assign event_config_end   = event_kind[0];

endmodule
