// Table write selects checked against the testbench's configuration windows.
`timescale 1ns/1ps

module trf_window_check;

  logic [5:0] table_select;
  bit         write_now = 1'b0;
  int         write_cycles = 0;
  int         cut_writes = 0;

  // SELECTS
  // The table banks' write enables are tied active, so a select at 0 is a write.
  assign table_select = ~{trf_tb.dut.u_geo_bank0.rw_select_n, trf_tb.dut.u_geo_bank1.rw_select_n,
                          trf_tb.dut.u_wgt_bank0.rw_select_n, trf_tb.dut.u_wgt_bank1.rw_select_n,
                          trf_tb.dut.u_wgt_bank2.rw_select_n, trf_tb.dut.u_wgt_bank3.rw_select_n};

  // CHECK
  // The testbench moves its window state and drives rst_n late in each cycle, so the falling edge sees
  // the window of its own cycle and the select that the next rising edge takes.
  always @(negedge trf_tb.clk) begin
    write_now = table_select !== 6'd0;
    if (write_now)
      write_cycles = write_cycles + 1;
    assert (!write_now || trf_tb.windows_waiting > 0 || trf_tb.cycle <= trf_tb.window_last_cycle)
      else $error("table write select %b in cycle %0d, outside every configuration window", table_select, trf_tb.cycle);
  end

  always @(negedge trf_tb.rst_n)
    if (write_now) begin
      cut_writes = cut_writes + 1;
      $display("WINDOW reset in cycle %0d falls in a table write cycle, select %b", trf_tb.cycle, table_select);
    end

  final
    $display("WINDOW %0d cycles with a table write select, %0d resets falling in one", write_cycles, cut_writes);

endmodule
