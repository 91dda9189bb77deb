module pfe_engine #(
  parameter int READ_LATENCY = 1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         cdc_req,
  output logic         cdc_ack,
  input  logic [1:0]   request_op,
  input  logic [5:0]   request_addr,
  input  logic [255:0] request_data,
  output logic         response_error,
  output logic [255:0] response_data,
  input  logic         fabric_ready,
  output logic         compute_ready,
  input  logic         ctrl_enable,
  input  logic [3:0]   csr_range_shift,
  input  logic [3:0]   csr_intensity_shift,
  input  logic [4:0]   csr_requant_shift,
  input  logic [3:0]   csr_return_mask,
  output logic         status_idle,
  output logic         status_running,

  output logic         run,
  output logic         flush_all,
  output logic [3:0]   return_mask,
  output logic [3:0]   range_shift,
  output logic [3:0]   intensity_shift,
  input  logic         front_idle,
  input  logic         init_done,
  input  logic [31:0]  count_accepted,
  input  logic [31:0]  count_masked,
  input  logic [31:0]  count_late,

  output logic [4:0]   requant_shift,
  output logic         tbl_valid,
  output logic [3:0]   tbl_index,
  output logic [255:0] tbl_data,
  output logic         host_sel,
  output logic         host_ce,
  output logic         host_we,
  output logic [5:0]   host_addr,
  output logic [255:0] host_wdata,
  input  logic [255:0] host_rdata,
  input  logic         back_idle,
  input  logic [31:0]  count_output
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COUNT = 2'd2;

  localparam logic [3:0] TABLE_WORDS = 4'd12;
  localparam logic [5:0] TABLE_BASE = 6'd48;

  // cycles of drain before front_idle is believed, and cycles both units must stay idle before IDLE
  localparam logic [2:0] DRAIN_SETTLE = 3'd4;
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic        enable_sync;
  logic        take;
  logic        host_start;
  logic        host_done;
  logic [1:0]  host_op;
  logic [5:0]  host_word;
  logic        serve_count;
  logic        weight_request;
  logic        host_pending;
  logic        host_read;
  logic        table_read;
  logic        serve_write;
  logic        serve_read;
  logic        host_return;
  logic [READ_LATENCY-1:0] host_line;
  logic [READ_LATENCY-1:0] table_line;
  logic [3:0]  load_count;
  logic        load_issue;
  logic        load_done;
  logic [2:0]  drain_count;
  logic [2:0]  quiet_count;
  logic        quiet;
  logic [31:0] counter_value;
  logic [255:0] host_data;

  pfe_cdc_ack u_cdc (
    .clk(clk),
    .rst(rst),
    .req(cdc_req),
    .peer_ready(fabric_ready),
    .enable(ctrl_enable),
    .done(host_done),
    .take(take),
    .ack(cdc_ack),
    .enable_sync(enable_sync),
    .local_ready(compute_ready)
  );

  // engine state
  assign load_done = tbl_valid && tbl_index == TABLE_WORDS - 4'd1;
  assign quiet = front_idle && back_idle && !flush_all;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (enable_sync && init_done && !host_pending && !take) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_done) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!enable_sync) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet && quiet_count == QUIET_CYCLES) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      run <= 1'b0;
      status_idle <= 1'b0;
      status_running <= 1'b0;
    end
    else begin
      state <= state_next;
      run <= state_next == RUN;
      status_idle <= state_next == IDLE && init_done;
      status_running <= state_next == RUN;
    end
  end

  // register copies, taken as the engine leaves IDLE while the fabric holds them still
  always_ff @(posedge clk) begin
    if (rst) begin
      range_shift <= 4'd0;
      intensity_shift <= 4'd0;
      requant_shift <= 5'd0;
      return_mask <= 4'hf;
    end
    else if (state == IDLE && state_next == LOAD) begin
      range_shift <= csr_range_shift;
      intensity_shift <= csr_intensity_shift;
      requant_shift <= csr_requant_shift;
      return_mask <= csr_return_mask;
    end
  end

  // drain
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_all <= 1'b0;
      drain_count <= 3'd0;
      quiet_count <= 3'd0;
    end
    else begin
      if (state == RUN && state_next == DRAIN) begin
        flush_all <= 1'b1;
      end
      else if (drain_count == DRAIN_SETTLE && front_idle) begin
        flush_all <= 1'b0;
      end

      if (state != DRAIN) begin
        drain_count <= 3'd0;
      end
      else if (drain_count != DRAIN_SETTLE) begin
        drain_count <= drain_count + 3'd1;
      end

      if (state != DRAIN || !quiet) begin
        quiet_count <= 3'd0;
      end
      else if (quiet_count != QUIET_CYCLES) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  // table load
  assign load_issue = state == LOAD && load_count != TABLE_WORDS;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_count <= 4'd0;
      tbl_index <= 4'd0;
    end
    else begin
      if (state != LOAD) begin
        load_count <= 4'd0;
      end
      else if (load_issue) begin
        load_count <= load_count + 4'd1;
      end

      if (state != LOAD) begin
        tbl_index <= 4'd0;
      end
      else if (tbl_valid) begin
        tbl_index <= tbl_index + 4'd1;
      end
    end
  end

  // host operations
  // only take samples the request fields, and IDLE is not left while an operation is under way
  always_ff @(posedge clk) begin
    if (take) begin
      host_op <= request_op;
      host_word <= request_addr;
    end
  end

  // response fields have no reset, so that they stay still while ack is high even across a reset
  assign weight_request = request_op == OP_WRITE || request_op == OP_READ;

  always_ff @(posedge clk) begin
    if (take) begin
      response_error <= !(request_op == OP_COUNT || (state == IDLE && weight_request));
    end
  end

  assign serve_write = host_start && host_op == OP_WRITE && !response_error;
  assign serve_read = host_start && host_op == OP_READ && !response_error;
  assign serve_count = host_start && host_op == OP_COUNT;

  always_comb begin
    case (host_word[1:0])
      2'd0: counter_value = count_accepted;
      2'd1: counter_value = count_masked;
      2'd2: counter_value = count_late;
      default: counter_value = count_output;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_start <= 1'b0;
      host_done <= 1'b0;
      host_pending <= 1'b0;
    end
    else begin
      host_start <= take;
      host_done <= (host_start && !serve_read) || host_return;
      if (take) begin
        host_pending <= 1'b1;
      end
      else if (host_done) begin
        host_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      host_data <= request_data;
    end
    else if (serve_count) begin
      host_data <= {224'd0, counter_value};
    end
    else if (host_return) begin
      host_data <= host_rdata;
    end
  end

  assign response_data = host_data;
  assign host_wdata = host_data;

  // weight memory host port
  always_ff @(posedge clk) begin
    if (rst) begin
      host_sel <= 1'b1;
      host_ce <= 1'b0;
      host_we <= 1'b0;
      host_read <= 1'b0;
      table_read <= 1'b0;
    end
    else begin
      host_sel <= state_next == IDLE || state_next == LOAD;
      host_ce <= serve_write || serve_read || load_issue;
      host_we <= serve_write;
      host_read <= serve_read;
      table_read <= load_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_write || serve_read) begin
      host_addr <= host_word;
    end
    else if (load_issue) begin
      host_addr <= TABLE_BASE + {2'd0, load_count};
    end
  end

  // read returns
  always_ff @(posedge clk) begin
    if (rst) begin
      host_line <= '0;
      table_line <= '0;
    end
    else begin
      host_line <= READ_LATENCY'({host_line, host_read});
      table_line <= READ_LATENCY'({table_line, table_read});
    end
  end

  assign host_return = host_line[READ_LATENCY-1];
  assign tbl_valid = table_line[READ_LATENCY-1];
  assign tbl_data = host_rdata;

endmodule
