// Order queue, result buffers and output stage of the result stream.
module trf_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_early,  // high in every cycle of push_valid, from registers
  input  logic         push_valid,
  input  logic [1:0]   push_lane,
  input  logic [3:0]   beat_valid,
  output logic [3:0]   beat_ready,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_last,
  input  logic         echo_valid,
  output logic         echo_ready,
  input  logic [127:0] echo_data,
  output logic         fit_valid,
  input  logic         fit_ready,
  output logic [127:0] fit_data,
  output logic         queue_empty,
  output logic         output_empty,
  output logic         free_valid,
  output logic [1:0]   free_lane
);

  // RESULT BUFFERS
  // Beats shift in at bit 127, so the first beat ends in bits 31:0.
  logic [127:0] result_q [4];
  logic [3:0]   full_q;
  logic [3:0]   release_lane;

  assign beat_ready = ~full_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      full_q <= 4'd0;
    else
      full_q <= (full_q | (beat_valid & ~full_q & beat_last)) & ~release_lane;
  end

  // Each buffer's clock runs only in a cycle that shifts a beat in.
  for (genvar lane = 0; lane < 4; lane++) begin : g_result
    logic result_clk;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid[lane] && !full_q[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    // A buffer of its own in each block: an array written on four clocks is
    // read as a memory that no netlist reader can map.
    logic [127:0] buffer_q;

    always_ff @(posedge result_clk)
      buffer_q <= {beat_data[32*lane +: 32], buffer_q[127:32]};

    assign result_q[lane] = buffer_q;
  end

  // ORDER QUEUE
  logic [1:0] order_q [64];
  logic [5:0] write_index_q;
  logic [5:0] read_index_q;
  logic [6:0] count_q;
  logic [1:0] head_lane_q;
  logic [5:0] following_index;
  logic       take;

  logic       empty_q;

  assign queue_empty     = empty_q;
  assign following_index = read_index_q + 6'd1;

  // The head entry is registered; a push into an empty queue goes straight to it.
  always_ff @(posedge clk) begin
    if (push_valid && write_index_q == (take ? following_index : read_index_q))
      head_lane_q <= push_lane;
    else if (take)
      head_lane_q <= order_q[following_index];
    else
      head_lane_q <= order_q[read_index_q];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= 6'd0;
      read_index_q  <= 6'd0;
      count_q       <= 7'd0;
      empty_q       <= 1'b1;
    end else begin
      if (push_valid)
        empty_q <= 1'b0;
      else if (take && count_q == 7'd1)
        empty_q <= 1'b1;
      write_index_q <= write_index_q + {5'd0, push_valid};
      read_index_q  <= read_index_q + {5'd0, take};
      if (push_valid && !take)
        count_q <= count_q + 7'd1;
      else if (take && !push_valid)
        count_q <= count_q - 7'd1;
    end
  end

  logic order_clk;

  trf_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (push_early),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (push_valid)
      order_q[write_index_q] <= push_lane;
  end

  // OUTPUT STAGE
  // Each word carries its lane and whether it is a result, so the slot can be freed when it is taken.
  logic         output_ready;
  logic         output_load;
  logic [127:0] output_word;
  logic         fit_result;
  logic [1:0]   fit_lane;

  assign take         = !queue_empty && full_q[head_lane_q] && output_ready;
  assign echo_ready   = queue_empty && output_ready;
  assign output_load  = take || (echo_valid && echo_ready);
  assign output_word  = take ? result_q[head_lane_q] : echo_data;
  assign release_lane = take ? 4'd1 << head_lane_q : 4'd0;
  assign output_empty = output_ready && !fit_valid;

  // Pin register on the free clock, with its spare, so fit_data is the same while fit_valid is low
  trf_skid_buffer #(
    .WIDTH (131)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (output_load),
    .in_early  (1'b1),
    .in_ready  (output_ready),
    .in_data   ({take, head_lane_q, output_word}),
    .out_valid (fit_valid),
    .out_ready (fit_ready),
    .out_data  ({fit_result, fit_lane, fit_data})
  );

  // SLOT RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_lane  <= 2'd0;
    end else begin
      free_valid <= fit_valid && fit_ready && fit_result;
      if (fit_valid && fit_ready)
        free_lane <= fit_lane;
    end
  end

`ifndef SYNTHESIS
  logic [1:0] beat_count_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        beat_count_q[lane] <= 2'd0;
    end else begin
      assert (!(push_valid && !take && count_q == 7'd64)) else $error("order queue overflow");
      assert (!(echo_valid && echo_ready && fit_valid && !fit_ready)) else $error("echo queued behind an untaken word");
      for (int lane = 0; lane < 4; lane++) begin
        if (beat_valid[lane] && !full_q[lane]) begin
          beat_count_q[lane] <= beat_count_q[lane] + 2'd1;
          assert (beat_last[lane] == (beat_count_q[lane] == 2'd3))
            else $error("lane %0d result without its last beat on the fourth", lane);
        end
      end
    end
  end
`endif

endmodule
