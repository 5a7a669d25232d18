// Weight bank 2 selected for one cycle in the middle of candidate traffic.
`timescale 1ns/1ps

module trf_force_select;

  initial begin
    wait (trf_tb.cycle == 3000);
    @(negedge trf_tb.clk);
    #1;
    force trf_tb.dut.u_wgt_bank2.rw_select_n = 1'b0;
    @(negedge trf_tb.clk);
    #1;
    release trf_tb.dut.u_wgt_bank2.rw_select_n;
  end

endmodule
