// Hit and weight bank reads of a lane, aligned to the fixed read latency.
module trf_lane_fetch #(
  parameter int HIT_PERIOD = 8              // cycles between the hits of a pass
) (
  input  logic        clk,
  input  logic        rst_n,

  // requests
  input  logic        context_start,
  input  logic [3:0]  job_slot,
  input  logic        pass_start,
  input  logic [3:0]  hit_count,
  input  logic [1:0]  pass_index,
  input  logic        weight_request,
  input  logic [5:0]  weight_step,
  input  logic        weight_consume,

  // banks
  output logic        hit_rd_en,
  output logic [8:0]  hit_rd_addr,
  input  logic [31:0] hit_rd_data,
  output logic        wgt_rd_en,
  output logic [7:0]  wgt_rd_addr,
  input  logic [31:0] wgt_rd_data,

  // aligned read data
  output logic [31:0] hit_word,
  output logic [2:0]  context_valid,        // context word 0, 1 or 2 in hit_word
  output logic        hit_first_word,       // word with r and q of a hit in hit_word
  output logic        hit_last,             // that hit is the last of the pass
  output logic [15:0] weight
);

  localparam int READ_LATENCY = 4;          // address register to input register

  // Read tag: context word one-hot, first word of a hit, last hit.
  typedef struct packed {
    logic [2:0] context_word;
    logic       hit_first;
    logic       last;
  } read_tag_t;

  logic [3:0]      slot;
  logic [1:0]      context_remaining;
  logic [1:0]      context_word;
  logic [3:0]      hits_remaining;
  logic [7:0]      cadence;
  logic [4:0]      hit_base;                // word of the hit's measurements
  logic            hit_active;

  logic            issue;
  logic [4:0]      issue_word;
  read_tag_t       issue_tag;
  read_tag_t       hit_tag [READ_LATENCY];
  logic            hit_valid [READ_LATENCY];
  logic            weight_valid [READ_LATENCY];

  // CONTEXT READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_remaining <= '0;
      context_word <= '0;
    end else if (context_start) begin
      context_remaining <= 2'd3;
      context_word <= '0;
    end else if (context_remaining != 0) begin
      context_remaining <= context_remaining - 2'd1;
      context_word <= context_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (context_start) begin
      slot <= job_slot;
    end
  end

  // HIT READS
  // Each hit reads r and q, then the measurements, then the resolutions, one
  // word a cycle, and the next hit starts HIT_PERIOD cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_active <= 1'b0;
      hits_remaining <= '0;
      cadence <= '0;
      hit_base <= '0;
    end else if (pass_start) begin
      hit_active <= hit_count != 0;
      hits_remaining <= hit_count;
      cadence <= '0;
      hit_base <= 5'd8;
    end else if (hit_active) begin
      if (cadence == 8'(HIT_PERIOD - 1)) begin
        cadence <= '0;
        hit_base <= hit_base + 5'd3;
        hits_remaining <= hits_remaining - 4'd1;
        hit_active <= hits_remaining != 4'd1;
      end else begin
        cadence <= cadence + 8'd1;
      end
    end
  end

  // ISSUE
  always_comb begin
    issue = 1'b0;
    issue_word = 5'd0;
    issue_tag = '0;
    if (context_remaining != 0) begin
      issue = 1'b1;
      issue_word = {3'd0, context_word};
      issue_tag.context_word = 3'b001 << context_word;
    end else if (hit_active && cadence < 8'd3) begin
      issue = 1'b1;
      issue_tag.hit_first = cadence == 8'd0;
      issue_tag.last = hits_remaining == 4'd1;
      case (cadence[1:0])
        2'd0: issue_word = hit_base + 5'd1;
        2'd1: issue_word = hit_base;
        default: issue_word = hit_base + 5'd2;
      endcase
    end
  end

  // ADDRESS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_rd_en <= 1'b0;
      wgt_rd_en <= 1'b0;
    end else begin
      hit_rd_en <= issue;
      wgt_rd_en <= weight_request;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      hit_rd_addr <= {slot, issue_word};
    end
    if (weight_request) begin
      wgt_rd_addr <= {pass_index, weight_step};
    end
  end

  // TAG ALIGNMENT
  // Stage 0 sits beside the address register, and the last stage marks the
  // cycle in which the word is on the read data port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        hit_valid[stage] <= 1'b0;
        weight_valid[stage] <= 1'b0;
        hit_tag[stage] <= '0;
      end
    end else begin
      hit_valid[0] <= issue;
      weight_valid[0] <= weight_request;
      hit_tag[0] <= issue_tag;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        hit_valid[stage] <= hit_valid[stage-1];
        weight_valid[stage] <= weight_valid[stage-1];
        hit_tag[stage] <= hit_tag[stage-1];
      end
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
      hit_first_word <= 1'b0;
      hit_last <= 1'b0;
    end else begin
      context_valid <= hit_valid[READ_LATENCY-1] ? hit_tag[READ_LATENCY-1].context_word : 3'b000;
      hit_first_word <= hit_valid[READ_LATENCY-1] && hit_tag[READ_LATENCY-1].hit_first;
      hit_last <= hit_valid[READ_LATENCY-1] && hit_tag[READ_LATENCY-1].last;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid[READ_LATENCY-1]) begin
      hit_word <= hit_rd_data;
    end
    if (weight_valid[READ_LATENCY-1]) begin
      weight <= wgt_rd_data[15:0];
    end
  end

`ifndef SYNTHESIS
  // READ LATENCY CHECK
  // The age registers follow each read from its address register alone. A hit
  // word must be loaded exactly four cycles on, and a weight must be loaded
  // then and taken by the accumulation in that same cycle, which is inside
  // the limit of five.
  logic [4:1] hit_age;
  logic [4:1] weight_age;
  logic       hit_loaded;
  logic       weight_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_age <= '0;
      weight_age <= '0;
      hit_loaded <= 1'b0;
      weight_loaded <= 1'b0;
    end else begin
      hit_age <= {hit_age[3:1], hit_rd_en};
      weight_age <= {weight_age[3:1], wgt_rd_en};
      hit_loaded <= hit_valid[READ_LATENCY-1];
      weight_loaded <= weight_valid[READ_LATENCY-1];
      assert (hit_loaded == hit_age[4])
        else $error("hit read not loaded 4 cycles after its address register");
      assert (weight_loaded == weight_age[4])
        else $error("weight read not loaded 4 cycles after its address register");
      assert (!weight_consume || (weight_loaded && weight_age[4]))
        else $error("weight taken without a read loaded 4 cycles after its address");
    end
  end
`endif

endmodule
