// Configuration barrier, table writes and echo word.
module trf_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_valid,
  input  logic         event_config_start,
  input  logic         event_config_data,
  input  logic         event_config_end,
  input  logic [63:0]  event_data,
  output logic         config_ready,
  input  logic         queue_empty,
  input  logic         output_empty,
  input  logic         dispatch_idle,
  output logic         busy,
  output logic         geo0_select_n,
  output logic [8:0]   geo0_address,
  output logic [31:0]  geo0_write_data,
  output logic         geo1_select_n,
  output logic [8:0]   geo1_address,
  output logic [31:0]  geo1_write_data,
  output logic         weight_write_enable,
  output logic [7:0]   weight_write_address,
  output logic [31:0]  weight_write_data,
  output logic         echo_valid,
  input  logic         echo_ready,
  output logic [127:0] echo_data
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] ECHO  = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // Cycles after the echo until the last write has reached the macros
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // PACKET STATE
  logic [1:0]  state_q;
  logic [1:0]  drain_q;
  logic        target_q;
  logic [8:0]  start_q;
  logic [8:0]  address_q;
  logic [9:0]  written_q;
  logic [15:0] id_q;
  logic        barrier;
  logic        accept_start;
  logic        accept_data;
  logic        accept_end;
  logic        header_target;

  assign barrier       = queue_empty && output_empty && dispatch_idle;
  assign header_target = event_data[56];
  assign accept_start  = event_valid && event_config_start && state_q == IDLE && barrier;
  assign accept_data   = event_valid && event_config_data && state_q == WRITE;
  assign accept_end    = event_valid && event_config_end && state_q == WRITE;
  assign config_ready  = event_config_start ? state_q == IDLE && barrier : state_q == WRITE;
  assign busy          = state_q != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      drain_q   <= 2'd0;
      target_q  <= 1'b0;
      address_q <= 9'd0;
      written_q <= 10'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept_start) begin
            state_q   <= WRITE;
            target_q  <= header_target;
            address_q <= {event_data[24] && !header_target, event_data[23:16]};
            written_q <= 10'd0;
          end
        end
        WRITE: begin
          if (accept_data) begin
            address_q <= address_q + 9'd1;
            written_q <= written_q + {9'd0, written_q != 10'd1023};
          end
          if (accept_end)
            state_q <= ECHO;
        end
        ECHO: begin
          if (echo_ready) begin
            state_q <= DRAIN;
            drain_q <= DRAIN_CYCLES;
          end
        end
        default: begin
          drain_q <= drain_q - 2'd1;
          if (drain_q == 2'd1)
            state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      start_q <= {event_data[24] && !header_target, event_data[23:16]};
      id_q    <= event_data[15:0];
    end
  end

  // ECHO
  assign echo_valid = state_q == ECHO;
  assign echo_data  = {1'b1, 47'd0, id_q, 22'd0, written_q, 15'd0, target_q, 7'd0, start_q};

  // WRITE PIPELINE
  logic        geo_valid_q;
  logic        weight_valid_q;
  logic [8:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        geo0_select_n_q;
  logic        geo1_select_n_q;
  logic [8:0]  geo0_address_q;
  logic [8:0]  geo1_address_q;
  logic [31:0] geo0_data_q;
  logic [31:0] geo1_data_q;
  logic        weight_enable_q;
  logic [7:0]  weight_address_q;
  logic [31:0] weight_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_valid_q     <= 1'b0;
      weight_valid_q  <= 1'b0;
      geo0_select_n_q <= 1'b1;
      geo1_select_n_q <= 1'b1;
      weight_enable_q <= 1'b0;
    end else begin
      geo_valid_q     <= accept_data && !target_q;
      weight_valid_q  <= accept_data && target_q;
      geo0_select_n_q <= !geo_valid_q;
      geo1_select_n_q <= !geo_valid_q;
      weight_enable_q <= weight_valid_q;
    end
  end

  // Data words are taken only in the write state, and each reaches the tables one cycle later.
  logic take_clk;
  logic table_clk;

  trf_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (state_q == WRITE),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  trf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (geo_valid_q || weight_valid_q),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge take_clk) begin
    write_address_q <= address_q;
    write_data_q    <= event_data;
  end

  always_ff @(posedge table_clk) begin
    geo0_address_q   <= write_address_q;
    geo1_address_q   <= write_address_q;
    geo0_data_q      <= write_data_q[31:0];
    geo1_data_q      <= write_data_q[63:32];
    weight_address_q <= write_address_q[7:0];
    weight_data_q    <= write_data_q[31:0];
  end

  assign geo0_select_n        = geo0_select_n_q;
  assign geo0_address         = geo0_address_q;
  assign geo0_write_data      = geo0_data_q;
  assign geo1_select_n        = geo1_select_n_q;
  assign geo1_address         = geo1_address_q;
  assign geo1_write_data      = geo1_data_q;
  assign weight_write_enable  = weight_enable_q;
  assign weight_write_address = weight_address_q;
  assign weight_write_data    = weight_data_q;

endmodule
