// Check that each register stage of the solver loads only at an edge at which its valid is set.
`timescale 1ns/1ps

module trf_solver_stage_check #(
  parameter int WIDTH = 1,
  parameter int STAGE = 1
) (
  input logic             clk,
  input logic             valid,
  input logic [WIDTH-1:0] stage
);

  // The valid and the registers settle in the high phase, so both are sampled at the falling edge, and the
  // valid seen there is the one that the next rising edge takes.
  logic [WIDTH-1:0] stage_before;
  logic             valid_before = 1'bx;
  int               idle_edges = 0;
  int               loads = 0;

  always @(negedge clk) begin
    if (valid_before === 1'b0) begin
      idle_edges++;
      if (stage !== stage_before) begin
        loads++;
      end
      assert (stage === stage_before)
        else $error("%m: solver stage %0d register loaded at an edge without its valid, %h after %h",
                    STAGE, stage, stage_before);
    end
    stage_before = stage;
    valid_before = valid;
  end

  final
    $display("STAGE CHECK %0d %m: %0d idle edges, %0d loads", STAGE, idle_edges, loads);

endmodule

// OPERATION, BASE AND RECIPROCAL STAGES
bind trf_solver trf_solver_stage_check #(
  .WIDTH (62),
  .STAGE (1)
) u_stage1_check (
  .clk   (clk),
  .valid (op_valid),
  .stage ({x_operand, y_operand, stage1_path, stage1_dest, stage1_flags, stage1_shift})
);

bind trf_solver trf_solver_stage_check #(
  .WIDTH (48),
  .STAGE (2)
) u_stage2_check (
  .clk   (clk),
  .valid (stage1_valid),
  .stage ({base, stage2_path, stage2_dest, stage2_flags, stage2_shift})
);

bind trf_solver trf_solver_stage_check #(
  .WIDTH (41),
  .STAGE (3)
) u_stage3_check (
  .clk   (clk),
  .valid (stage2_valid),
  .stage ({scaled_product, stage3_dest, stage3_z})
);
