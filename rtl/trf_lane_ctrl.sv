// Job handshake, pass sequencer and result of a lane.
module trf_lane_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // job
  input  logic             job_valid,
  output logic             job_take,

  // reads
  output logic             context_start,
  input  logic [31:0]      hit_word,
  input  logic [2:0]       context_valid,
  output logic             pass_start,
  output logic [3:0]       hit_count,
  output logic [1:0]       pass_index,

  // accumulation
  output logic             column_enable,
  output logic             accumulate_enable,
  output logic             clear,
  input  logic             sums_done,
  input  logic [39:0]      sum_chi2,
  input  logic [39:0]      sum_weight,

  // solver
  output logic             load_valid,
  input  logic             load_ready,
  output logic [63:0]      load_tag,
  input  logic             done_valid,
  input  logic [3:0][23:0] done_p,
  input  logic             done_singular,
  input  logic [63:0]      done_tag,
  output logic             parameter_update,

  // result beats
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [32:0]      beat_data
);

  typedef enum logic [2:0] {
    IDLE,
    CONTEXT,
    PASS,
    HANDOVER,
    SOLVE
  } state_t;

  // Tag that travels with a pass through the solver.
  typedef struct packed {
    logic        last;
    logic [15:0] weight_sum;
    logic [23:0] chi2;
    logic        singular;
    logic        count_above_eight;
    logic        framing;
    logic [3:0]  flags;
    logic [15:0] id;
  } pass_tag_t;

  state_t       state;
  logic [15:0]  id;
  logic [3:0]   flags;
  logic         framing;
  logic         count_above_eight;
  logic         singular;
  logic         final_done;
  logic         handover;

  logic [127:0] result;
  logic         result_full;
  logic [1:0]   beat;

  pass_tag_t    tag_out;
  pass_tag_t    tag_in;

  logic         context_load;
  logic         context_clk;
  logic         result_clk;

  assign tag_in = done_tag;
  assign final_done = done_valid && tag_in.last;

  // The fourth pass goes to the solver only with the result register free,
  // because the solver's result cannot be held back.
  assign load_valid = state == HANDOVER && (pass_index != 2'd3 || (!result_full && !final_done));
  assign handover = load_valid && load_ready;

  assign job_take = state == IDLE && job_valid;
  assign context_start = job_take;
  assign parameter_update = state == SOLVE && done_valid && !tag_in.last;
  assign column_enable = state == PASS;
  assign accumulate_enable = state == PASS;
  assign clear = pass_start;

  // CANDIDATE CONTEXT
  assign context_load = state == CONTEXT && context_valid[0];

  trf_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      id <= '0;
      flags <= '0;
      framing <= 1'b0;
      count_above_eight <= 1'b0;
    end else begin
      id <= hit_word[15:0];
      flags <= hit_word[19:16];
      framing <= hit_word[24];
      count_above_eight <= hit_word[25];
    end
  end

  // PASS SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_start <= 1'b0;
      pass_index <= '0;
      hit_count <= '0;
      singular <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= CONTEXT;
          end
        end
        // A candidate without hits hands its parameters over at once, so it
        // waits for the last context word.
        CONTEXT: begin
          if (context_valid[0]) begin
            hit_count <= hit_word[23:20] > 4'd8 ? 4'd8 : hit_word[23:20];
            singular <= 1'b0;
            pass_index <= '0;
          end
          if ((context_valid[0] && hit_word[23:20] != 4'd0) || (context_valid[2] && hit_count == 4'd0)) begin
            pass_start <= 1'b1;
            state <= PASS;
          end
        end
        PASS: begin
          if (sums_done || (pass_start && hit_count == 4'd0)) begin
            state <= HANDOVER;
          end
        end
        HANDOVER: begin
          if (handover) begin
            state <= pass_index == 2'd3 ? IDLE : SOLVE;
          end
        end
        default: begin
          if (parameter_update) begin
            singular <= singular || done_singular;
            pass_index <= pass_index + 2'd1;
            pass_start <= 1'b1;
            state <= PASS;
          end
        end
      endcase
    end
  end

  // PASS TAG
  always_comb begin
    tag_out.last = pass_index == 2'd3;
    tag_out.id = id;
    tag_out.flags = flags;
    tag_out.framing = framing;
    tag_out.count_above_eight = count_above_eight;
    tag_out.singular = singular;
    if (sum_chi2[39]) begin
      tag_out.chi2 = '0;
    end else if (sum_chi2[38:32] != 0) begin
      tag_out.chi2 = '1;
    end else begin
      tag_out.chi2 = sum_chi2[31:8];
    end
    if (sum_weight[39:21] != 0) begin
      tag_out.weight_sum = '1;
    end else begin
      tag_out.weight_sum = sum_weight[20:5];
    end
  end

  assign load_tag = tag_out;

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      beat <= '0;
    end else if (final_done) begin
      result_full <= 1'b1;
      beat <= '0;
    end else if (beat_valid && beat_ready) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        result_full <= 1'b0;
      end
    end
  end

  trf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (final_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int index = 0; index < 4; index++) begin
      result[16*index +: 16] <= rounded_parameter(done_p[index]);
    end
    result[79:64] <= tag_in.id;
    result[103:80] <= tag_in.chi2;
    result[119:104] <= tag_in.weight_sum;
    result[123:120] <= tag_in.flags;
    result[124] <= tag_in.framing;
    result[125] <= tag_in.count_above_eight;
    result[126] <= tag_in.singular || done_singular;
    result[127] <= 1'b0;
  end

  function automatic logic [15:0] rounded_parameter(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(value) + 25'sd128) >>> 8;
    if (rounded > 25'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -25'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  assign beat_valid = result_full;
  assign beat_data = {beat == 2'd3, result[32*beat +: 32]};

endmodule
