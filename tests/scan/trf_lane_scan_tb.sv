// Scan shift through a lane's two chains at 25 MHz with the reset held inactive.
`timescale 1ns/1ps

module trf_lane_scan_tb;

  // CLOCK
  real period_ns = 40.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT PORTS
  // Shift mode throughout: rst_n stays at 1, so a register that clears while the chains shift corrupts the pattern.
  logic        job_ready;
  logic        hit_rd_en;
  logic [8:0]  hit_rd_addr;
  logic        wgt_rd_en;
  logic [7:0]  wgt_rd_addr;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  trf_lane dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .job_valid   (1'b0),
    .job_ready   (job_ready),
    .job_slot    (4'd0),
    .hit_rd_en   (hit_rd_en),
    .hit_rd_addr (hit_rd_addr),
    .hit_rd_data (32'd0),
    .wgt_rd_en   (wgt_rd_en),
    .wgt_rd_addr (wgt_rd_addr),
    .wgt_rd_data (32'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .res_last    (res_last),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS
  trf_scan_checker #(
    .CHAINS (2)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
