`timescale 1ns/1ps

module trf_gate_check (
  input logic CLK,
  input logic GATE,
  input logic GCLK
);

  logic enable_next = 1'b1;  // enable that the next rising edge holds

  // The enable comes from registers on the rising edge, so its value at the falling edge is the
  // one that the cell's latch holds through the next high phase.
  always @(negedge CLK)
    enable_next = GATE;

  // The bench holds scan_en at 0 in every run, so every cycle is a func cycle and the test enable
  // must never open the gate.
  always @(posedge GCLK)
    if (enable_next === 1'b0)
      $error("%m: gated clock rose in a cycle whose enable is low");

endmodule

// The checker sits in the kit cell rather than in trf_clock_gate because the mutant runs flatten
// the design and keep only the cell instances.
bind sky130_fd_sc_hd__sdlclkp_4 trf_gate_check u_gate_check (
  .CLK  (CLK),
  .GATE (GATE),
  .GCLK (GCLK)
);
