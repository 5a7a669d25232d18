// Scan shift through the top's eight chains at 25 MHz with the reset held inactive.
`timescale 1ns/1ps

module trf_scan_tb;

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
  logic         cand_ready;
  logic         fit_valid;
  logic [127:0] fit_data;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  trf_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cand_valid (1'b0),
    .cand_ready (cand_ready),
    .cand_data  (64'd0),
    .cand_last  (1'b0),
    .fit_valid  (fit_valid),
    .fit_ready  (1'b0),
    .fit_data   (fit_data),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAINS
  trf_scan_checker #(
    .CHAINS (8)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
