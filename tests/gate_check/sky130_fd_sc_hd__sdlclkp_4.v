// Faulty model of the kit's scan clock gate, with its test enable held at 1.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // the gate stays open whatever the enable
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = 1'b1;

  assign GCLK = CLK & enable_latched;

endmodule
