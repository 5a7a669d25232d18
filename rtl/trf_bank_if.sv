// Registers between one lane and its hit and weight banks.
module trf_bank_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // lane side
  output logic        job_valid,
  input  logic        job_ready,
  output logic [3:0]  job_slot,
  input  logic        hit_rd_en,
  input  logic [8:0]  hit_rd_addr,
  output logic [31:0] hit_rd_data,
  input  logic        wgt_rd_en,
  input  logic [7:0]  wgt_rd_addr,
  output logic [31:0] wgt_rd_data,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_data,
  input  logic        res_last,
  // dispatcher and configuration side
  input  logic        job_fill,
  input  logic        hit_write_enable,
  input  logic [8:0]  hit_write_address,
  input  logic [31:0] hit_write_data,
  input  logic        weight_write_enable,
  input  logic [7:0]  weight_write_address,
  input  logic [31:0] weight_write_data,
  // collector side
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic        beat_last,
  // hit bank
  output logic        hit_rw_select_n,
  output logic [8:0]  hit_rw_address,
  output logic [31:0] hit_rw_write_data,
  output logic        hit_r_select_n,
  output logic [8:0]  hit_r_address,
  input  logic [31:0] hit_r_read_data,
  // weight bank
  output logic        weight_rw_select_n,
  output logic [7:0]  weight_rw_address,
  output logic [31:0] weight_rw_write_data,
  output logic        weight_r_select_n,
  output logic [7:0]  weight_r_address,
  input  logic [31:0] weight_r_read_data
);

  // JOBS
  // Filled slots are handed over in ring order, so a count and a pointer stand for the job queue.
  logic [4:0] pending_q;
  logic [3:0] next_slot_q;
  logic       job_load;
  logic       job_accepted;

  assign job_load = pending_q != 5'd0;

  trf_skid_buffer #(
    .WIDTH (4)
  ) u_job (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (job_load),
    .in_early  (1'b1),
    .in_ready  (job_accepted),
    .in_data   (next_slot_q),
    .out_valid (job_valid),
    .out_ready (job_ready),
    .out_data  (job_slot)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q   <= 5'd0;
      next_slot_q <= 4'd0;
    end else begin
      pending_q   <= pending_q + {4'd0, job_fill} - {4'd0, job_load && job_accepted};
      next_slot_q <= next_slot_q + {3'd0, job_load && job_accepted};
    end
  end

  // RESULTS
  logic [32:0] beat;

  trf_skid_buffer #(
    .WIDTH     (33),
    .GATE_DATA (1'b1)
  ) u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (res_valid),
    .in_early  (res_valid),
    .in_ready  (res_ready),
    .in_data   ({res_last, res_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  assign beat_last = beat[32];
  assign beat_data = beat[31:0];

  // BANK WRITES
  logic        hit_write_select_n_q;
  logic [8:0]  hit_write_address_q;
  logic [31:0] hit_write_data_q;
  logic        weight_write_select_n_q;
  logic [7:0]  weight_write_address_q;
  logic [31:0] weight_write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_write_select_n_q    <= 1'b1;
      weight_write_select_n_q <= 1'b1;
    end else begin
      hit_write_select_n_q    <= !hit_write_enable;
      weight_write_select_n_q <= !weight_write_enable;
    end
  end

  // Address and data are taken with the select that they go with.
  logic hit_write_clk;
  logic weight_write_clk;

  trf_clock_gate u_hit_write_gate (
    .clk         (clk),
    .enable      (hit_write_enable),
    .test_enable (scan_en),
    .gated_clk   (hit_write_clk)
  );

  trf_clock_gate u_weight_write_gate (
    .clk         (clk),
    .enable      (weight_write_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_write_clk)
  );

  always_ff @(posedge hit_write_clk) begin
    hit_write_address_q <= hit_write_address;
    hit_write_data_q    <= hit_write_data;
  end

  always_ff @(posedge weight_write_clk) begin
    weight_write_address_q <= weight_write_address;
    weight_write_data_q    <= weight_write_data;
  end

  assign hit_rw_select_n      = hit_write_select_n_q;
  assign hit_rw_address       = hit_write_address_q;
  assign hit_rw_write_data    = hit_write_data_q;
  assign weight_rw_select_n   = weight_write_select_n_q;
  assign weight_rw_address    = weight_write_address_q;
  assign weight_rw_write_data = weight_write_data_q;

  // BANK READS
  // Address register, macro input latch, data register: the lane port sees the word three cycles after its address.
  logic        hit_read_select_n_q;
  logic [8:0]  hit_read_address_q;
  logic        hit_output_valid_q;
  logic [31:0] hit_read_data_q;
  logic        weight_read_select_n_q;
  logic [7:0]  weight_read_address_q;
  logic        weight_output_valid_q;
  logic [31:0] weight_read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_read_select_n_q    <= 1'b1;
      weight_read_select_n_q <= 1'b1;
      hit_output_valid_q     <= 1'b0;
      weight_output_valid_q  <= 1'b0;
    end else begin
      hit_read_select_n_q    <= !hit_rd_en;
      weight_read_select_n_q <= !wgt_rd_en;
      hit_output_valid_q     <= !hit_read_select_n_q;
      weight_output_valid_q  <= !weight_read_select_n_q;
    end
  end

  always_ff @(posedge clk) begin
    hit_read_address_q    <= hit_rd_addr;
    weight_read_address_q <= wgt_rd_addr;
  end

  // CAPTURE
  // The macro gives read data after the falling edge of its access cycle, so the data register must
  // take it at the next rising edge. Its gate opens on the select delayed by one cycle; the select
  // itself would open it one edge early.
  logic hit_capture_clk;
  logic weight_capture_clk;

  trf_clock_gate u_hit_capture_gate (
    .clk         (clk),
    .enable      (hit_output_valid_q),
    .test_enable (scan_en),
    .gated_clk   (hit_capture_clk)
  );

  trf_clock_gate u_weight_capture_gate (
    .clk         (clk),
    .enable      (weight_output_valid_q),
    .test_enable (scan_en),
    .gated_clk   (weight_capture_clk)
  );

  always_ff @(posedge hit_capture_clk)
    hit_read_data_q <= hit_r_read_data;

  always_ff @(posedge weight_capture_clk)
    weight_read_data_q <= weight_r_read_data;

  assign hit_r_select_n    = hit_read_select_n_q;
  assign hit_r_address     = hit_read_address_q;
  assign hit_rd_data       = hit_read_data_q;
  assign weight_r_select_n = weight_read_select_n_q;
  assign weight_r_address  = weight_read_address_q;
  assign wgt_rd_data       = weight_read_data_q;

  // READ LATENCY CHECK
`ifndef SYNTHESIS
  logic [2:0]  hit_request_q;
  logic [2:0]  weight_request_q;
  logic        hit_latched_q;
  logic        hit_captured_q;
  logic        weight_latched_q;
  logic        weight_captured_q;
  logic [8:0]  hit_request_address_q;
  logic [7:0]  weight_request_address_q;
  logic [31:0] hit_output_q;
  logic [31:0] weight_output_q;

  // Macro outputs as they stood at the last edge
  always_ff @(posedge clk) begin
    hit_request_address_q    <= hit_rd_addr;
    weight_request_address_q <= wgt_rd_addr;
    hit_output_q             <= hit_r_read_data;
    weight_output_q          <= weight_r_read_data;
  end

  // The request is followed from the lane port, the read from the macro select pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_request_q     <= 3'd0;
      weight_request_q  <= 3'd0;
      hit_latched_q     <= 1'b0;
      hit_captured_q    <= 1'b0;
      weight_latched_q  <= 1'b0;
      weight_captured_q <= 1'b0;
    end else begin
      hit_request_q     <= {hit_request_q[1:0], hit_rd_en};
      weight_request_q  <= {weight_request_q[1:0], wgt_rd_en};
      hit_latched_q     <= !hit_r_select_n;
      hit_captured_q    <= hit_latched_q;
      weight_latched_q  <= !weight_r_select_n;
      weight_captured_q <= weight_latched_q;
      // Addresses use case equality, so one computed from unwritten table words (X in four states) matches itself.
      assert (!hit_request_q[0] || hit_r_address === hit_request_address_q)
        else $error("hit bank address not at the macro one cycle after the lane port");
      assert (!weight_request_q[0] || weight_r_address === weight_request_address_q)
        else $error("weight bank address not at the macro one cycle after the lane port");
      assert (!hit_request_q[2] || hit_rd_data === hit_output_q)
        else $error("hit bank read data not taken straight from the macro");
      assert (!weight_request_q[2] || wgt_rd_data === weight_output_q)
        else $error("weight bank read data not taken straight from the macro");
      assert (hit_captured_q == hit_request_q[2])
        else $error("hit bank read data not at the lane port three cycles after its address");
      assert (weight_captured_q == weight_request_q[2])
        else $error("weight bank read data not at the lane port three cycles after its address");
    end
  end
`endif

endmodule
