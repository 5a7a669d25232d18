// Wrapper of the kit's 512x32 1RW+1R SRAM macro, with a clock gate on each port.
module trf_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rw_select_n,
  input  logic        rw_write_n,
  input  logic [3:0]  rw_mask,
  input  logic [8:0]  rw_address,
  input  logic [31:0] rw_write_data,
  output logic [31:0] rw_read_data,
  input  logic        r_select_n,
  input  logic [8:0]  r_address,
  output logic [31:0] r_read_data
);

  // PORT CLOCKS
  // Each port clock runs only in a cycle whose select is asserted. The selects are registers with a
  // reset, so the gates are closed while reset is held.
  logic rw_clk;
  logic r_clk;

  trf_clock_gate u_rw_gate (
    .clk         (clk),
    .enable      (!rw_select_n),
    .test_enable (scan_en),
    .gated_clk   (rw_clk)
  );

  trf_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (!r_select_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (rw_clk),
    .csb0   (rw_select_n),
    .web0   (rw_write_n),
    .wmask0 (rw_mask),
    .addr0  (rw_address),
    .din0   (rw_write_data),
    .dout0  (rw_read_data),
    .clk1   (r_clk),
    .csb1   (r_select_n),
    .addr1  (r_address),
    .dout1  (r_read_data)
  );

endmodule
