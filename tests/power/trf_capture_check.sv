// Check that each register beside an SRAM read port takes the macro output at the edge after the read.
`timescale 1ns/1ps

module trf_capture_check (
  input logic        clk,
  input logic        rst_n,
  input logic        macro_clk,
  input logic        macro_select_n,
  input logic [31:0] macro_data,
  input logic        capture_clk,
  input logic [31:0] capture
);

  // Late enough for every gated clock and register to settle after an edge, well inside the high phase
  localparam realtime SETTLE = 0.1ns;

  logic        select_n_before;
  logic [31:0] data_before;
  bit          read_before = 1'b0;  // the macro read at the previous edge
  bit          reset_seen = 1'b0;
  int          reads = 0;

  // A reset cancels the capture of a read in flight, so that read is not checked.
  always @(negedge rst_n)
    reset_seen = 1'b1;

  // The macro output changes only at a falling edge, so at the rising edge it still holds what the
  // capture register must take.
  always @(posedge clk) begin
    select_n_before = macro_select_n;
    data_before     = macro_data;
    #SETTLE;
    if (read_before && !reset_seen) begin
      reads++;
      assert (capture_clk === 1'b1)
        else $error("%m: capture register clock did not run in the cycle after a read");
      assert (capture === data_before)
        else $error("%m: capture register holds %h, not the macro output %h read at the previous edge", capture, data_before);
    end
    read_before = macro_clk === 1'b1 && select_n_before === 1'b0 && rst_n === 1'b1;
    reset_seen  = 1'b0;
  end

  final
    $display("CAPTURE %m %0d reads checked", reads);

endmodule

// HIT AND WEIGHT BANKS
bind trf_top trf_capture_check u_capture_hit0 (
  .clk            (clk),
  .rst_n          (u_bank_if0.rst_n),
  .macro_clk      (u_hit_bank0.u_macro.clk1),
  .macro_select_n (u_hit_bank0.u_macro.csb1),
  .macro_data     (u_hit_bank0.u_macro.dout1),
  .capture_clk    (u_bank_if0.hit_capture_clk),
  .capture        (u_bank_if0.hit_read_data_q)
);

bind trf_top trf_capture_check u_capture_hit1 (
  .clk            (clk),
  .rst_n          (u_bank_if1.rst_n),
  .macro_clk      (u_hit_bank1.u_macro.clk1),
  .macro_select_n (u_hit_bank1.u_macro.csb1),
  .macro_data     (u_hit_bank1.u_macro.dout1),
  .capture_clk    (u_bank_if1.hit_capture_clk),
  .capture        (u_bank_if1.hit_read_data_q)
);

bind trf_top trf_capture_check u_capture_hit2 (
  .clk            (clk),
  .rst_n          (u_bank_if2.rst_n),
  .macro_clk      (u_hit_bank2.u_macro.clk1),
  .macro_select_n (u_hit_bank2.u_macro.csb1),
  .macro_data     (u_hit_bank2.u_macro.dout1),
  .capture_clk    (u_bank_if2.hit_capture_clk),
  .capture        (u_bank_if2.hit_read_data_q)
);

bind trf_top trf_capture_check u_capture_hit3 (
  .clk            (clk),
  .rst_n          (u_bank_if3.rst_n),
  .macro_clk      (u_hit_bank3.u_macro.clk1),
  .macro_select_n (u_hit_bank3.u_macro.csb1),
  .macro_data     (u_hit_bank3.u_macro.dout1),
  .capture_clk    (u_bank_if3.hit_capture_clk),
  .capture        (u_bank_if3.hit_read_data_q)
);

bind trf_top trf_capture_check u_capture_weight0 (
  .clk            (clk),
  .rst_n          (u_bank_if0.rst_n),
  .macro_clk      (u_wgt_bank0.u_macro.clk1),
  .macro_select_n (u_wgt_bank0.u_macro.csb1),
  .macro_data     (u_wgt_bank0.u_macro.dout1),
  .capture_clk    (u_bank_if0.weight_capture_clk),
  .capture        (u_bank_if0.weight_read_data_q)
);

bind trf_top trf_capture_check u_capture_weight1 (
  .clk            (clk),
  .rst_n          (u_bank_if1.rst_n),
  .macro_clk      (u_wgt_bank1.u_macro.clk1),
  .macro_select_n (u_wgt_bank1.u_macro.csb1),
  .macro_data     (u_wgt_bank1.u_macro.dout1),
  .capture_clk    (u_bank_if1.weight_capture_clk),
  .capture        (u_bank_if1.weight_read_data_q)
);

bind trf_top trf_capture_check u_capture_weight2 (
  .clk            (clk),
  .rst_n          (u_bank_if2.rst_n),
  .macro_clk      (u_wgt_bank2.u_macro.clk1),
  .macro_select_n (u_wgt_bank2.u_macro.csb1),
  .macro_data     (u_wgt_bank2.u_macro.dout1),
  .capture_clk    (u_bank_if2.weight_capture_clk),
  .capture        (u_bank_if2.weight_read_data_q)
);

bind trf_top trf_capture_check u_capture_weight3 (
  .clk            (clk),
  .rst_n          (u_bank_if3.rst_n),
  .macro_clk      (u_wgt_bank3.u_macro.clk1),
  .macro_select_n (u_wgt_bank3.u_macro.csb1),
  .macro_data     (u_wgt_bank3.u_macro.dout1),
  .capture_clk    (u_bank_if3.weight_capture_clk),
  .capture        (u_bank_if3.weight_read_data_q)
);

// GEOMETRY BANKS
bind trf_top trf_capture_check u_capture_geo0 (
  .clk            (clk),
  .rst_n          (u_dispatch.rst_n),
  .macro_clk      (u_geo_bank0.u_macro.clk1),
  .macro_select_n (u_geo_bank0.u_macro.csb1),
  .macro_data     (u_geo_bank0.u_macro.dout1),
  .capture_clk    (u_dispatch.capture_clk),
  .capture        (u_dispatch.geo0_capture_q)
);

bind trf_top trf_capture_check u_capture_geo1 (
  .clk            (clk),
  .rst_n          (u_dispatch.rst_n),
  .macro_clk      (u_geo_bank1.u_macro.clk1),
  .macro_select_n (u_geo_bank1.u_macro.csb1),
  .macro_data     (u_geo_bank1.u_macro.dout1),
  .capture_clk    (u_dispatch.capture_clk),
  .capture        (u_dispatch.geo1_capture_q)
);
