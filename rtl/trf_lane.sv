// One fitting lane: reads, residuals, accumulation, solve and result.
module trf_lane #(
  parameter int COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // job
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [3:0]  job_slot,

  // hit bank
  output logic        hit_rd_en,
  output logic [8:0]  hit_rd_addr,
  input  logic [31:0] hit_rd_data,

  // weight bank
  output logic        wgt_rd_en,
  output logic [7:0]  wgt_rd_addr,
  input  logic [31:0] wgt_rd_data,

  // result
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,

  // scan
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int PHASES = (20 + COLUMNS - 1) / COLUMNS;

  logic                    job_pending;
  logic                    job_take;
  logic [3:0]              job_next_slot;

  logic                    context_start;
  logic                    pass_start;
  logic [3:0]              hit_count;
  logic [1:0]              pass_index;
  logic [31:0]             hit_word;
  logic [2:0]              context_valid;
  logic                    hit_first_word;
  logic                    hit_last;
  logic [15:0]             weight;
  logic                    weight_request;
  logic [5:0]              weight_step;

  logic                    measurement_load;
  logic                    measurement_valid;
  logic [3:0][17:0]        measurement_row;
  logic [17:0]             measurement_residual;
  logic [3:0][23:0]        parameters;
  logic                    parameter_update;

  logic                    column_enable;
  logic                    accumulate_enable;
  logic                    clear;
  logic                    sums_done;
  logic [9:0][39:0]        sum_matrix;
  logic [3:0][39:0]        sum_vector;
  logic [39:0]             sum_chi2;
  logic [39:0]             sum_weight;

  logic                    load_valid;
  logic                    load_ready;
  logic [63:0]             load_tag;
  logic                    done_valid;
  logic [3:0][23:0]        done_p;
  logic                    done_singular;
  logic [63:0]             done_tag;

  logic                    beat_valid;
  logic                    beat_ready;
  logic [32:0]             beat_data;

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // BOUNDARY
  trf_lane_skid #(
    .WIDTH (4)
  ) u_job_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (job_valid),
    .in_ready  (job_ready),
    .in_data   (job_slot),
    .out_valid (job_pending),
    .out_ready (job_take),
    .out_data  (job_next_slot)
  );

  trf_lane_skid #(
    .WIDTH      (33),
    .FLAG_RESET (1'b1),
    .SKID_GATE  (1'b1)
  ) u_result_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat_data),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  ({res_last, res_data})
  );

  // CONTROL
  trf_lane_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_pending),
    .job_take          (job_take),
    .context_start     (context_start),
    .hit_word          (hit_word),
    .context_valid     (context_valid),
    .pass_start        (pass_start),
    .hit_count         (hit_count),
    .pass_index        (pass_index),
    .column_enable     (column_enable),
    .accumulate_enable (accumulate_enable),
    .clear             (clear),
    .sums_done         (sums_done),
    .sum_chi2          (sum_chi2),
    .sum_weight        (sum_weight),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_tag          (load_tag),
    .done_valid        (done_valid),
    .done_p            (done_p),
    .done_singular     (done_singular),
    .done_tag          (done_tag),
    .parameter_update  (parameter_update),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data)
  );

  // READS
  trf_lane_fetch #(
    .HIT_PERIOD (2 * PHASES)
  ) u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .context_start  (context_start),
    .job_slot       (job_next_slot),
    .pass_start     (pass_start),
    .hit_count      (hit_count),
    .pass_index     (pass_index),
    .weight_request (weight_request),
    .weight_step    (weight_step),
    .weight_consume (measurement_load && measurement_valid),
    .hit_rd_en      (hit_rd_en),
    .hit_rd_addr    (hit_rd_addr),
    .hit_rd_data    (hit_rd_data),
    .wgt_rd_en      (wgt_rd_en),
    .wgt_rd_addr    (wgt_rd_addr),
    .wgt_rd_data    (wgt_rd_data),
    .hit_word       (hit_word),
    .context_valid  (context_valid),
    .hit_first_word (hit_first_word),
    .hit_last       (hit_last),
    .weight         (weight)
  );

  // RESIDUALS
  trf_residual #(
    .PHASES (PHASES)
  ) u_residual (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hit_word             (hit_word),
    .context_valid        (context_valid),
    .hit_first_word       (hit_first_word),
    .hit_last             (hit_last),
    .parameter_update     (parameter_update),
    .update_parameters    (done_p),
    .weight_request       (weight_request),
    .weight_step          (weight_step),
    .measurement_load     (measurement_load),
    .measurement_valid    (measurement_valid),
    .measurement_row      (measurement_row),
    .measurement_residual (measurement_residual),
    .parameters           (parameters)
  );

  // ACCUMULATION
  trf_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .column_enable        (column_enable),
    .accumulate_enable    (accumulate_enable),
    .clear                (clear),
    .measurement_load     (measurement_load),
    .measurement_valid    (measurement_valid),
    .measurement_weight   (weight),
    .measurement_row      (measurement_row),
    .measurement_residual (measurement_residual),
    .sums_done            (sums_done),
    .sum_matrix           (sum_matrix),
    .sum_vector           (sum_vector),
    .sum_chi2             (sum_chi2),
    .sum_weight           (sum_weight)
  );

  // SOLVE
  trf_solver #(
    .TAG_WIDTH (64)
  ) u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_a        (sum_matrix),
    .load_b        (sum_vector),
    .load_p        (parameters),
    .load_tag      (load_tag),
    .done_valid    (done_valid),
    .done_p        (done_p),
    .done_singular (done_singular),
    .done_tag      (done_tag)
  );

endmodule
