// Top level of the track refitter: four lanes, their banks and the shared units.
module trf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  cand_data,
  input  logic         cand_last,
  output logic         fit_valid,
  input  logic         fit_ready,
  output logic [127:0] fit_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESET
  logic [4:0] reset_n;
  logic       control_rst_n;

  trf_reset_sync #(
    .OUTPUTS (5)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  assign control_rst_n = reset_n[4];

  // INPUT
  logic        event_valid;
  logic        event_ready;
  logic        event_start;
  logic        event_hit;
  logic        event_end;
  logic        event_config_start;
  logic        event_config_data;
  logic        event_config_end;
  logic [63:0] event_data;
  logic        dispatch_ready;
  logic        config_ready;
  logic        free_valid;
  logic        echo_load;

  trf_input u_input (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (control_rst_n),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_data          (cand_data),
    .cand_last          (cand_last),
    .slot_free          (free_valid),
    .echo_load          (echo_load),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_start        (event_start),
    .event_hit          (event_hit),
    .event_end          (event_end),
    .event_config_start (event_config_start),
    .event_config_data  (event_config_data),
    .event_config_end   (event_config_end),
    .event_data         (event_data)
  );

  assign event_ready = event_start || event_hit || event_end ? dispatch_ready : config_ready;

  // DISPATCH
  logic        config_busy;
  logic        dispatch_idle;
  logic [1:0]  free_lane;
  logic        push_early;
  logic        push_valid;
  logic [1:0]  push_lane;
  logic        geo0_r_select_n;
  logic [8:0]  geo0_r_address;
  logic [31:0] geo0_r_read_data;
  logic        geo1_r_select_n;
  logic [8:0]  geo1_r_address;
  logic [31:0] geo1_r_read_data;
  logic [3:0]  hit_write_enable;
  logic [8:0]  hit_write_address;
  logic [31:0] hit_write_data;
  logic [3:0]  job_fill;

  // Every push is a start event accepted from the event buffer.
  assign push_early = event_valid && event_start;

  trf_dispatch u_dispatch (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (control_rst_n),
    .event_valid       (event_valid),
    .event_start       (event_start),
    .event_hit         (event_hit),
    .event_end         (event_end),
    .event_data        (event_data),
    .dispatch_ready    (dispatch_ready),
    .config_busy       (config_busy),
    .idle              (dispatch_idle),
    .free_valid        (free_valid),
    .free_lane         (free_lane),
    .push_valid        (push_valid),
    .push_lane         (push_lane),
    .geo0_select_n     (geo0_r_select_n),
    .geo0_address      (geo0_r_address),
    .geo0_read_data    (geo0_r_read_data),
    .geo1_select_n     (geo1_r_select_n),
    .geo1_address      (geo1_r_address),
    .geo1_read_data    (geo1_r_read_data),
    .hit_write_enable  (hit_write_enable),
    .hit_write_address (hit_write_address),
    .hit_write_data    (hit_write_data),
    .job_fill          (job_fill)
  );

  // CONFIGURATION
  logic         queue_empty;
  logic         output_empty;
  logic         geo0_rw_select_n;
  logic [8:0]   geo0_rw_address;
  logic [31:0]  geo0_rw_write_data;
  logic         geo1_rw_select_n;
  logic [8:0]   geo1_rw_address;
  logic [31:0]  geo1_rw_write_data;
  logic         weight_write_enable;
  logic [7:0]   weight_write_address;
  logic [31:0]  weight_write_data;
  logic         echo_valid;
  logic         echo_ready;
  logic [127:0] echo_data;

  assign echo_load = echo_valid && echo_ready;

  trf_config u_config (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (control_rst_n),
    .event_valid          (event_valid),
    .event_config_start   (event_config_start),
    .event_config_data    (event_config_data),
    .event_config_end     (event_config_end),
    .event_data           (event_data),
    .config_ready         (config_ready),
    .queue_empty          (queue_empty),
    .output_empty         (output_empty),
    .dispatch_idle        (dispatch_idle),
    .busy                 (config_busy),
    .geo0_select_n        (geo0_rw_select_n),
    .geo0_address         (geo0_rw_address),
    .geo0_write_data      (geo0_rw_write_data),
    .geo1_select_n        (geo1_rw_select_n),
    .geo1_address         (geo1_rw_address),
    .geo1_write_data      (geo1_rw_write_data),
    .weight_write_enable  (weight_write_enable),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .echo_valid           (echo_valid),
    .echo_ready           (echo_ready),
    .echo_data            (echo_data)
  );

  // GEOMETRY BANKS
  trf_sram_512x32 u_geo_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (geo0_rw_select_n),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (geo0_rw_address),
    .rw_write_data (geo0_rw_write_data),
    .rw_read_data  (),
    .r_select_n    (geo0_r_select_n),
    .r_address     (geo0_r_address),
    .r_read_data   (geo0_r_read_data)
  );

  trf_sram_512x32 u_geo_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (geo1_rw_select_n),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (geo1_rw_address),
    .rw_write_data (geo1_rw_write_data),
    .rw_read_data  (),
    .r_select_n    (geo1_r_select_n),
    .r_address     (geo1_r_address),
    .r_read_data   (geo1_r_read_data)
  );

  // COLLECTOR
  logic [3:0]   beat_valid;
  logic [3:0]   beat_ready;
  logic [127:0] beat_data;
  logic [3:0]   beat_last;

  trf_collector u_collector (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (control_rst_n),
    .push_early   (push_early),
    .push_valid   (push_valid),
    .push_lane    (push_lane),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .echo_valid   (echo_valid),
    .echo_ready   (echo_ready),
    .echo_data    (echo_data),
    .fit_valid    (fit_valid),
    .fit_ready    (fit_ready),
    .fit_data     (fit_data),
    .queue_empty  (queue_empty),
    .output_empty (output_empty),
    .free_valid   (free_valid),
    .free_lane    (free_lane)
  );

  // LANE SIGNALS
  logic [3:0]  job_valid;
  logic [3:0]  job_ready;
  logic [3:0]  job_slot [4];
  logic [3:0]  hit_rd_en;
  logic [8:0]  hit_rd_addr [4];
  logic [31:0] hit_rd_data [4];
  logic [3:0]  wgt_rd_en;
  logic [7:0]  wgt_rd_addr [4];
  logic [31:0] wgt_rd_data [4];
  logic [3:0]  res_valid;
  logic [3:0]  res_ready;
  logic [31:0] res_data [4];
  logic [3:0]  res_last;

  // BANK SIGNALS
  logic [3:0]  hit_rw_select_n;
  logic [8:0]  hit_rw_address [4];
  logic [31:0] hit_rw_write_data [4];
  logic [3:0]  hit_r_select_n;
  logic [8:0]  hit_r_address [4];
  logic [31:0] hit_r_read_data [4];
  logic [3:0]  weight_rw_select_n;
  logic [7:0]  weight_rw_address [4];
  logic [31:0] weight_rw_write_data [4];
  logic [3:0]  weight_r_select_n;
  logic [7:0]  weight_r_address [4];
  logic [31:0] weight_r_read_data [4];

  // TILE 0
  trf_bank_if u_bank_if0 (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (control_rst_n),
    .job_valid            (job_valid[0]),
    .job_ready            (job_ready[0]),
    .job_slot             (job_slot[0]),
    .hit_rd_en            (hit_rd_en[0]),
    .hit_rd_addr          (hit_rd_addr[0]),
    .hit_rd_data          (hit_rd_data[0]),
    .wgt_rd_en            (wgt_rd_en[0]),
    .wgt_rd_addr          (wgt_rd_addr[0]),
    .wgt_rd_data          (wgt_rd_data[0]),
    .res_valid            (res_valid[0]),
    .res_ready            (res_ready[0]),
    .res_data             (res_data[0]),
    .res_last             (res_last[0]),
    .job_fill             (job_fill[0]),
    .hit_write_enable     (hit_write_enable[0]),
    .hit_write_address    (hit_write_address),
    .hit_write_data       (hit_write_data),
    .weight_write_enable  (weight_write_enable),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .beat_valid           (beat_valid[0]),
    .beat_ready           (beat_ready[0]),
    .beat_data            (beat_data[0 +: 32]),
    .beat_last            (beat_last[0]),
    .hit_rw_select_n      (hit_rw_select_n[0]),
    .hit_rw_address       (hit_rw_address[0]),
    .hit_rw_write_data    (hit_rw_write_data[0]),
    .hit_r_select_n       (hit_r_select_n[0]),
    .hit_r_address        (hit_r_address[0]),
    .hit_r_read_data      (hit_r_read_data[0]),
    .weight_rw_select_n   (weight_rw_select_n[0]),
    .weight_rw_address    (weight_rw_address[0]),
    .weight_rw_write_data (weight_rw_write_data[0]),
    .weight_r_select_n    (weight_r_select_n[0]),
    .weight_r_address     (weight_r_address[0]),
    .weight_r_read_data   (weight_r_read_data[0])
  );

  trf_sram_512x32 u_hit_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (hit_rw_select_n[0]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (hit_rw_address[0]),
    .rw_write_data (hit_rw_write_data[0]),
    .rw_read_data  (),
    .r_select_n    (hit_r_select_n[0]),
    .r_address     (hit_r_address[0]),
    .r_read_data   (hit_r_read_data[0])
  );

  trf_sram_256x32 u_wgt_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (weight_rw_select_n[0]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (weight_rw_address[0]),
    .rw_write_data (weight_rw_write_data[0]),
    .rw_read_data  (),
    .r_select_n    (weight_r_select_n[0]),
    .r_address     (weight_r_address[0]),
    .r_read_data   (weight_r_read_data[0])
  );

  trf_lane u_lane0 (
    .clk         (clk),
    .rst_n       (reset_n[0]),
    .job_valid   (job_valid[0]),
    .job_ready   (job_ready[0]),
    .job_slot    (job_slot[0]),
    .hit_rd_en   (hit_rd_en[0]),
    .hit_rd_addr (hit_rd_addr[0]),
    .hit_rd_data (hit_rd_data[0]),
    .wgt_rd_en   (wgt_rd_en[0]),
    .wgt_rd_addr (wgt_rd_addr[0]),
    .wgt_rd_data (wgt_rd_data[0]),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .res_data    (res_data[0]),
    .res_last    (res_last[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    ()
  );

  // TILE 1
  trf_bank_if u_bank_if1 (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (control_rst_n),
    .job_valid            (job_valid[1]),
    .job_ready            (job_ready[1]),
    .job_slot             (job_slot[1]),
    .hit_rd_en            (hit_rd_en[1]),
    .hit_rd_addr          (hit_rd_addr[1]),
    .hit_rd_data          (hit_rd_data[1]),
    .wgt_rd_en            (wgt_rd_en[1]),
    .wgt_rd_addr          (wgt_rd_addr[1]),
    .wgt_rd_data          (wgt_rd_data[1]),
    .res_valid            (res_valid[1]),
    .res_ready            (res_ready[1]),
    .res_data             (res_data[1]),
    .res_last             (res_last[1]),
    .job_fill             (job_fill[1]),
    .hit_write_enable     (hit_write_enable[1]),
    .hit_write_address    (hit_write_address),
    .hit_write_data       (hit_write_data),
    .weight_write_enable  (weight_write_enable),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .beat_valid           (beat_valid[1]),
    .beat_ready           (beat_ready[1]),
    .beat_data            (beat_data[32 +: 32]),
    .beat_last            (beat_last[1]),
    .hit_rw_select_n      (hit_rw_select_n[1]),
    .hit_rw_address       (hit_rw_address[1]),
    .hit_rw_write_data    (hit_rw_write_data[1]),
    .hit_r_select_n       (hit_r_select_n[1]),
    .hit_r_address        (hit_r_address[1]),
    .hit_r_read_data      (hit_r_read_data[1]),
    .weight_rw_select_n   (weight_rw_select_n[1]),
    .weight_rw_address    (weight_rw_address[1]),
    .weight_rw_write_data (weight_rw_write_data[1]),
    .weight_r_select_n    (weight_r_select_n[1]),
    .weight_r_address     (weight_r_address[1]),
    .weight_r_read_data   (weight_r_read_data[1])
  );

  trf_sram_512x32 u_hit_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (hit_rw_select_n[1]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (hit_rw_address[1]),
    .rw_write_data (hit_rw_write_data[1]),
    .rw_read_data  (),
    .r_select_n    (hit_r_select_n[1]),
    .r_address     (hit_r_address[1]),
    .r_read_data   (hit_r_read_data[1])
  );

  trf_sram_256x32 u_wgt_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (weight_rw_select_n[1]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (weight_rw_address[1]),
    .rw_write_data (weight_rw_write_data[1]),
    .rw_read_data  (),
    .r_select_n    (weight_r_select_n[1]),
    .r_address     (weight_r_address[1]),
    .r_read_data   (weight_r_read_data[1])
  );

  trf_lane u_lane1 (
    .clk         (clk),
    .rst_n       (reset_n[1]),
    .job_valid   (job_valid[1]),
    .job_ready   (job_ready[1]),
    .job_slot    (job_slot[1]),
    .hit_rd_en   (hit_rd_en[1]),
    .hit_rd_addr (hit_rd_addr[1]),
    .hit_rd_data (hit_rd_data[1]),
    .wgt_rd_en   (wgt_rd_en[1]),
    .wgt_rd_addr (wgt_rd_addr[1]),
    .wgt_rd_data (wgt_rd_data[1]),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .res_data    (res_data[1]),
    .res_last    (res_last[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    ()
  );

  // TILE 2
  trf_bank_if u_bank_if2 (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (control_rst_n),
    .job_valid            (job_valid[2]),
    .job_ready            (job_ready[2]),
    .job_slot             (job_slot[2]),
    .hit_rd_en            (hit_rd_en[2]),
    .hit_rd_addr          (hit_rd_addr[2]),
    .hit_rd_data          (hit_rd_data[2]),
    .wgt_rd_en            (wgt_rd_en[2]),
    .wgt_rd_addr          (wgt_rd_addr[2]),
    .wgt_rd_data          (wgt_rd_data[2]),
    .res_valid            (res_valid[2]),
    .res_ready            (res_ready[2]),
    .res_data             (res_data[2]),
    .res_last             (res_last[2]),
    .job_fill             (job_fill[2]),
    .hit_write_enable     (hit_write_enable[2]),
    .hit_write_address    (hit_write_address),
    .hit_write_data       (hit_write_data),
    .weight_write_enable  (weight_write_enable),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .beat_valid           (beat_valid[2]),
    .beat_ready           (beat_ready[2]),
    .beat_data            (beat_data[64 +: 32]),
    .beat_last            (beat_last[2]),
    .hit_rw_select_n      (hit_rw_select_n[2]),
    .hit_rw_address       (hit_rw_address[2]),
    .hit_rw_write_data    (hit_rw_write_data[2]),
    .hit_r_select_n       (hit_r_select_n[2]),
    .hit_r_address        (hit_r_address[2]),
    .hit_r_read_data      (hit_r_read_data[2]),
    .weight_rw_select_n   (weight_rw_select_n[2]),
    .weight_rw_address    (weight_rw_address[2]),
    .weight_rw_write_data (weight_rw_write_data[2]),
    .weight_r_select_n    (weight_r_select_n[2]),
    .weight_r_address     (weight_r_address[2]),
    .weight_r_read_data   (weight_r_read_data[2])
  );

  trf_sram_512x32 u_hit_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (hit_rw_select_n[2]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (hit_rw_address[2]),
    .rw_write_data (hit_rw_write_data[2]),
    .rw_read_data  (),
    .r_select_n    (hit_r_select_n[2]),
    .r_address     (hit_r_address[2]),
    .r_read_data   (hit_r_read_data[2])
  );

  trf_sram_256x32 u_wgt_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (weight_rw_select_n[2]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (weight_rw_address[2]),
    .rw_write_data (weight_rw_write_data[2]),
    .rw_read_data  (),
    .r_select_n    (weight_r_select_n[2]),
    .r_address     (weight_r_address[2]),
    .r_read_data   (weight_r_read_data[2])
  );

  trf_lane u_lane2 (
    .clk         (clk),
    .rst_n       (reset_n[2]),
    .job_valid   (job_valid[2]),
    .job_ready   (job_ready[2]),
    .job_slot    (job_slot[2]),
    .hit_rd_en   (hit_rd_en[2]),
    .hit_rd_addr (hit_rd_addr[2]),
    .hit_rd_data (hit_rd_data[2]),
    .wgt_rd_en   (wgt_rd_en[2]),
    .wgt_rd_addr (wgt_rd_addr[2]),
    .wgt_rd_data (wgt_rd_data[2]),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .res_data    (res_data[2]),
    .res_last    (res_last[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    ()
  );

  // TILE 3
  trf_bank_if u_bank_if3 (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (control_rst_n),
    .job_valid            (job_valid[3]),
    .job_ready            (job_ready[3]),
    .job_slot             (job_slot[3]),
    .hit_rd_en            (hit_rd_en[3]),
    .hit_rd_addr          (hit_rd_addr[3]),
    .hit_rd_data          (hit_rd_data[3]),
    .wgt_rd_en            (wgt_rd_en[3]),
    .wgt_rd_addr          (wgt_rd_addr[3]),
    .wgt_rd_data          (wgt_rd_data[3]),
    .res_valid            (res_valid[3]),
    .res_ready            (res_ready[3]),
    .res_data             (res_data[3]),
    .res_last             (res_last[3]),
    .job_fill             (job_fill[3]),
    .hit_write_enable     (hit_write_enable[3]),
    .hit_write_address    (hit_write_address),
    .hit_write_data       (hit_write_data),
    .weight_write_enable  (weight_write_enable),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .beat_valid           (beat_valid[3]),
    .beat_ready           (beat_ready[3]),
    .beat_data            (beat_data[96 +: 32]),
    .beat_last            (beat_last[3]),
    .hit_rw_select_n      (hit_rw_select_n[3]),
    .hit_rw_address       (hit_rw_address[3]),
    .hit_rw_write_data    (hit_rw_write_data[3]),
    .hit_r_select_n       (hit_r_select_n[3]),
    .hit_r_address        (hit_r_address[3]),
    .hit_r_read_data      (hit_r_read_data[3]),
    .weight_rw_select_n   (weight_rw_select_n[3]),
    .weight_rw_address    (weight_rw_address[3]),
    .weight_rw_write_data (weight_rw_write_data[3]),
    .weight_r_select_n    (weight_r_select_n[3]),
    .weight_r_address     (weight_r_address[3]),
    .weight_r_read_data   (weight_r_read_data[3])
  );

  trf_sram_512x32 u_hit_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (hit_rw_select_n[3]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (hit_rw_address[3]),
    .rw_write_data (hit_rw_write_data[3]),
    .rw_read_data  (),
    .r_select_n    (hit_r_select_n[3]),
    .r_address     (hit_r_address[3]),
    .r_read_data   (hit_r_read_data[3])
  );

  trf_sram_256x32 u_wgt_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rw_select_n   (weight_rw_select_n[3]),
    .rw_write_n    (1'b0),
    .rw_mask       (4'hf),
    .rw_address    (weight_rw_address[3]),
    .rw_write_data (weight_rw_write_data[3]),
    .rw_read_data  (),
    .r_select_n    (weight_r_select_n[3]),
    .r_address     (weight_r_address[3]),
    .r_read_data   (weight_r_read_data[3])
  );

  trf_lane u_lane3 (
    .clk         (clk),
    .rst_n       (reset_n[3]),
    .job_valid   (job_valid[3]),
    .job_ready   (job_ready[3]),
    .job_slot    (job_slot[3]),
    .hit_rd_en   (hit_rd_en[3]),
    .hit_rd_addr (hit_rd_addr[3]),
    .hit_rd_data (hit_rd_data[3]),
    .wgt_rd_en   (wgt_rd_en[3]),
    .wgt_rd_addr (wgt_rd_addr[3]),
    .wgt_rd_data (wgt_rd_data[3]),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .res_data    (res_data[3]),
    .res_last    (res_last[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    ()
  );

endmodule
