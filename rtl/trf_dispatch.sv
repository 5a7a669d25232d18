// Dispatcher that expands candidates into the hit banks of the least-loaded lane.
module trf_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic        event_start,
  input  logic        event_hit,
  input  logic        event_end,
  input  logic [63:0] event_data,
  output logic        dispatch_ready,
  input  logic        config_busy,
  output logic        idle,
  input  logic        free_valid,
  input  logic [1:0]  free_lane,
  output logic        push_valid,
  output logic [1:0]  push_lane,
  output logic        geo0_select_n,
  output logic [8:0]  geo0_address,
  input  logic [31:0] geo0_read_data,
  output logic        geo1_select_n,
  output logic [8:0]  geo1_address,
  input  logic [31:0] geo1_read_data,
  output logic [3:0]  hit_write_enable,
  output logic [8:0]  hit_write_address,
  output logic [31:0] hit_write_data,
  output logic [3:0]  job_fill
);

  // LANE CHOICE
  // The choice is registered from the occupancy. Events are three cycles apart, so it always counts the last
  // candidate placed, and a slot freed in the cycle before counts one cycle later.
  logic [4:0] occupancy_q [4];
  logic [3:0] slot_pointer_q [4];
  logic [1:0] pair_low;
  logic [1:0] pair_high;
  logic [1:0] best_next;
  logic [1:0] best_lane_q;
  logic       all_full_q;

  assign pair_low  = occupancy_q[0] <= occupancy_q[1] ? 2'd0 : 2'd1;
  assign pair_high = occupancy_q[2] <= occupancy_q[3] ? 2'd2 : 2'd3;
  assign best_next = occupancy_q[pair_low] <= occupancy_q[pair_high] ? pair_low : pair_high;

  // ACCEPTANCE
  logic       candidate_event;
  logic       accept;
  logic [1:0] gap_q;
  logic [6:1] accepted_q;

  // Events are taken at most every third cycle, the length of one hit's writes.
  assign candidate_event = event_start || event_hit || event_end;
  assign dispatch_ready  = gap_q == 2'd0 && !(event_start && (all_full_q || config_busy));
  assign accept          = event_valid && candidate_event && dispatch_ready;
  assign push_valid      = accept && event_start;
  assign push_lane       = best_lane_q;
  assign idle            = accepted_q == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q      <= 2'd0;
      accepted_q <= 6'd0;
    end else begin
      gap_q      <= accept ? 2'd2 : gap_q - {1'b0, gap_q != 2'd0};
      accepted_q <= {accepted_q[5:1], accept};
    end
  end

  // OCCUPANCY
  // A lane never holds more than 16, so bit 4 alone marks a full lane.
  logic [3:0] placed;
  logic [3:0] freed;

  assign placed = push_valid ? 4'd1 << best_lane_q : 4'd0;
  assign freed  = free_valid ? 4'd1 << free_lane : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        occupancy_q[lane]    <= 5'd0;
        slot_pointer_q[lane] <= 4'd0;
      end
      best_lane_q <= 2'd0;
      all_full_q  <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (placed[lane] && !freed[lane])
          occupancy_q[lane] <= occupancy_q[lane] + 5'd1;
        else if (freed[lane] && !placed[lane])
          occupancy_q[lane] <= occupancy_q[lane] - 5'd1;
        if (placed[lane])
          slot_pointer_q[lane] <= slot_pointer_q[lane] + 4'd1;
      end
      best_lane_q <= best_next;
      all_full_q  <= occupancy_q[0][4] && occupancy_q[1][4] && occupancy_q[2][4] && occupancy_q[3][4];
    end
  end

  // CURRENT CANDIDATE
  logic [1:0] lane_q;
  logic [3:0] slot_q;
  logic [2:0] hit_index_q;
  logic [4:0] hit_offset;

  assign hit_offset = 5'd8 + 5'd3 * {2'd0, hit_index_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q      <= 2'd0;
      slot_q      <= 4'd0;
      hit_index_q <= 3'd0;
    end else if (accept) begin
      if (event_start) begin
        lane_q      <= best_lane_q;
        slot_q      <= slot_pointer_q[best_lane_q];
        hit_index_q <= 3'd0;
      end
      if (event_hit)
        hit_index_q <= hit_index_q + 3'd1;
    end
  end

  // EVENT STAGES
  // An event waits four cycles for its geometry, then writes from the second stage.
  logic        event_start_q;
  logic        event_hit_q;
  logic        event_end_q;
  logic [1:0]  event_lane_q;
  logic [3:0]  event_slot_q;
  logic [4:0]  event_offset_q;
  logic [63:0] event_data_q;
  logic        write_start_q;
  logic        write_hit_q;
  logic        write_end_q;
  logic [1:0]  write_lane_q;
  logic [3:0]  write_slot_q;
  logic [4:0]  write_offset_q;
  logic [63:0] write_event_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_start_q <= 1'b0;
      event_hit_q   <= 1'b0;
      event_end_q   <= 1'b0;
      write_start_q <= 1'b0;
      write_hit_q   <= 1'b0;
      write_end_q   <= 1'b0;
    end else begin
      if (accept) begin
        event_start_q <= event_start;
        event_hit_q   <= event_hit;
        event_end_q   <= event_end;
      end
      if (accepted_q[3]) begin
        write_start_q <= event_start_q;
        write_hit_q   <= event_hit_q;
        write_end_q   <= event_end_q;
      end
    end
  end

  // The event stage's clock runs while an event waits with the gap closed, which covers every accept.
  logic event_clk;
  logic write_stage_clk;

  trf_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_valid && gap_q == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  trf_clock_gate u_write_stage_gate (
    .clk         (clk),
    .enable      (accepted_q[3]),
    .test_enable (scan_en),
    .gated_clk   (write_stage_clk)
  );

  always_ff @(posedge event_clk) begin
    if (accept) begin
      event_lane_q   <= event_start ? best_lane_q : lane_q;
      event_slot_q   <= event_start ? slot_pointer_q[best_lane_q] : slot_q;
      event_offset_q <= event_start ? 5'd1 : event_hit ? hit_offset : 5'd0;
      event_data_q   <= event_data;
    end
  end

  always_ff @(posedge write_stage_clk) begin
    write_lane_q       <= event_lane_q;
    write_slot_q       <= event_slot_q;
    write_offset_q     <= event_offset_q;
    write_event_data_q <= event_data_q;
  end

  // GEOMETRY READ
  logic        geo_valid_q;
  logic [8:0]  geo_address_q;
  logic        geo0_select_n_q;
  logic        geo1_select_n_q;
  logic [8:0]  geo0_address_q;
  logic [8:0]  geo1_address_q;
  logic        geo_output_valid_q;
  logic [31:0] geo0_capture_q;
  logic [31:0] geo1_capture_q;
  logic [31:0] geo0_data_q;
  logic [31:0] geo1_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_valid_q        <= 1'b0;
      geo0_select_n_q    <= 1'b1;
      geo1_select_n_q    <= 1'b1;
      geo_output_valid_q <= 1'b0;
    end else begin
      geo_valid_q        <= accept && event_hit;
      geo0_select_n_q    <= !geo_valid_q;
      geo1_select_n_q    <= !geo_valid_q;
      geo_output_valid_q <= !geo0_select_n_q;
    end
  end

  always_ff @(posedge event_clk) begin
    if (accept && event_hit)
      geo_address_q <= event_data[8:0];
  end

  always_ff @(posedge clk) begin
    geo0_address_q <= geo_address_q;
    geo1_address_q <= geo_address_q;
  end

  // CAPTURE
  // The macros give read data after the falling edge of their access cycle, so the capture registers
  // must take it at the next rising edge. Their gate opens on the select delayed by one cycle; the
  // select itself would open it one edge early.
  logic capture_clk;
  logic geo_data_clk;

  trf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (geo_output_valid_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  trf_clock_gate u_geo_data_gate (
    .clk         (clk),
    .enable      (accepted_q[4] && write_hit_q),
    .test_enable (scan_en),
    .gated_clk   (geo_data_clk)
  );

  always_ff @(posedge capture_clk) begin
    geo0_capture_q <= geo0_read_data;
    geo1_capture_q <= geo1_read_data;
  end

  always_ff @(posedge geo_data_clk) begin
    geo0_data_q <= geo0_capture_q;
    geo1_data_q <= geo1_capture_q;
  end

  assign geo0_select_n = geo0_select_n_q;
  assign geo0_address  = geo0_address_q;
  assign geo1_select_n = geo1_select_n_q;
  assign geo1_address  = geo1_address_q;

  // HIT BANK WRITES
  logic        write_valid;
  logic [4:0]  write_offset;
  logic [31:0] write_data;
  logic [3:0]  write_enable_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  job_fill_q;

  always_comb begin
    write_valid  = 1'b0;
    write_offset = write_offset_q;
    write_data   = write_event_data_q[31:0];
    if (accepted_q[4]) begin
      write_valid = 1'b1;
      if (write_hit_q)
        write_data = {write_event_data_q[47:32], write_event_data_q[31:16]};
    end else if (accepted_q[5]) begin
      write_valid  = write_start_q || write_hit_q;
      write_offset = write_offset_q + 5'd1;
      write_data   = write_hit_q ? geo0_data_q : write_event_data_q[63:32];
    end else if (accepted_q[6]) begin
      write_valid  = write_hit_q;
      write_offset = write_offset_q + 5'd2;
      write_data   = geo1_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 4'd0;
      job_fill_q     <= 4'd0;
    end else begin
      write_enable_q <= write_valid ? 4'd1 << write_lane_q : 4'd0;
      job_fill_q     <= accepted_q[4] && write_end_q ? 4'd1 << write_lane_q : 4'd0;
    end
  end

  // A bank write follows only from the last three stages.
  logic write_clk;

  trf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|accepted_q[6:4]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= {write_slot_q, write_offset};
    write_data_q    <= write_data;
  end

  assign hit_write_enable  = write_enable_q;
  assign hit_write_address = write_address_q;
  assign hit_write_data    = write_data_q;
  assign job_fill          = job_fill_q;

endmodule
