// Share of cycles in which a clock gate's enable is high, printed when the simulation ends.
`timescale 1ns/1ps

module trf_enable_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  // The cell's latch takes the enable while the clock is low, so the value at the falling edge is
  // the one that decides the next rising edge.
  always @(negedge CLK) begin
    cycles <= cycles + 1;
    if ((GATE | SCE) === 1'b1)
      enabled <= enabled + 1;
  end

  final
    $display("DUTY %m %0d of %0d cycles %0.4f", enabled, cycles,
             cycles == 0 ? 0.0 : real'(enabled) / real'(cycles));

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 trf_enable_probe u_enable_probe (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);
