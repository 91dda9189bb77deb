module pfe_ahb_regs (
  input  logic         hclk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  output logic         ctrl_enable,
  output logic [3:0]   csr_range_shift,
  output logic [3:0]   csr_intensity_shift,
  output logic [4:0]   csr_requant_shift,
  output logic [3:0]   csr_return_mask,
  input  logic         status_idle,
  input  logic         status_running,

  output logic         cdc_req,
  input  logic         cdc_ack,
  output logic [1:0]   request_op,
  output logic [5:0]   request_addr,
  output logic [255:0] request_data,
  input  logic         response_error,
  input  logic [255:0] response_data,
  output logic         fabric_ready,
  input  logic         compute_ready
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COUNT = 2'd2;

  localparam logic [8:0] WORD_CTRL = 9'd0;
  localparam logic [8:0] WORD_SHIFT = 9'd1;
  localparam logic [8:0] WORD_MASK = 9'd2;
  localparam logic [8:0] WORD_STATUS = 9'd3;
  localparam logic [8:0] WORD_ID = 9'd8;
  localparam logic [15:0] PART_NUMBER = 16'h5046;

  // hclk cycles after an enable change during which the synchronized status is not trusted
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    READY,
    HOLD,
    ERROR_FIRST,
    ERROR_LAST,
    START,
    WAIT,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    ACT_READ,
    ACT_WRITE,
    ACT_ERROR,
    ACT_COMMIT,
    ACT_FETCH,
    ACT_COUNT
  } action_t;

  state_t state;
  state_t state_next;
  action_t action;

  logic        capture_valid;
  logic [2:0]  hold_age;
  logic [11:2] capture_addr;
  logic        capture_write;
  logic [2:0]  capture_size;

  logic [2:0]  transfer_size;
  logic        bus_transfer;
  logic        accept;
  logic        resume;
  logic        decide;
  logic [11:2] decide_addr;
  logic        decide_write;
  logic [2:0]  decide_size;

  logic        write_pending;
  logic        write_ctrl;
  logic        write_shift;
  logic        write_mask;
  logic        enable_toggle;
  logic        enable_next;
  logic [3:0]  range_shift_next;
  logic [3:0]  intensity_shift_next;
  logic [4:0]  requant_shift_next;
  logic [3:0]  return_mask_next;
  logic        shift_enable;
  logic        shift_clk;
  logic        mask_enable;
  logic        mask_clk;
  logic [1:0]  csr_reset_delay;
  logic        csr_reset;
  logic        quiet;
  logic        weight_allowed;
  logic        csr_allowed;
  logic [2:0]  settle;
  logic        engine_idle;
  logic        status_idle_sync;
  logic        status_running_sync;
  logic        compute_ready_sync;

  logic [1:0]  op_pending;
  logic        remote_error;
  logic        cdc_start;
  logic [1:0]  start_delay;
  logic        commit_take;
  logic        cdc_idle;
  logic        response_valid;
  logic        released;
  logic        abort;

  logic [31:0] read_value;
  logic [7:0] revision;
  logic [2:0]  response_part;
  logic [31:0] response_word;
  logic [7:0]  staging_write;
  logic        read_enable;
  logic        read_clk;
  logic        unused_bus;

  // NONSEQ and SEQ are served alike
  assign unused_bus = htrans[0];

  // An unaligned word transfer is refused as a size other than a word. The offset is folded into
  // size bit 0 before the capture, so a transfer held through reset keeps it too.
  assign transfer_size = {hsize[2:1], hsize[0] | haddr[1] | haddr[0]};

  // status from the compute domain
  pfe_sync_bit u_sync_idle (
    .clk(hclk),
    .d(status_idle),
    .q(status_idle_sync)
  );

  pfe_sync_bit u_sync_running (
    .clk(hclk),
    .d(status_running),
    .q(status_running_sync)
  );

  pfe_cdc_req u_cdc (
    .clk(hclk),
    .rst(rst),
    .start(cdc_start),
    .ack(cdc_ack),
    .peer_ready(compute_ready),
    .req(cdc_req),
    .idle(cdc_idle),
    .response_valid(response_valid),
    .released(released),
    .abort(abort),
    .peer_ready_sync(compute_ready_sync),
    .local_ready(fabric_ready)
  );

  // address phase capture
  // no reset: these follow the bus during reset, so that a transfer started in the first cycle
  // after hresetn rises is held and served once the internal reset ends
  always_ff @(posedge hclk) begin
    if (hready) begin
      capture_valid <= hsel && htrans[1];
      capture_addr <= haddr[11:2];
      capture_write <= hwrite;
      capture_size <= transfer_size;
    end
  end

  // decision source
  assign bus_transfer = hready && hsel && htrans[1];
  assign accept = bus_transfer && (state == READY || state == ERROR_LAST);
  assign resume = state == HOLD && capture_valid;
  assign decide = !rst && (accept || resume);
  assign decide_addr = resume ? capture_addr : haddr[11:2];
  assign decide_write = resume ? capture_write : hwrite;
  assign decide_size = resume ? capture_size : transfer_size;

  // access rules
  // a control write still in its data phase counts already, so that no shift, mask or weight
  // access slips in behind an enable
  assign engine_idle = status_idle_sync && settle == 3'd0 && !enable_toggle;
  assign quiet = !enable_next && engine_idle;
  assign csr_allowed = quiet;
  assign weight_allowed = quiet && compute_ready_sync;

  always_comb begin
    action = ACT_READ;
    if (decide_size != 3'b010) begin
      action = ACT_ERROR;
    end
    else if (decide_addr[11]) begin
      if (!weight_allowed) begin
        action = ACT_ERROR;
      end
      else if (!decide_write) begin
        action = ACT_FETCH;
      end
      else if (decide_addr[4:2] == 3'd7) begin
        action = ACT_COMMIT;
      end
      else begin
        action = ACT_WRITE;
      end
    end
    else if (decide_write) begin
      if ((decide_addr[10:2] == WORD_SHIFT || decide_addr[10:2] == WORD_MASK) && !csr_allowed) begin
        action = ACT_ERROR;
      end
      else begin
        action = ACT_WRITE;
      end
    end
    else if (decide_addr[10:5] == 6'd0 && decide_addr[4]) begin
      if (compute_ready_sync) begin
        action = ACT_COUNT;
      end
      else begin
        action = ACT_ERROR;
      end
    end
  end

  // transfer state
  always_comb begin
    state_next = state;
    if (rst) begin
      if (bus_transfer || (state == HOLD && capture_valid && !hold_age[2])) begin
        state_next = HOLD;
      end
      else begin
        state_next = READY;
      end
    end
    else begin
      case (state)
        READY, ERROR_LAST, HOLD: begin
          state_next = READY;
          if (decide) begin
            case (action)
              ACT_ERROR: state_next = ERROR_FIRST;
              ACT_COMMIT: state_next = START;
              ACT_FETCH: state_next = START;
              ACT_COUNT: state_next = START;
              default: state_next = READY;
            endcase
          end
        end
        ERROR_FIRST: begin
          state_next = ERROR_LAST;
        end
        FINISH: begin
          state_next = remote_error ? ERROR_FIRST : READY;
        end
        START: begin
          if (!compute_ready_sync) begin
            state_next = ERROR_FIRST;
          end
          else if (cdc_start) begin
            state_next = WAIT;
          end
        end
        WAIT: begin
          if (abort) begin
            state_next = ERROR_FIRST;
          end
          else if (request_op != OP_WRITE && response_valid) begin
            state_next = FINISH;
          end
          else if (request_op == OP_WRITE && released) begin
            state_next = remote_error ? ERROR_FIRST : READY;
          end
        end
        default: begin
          state_next = READY;
        end
      endcase
    end
  end

  // A transfer is held in reset only from the last four edges of the internal reset, after the port
  // has risen. A hold that lasts longer is left over from power-up, where state, capture_valid and
  // hreadyout can start as HOLD, 1 and 0 and hready then never rises to reload the capture.
  always_ff @(posedge hclk) begin
    if (rst && state == HOLD && !bus_transfer) begin
      hold_age <= hold_age[2] ? hold_age : hold_age + 3'd1;
    end
    else begin
      hold_age <= 3'd0;
    end
  end

  // registered bus response
  // the reset is folded into state_next, because a transfer captured during reset must be held
  always_ff @(posedge hclk) begin
    state <= state_next;
    hreadyout <= state_next == READY || state_next == ERROR_LAST;
    hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
  end

  // the response is taken into registers by response_valid alone, and decided on one cycle later
  always_ff @(posedge hclk) begin
    if (response_valid) begin
      remote_error <= response_error;
    end
  end

  // pending operation
  always_ff @(posedge hclk) begin
    if (rst) begin
      write_pending <= 1'b0;
      op_pending <= OP_WRITE;
    end
    else begin
      write_pending <= decide && action == ACT_WRITE;
      if (decide) begin
        case (action)
          ACT_FETCH: op_pending <= OP_READ;
          ACT_COUNT: op_pending <= OP_COUNT;
          default: op_pending <= OP_WRITE;
        endcase
      end
    end
  end

  // control registers
  assign write_ctrl = write_pending && !capture_addr[11] && capture_addr[10:2] == WORD_CTRL;
  assign write_shift = write_pending && !capture_addr[11] && capture_addr[10:2] == WORD_SHIFT;
  assign write_mask = write_pending && !capture_addr[11] && capture_addr[10:2] == WORD_MASK;
  assign enable_toggle = write_ctrl && hwdata[0] != ctrl_enable;

  // a read right behind a write sees the written value
  always_comb begin
    enable_next = write_ctrl ? hwdata[0] : ctrl_enable;
    range_shift_next = write_shift ? hwdata[3:0] : csr_range_shift;
    intensity_shift_next = write_shift ? hwdata[11:8] : csr_intensity_shift;
    requant_shift_next = write_shift ? hwdata[20:16] : csr_requant_shift;
    return_mask_next = write_mask ? hwdata[3:0] : csr_return_mask;
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end
    else begin
      ctrl_enable <= enable_next;
    end
  end

  // SHIFT and MASK are cleared by the fabric reset two hclk cycles after it clears CTRL.enable.
  // The compute side copies them only on an edge at which it still sees the enable high, which is
  // at most 0.9 ns plus two clk cycles after CTRL.enable falls, so no copy is taken while they change.
  // A write reaches them only while the engine is disabled and idle.
  always_ff @(posedge hclk) begin
    csr_reset_delay <= {csr_reset_delay[0], rst};
  end

  assign csr_reset = csr_reset_delay[1];

  // SHIFT and MASK run on gated clocks, which tick only in their reset and on a write. The reset is
  // part of the enables, so synthesis can't infer these gates.
  assign shift_enable = csr_reset || write_shift;
  assign mask_enable = csr_reset || write_mask;

  pfe_clock_gate u_shift_gate (
    .clk_in(hclk),
    .enable(shift_enable),
    .test_enable(scan_en),
    .clk_out(shift_clk)
  );

  pfe_clock_gate u_mask_gate (
    .clk_in(hclk),
    .enable(mask_enable),
    .test_enable(scan_en),
    .clk_out(mask_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (csr_reset) begin
      csr_range_shift <= 4'd0;
      csr_intensity_shift <= 4'd0;
      csr_requant_shift <= 5'd0;
    end
    else begin
      csr_range_shift <= hwdata[3:0];
      csr_intensity_shift <= hwdata[11:8];
      csr_requant_shift <= hwdata[20:16];
    end
  end

  always_ff @(posedge mask_clk) begin
    if (csr_reset) begin
      csr_return_mask <= 4'hf;
    end
    else begin
      csr_return_mask <= hwdata[3:0];
    end
  end

  // status settling after an enable change
  always_ff @(posedge hclk) begin
    if (rst) begin
      settle <= SETTLE_CYCLES;
    end
    else if (enable_toggle) begin
      settle <= SETTLE_CYCLES;
    end
    else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // commit delay
  // part 7 is taken at the first edge of its data phase and the request waits three more edges.
  // hwdata taken just after hresetn fell can be garbage, and the internal reset arrives in time to
  // stop such a commit.
  always_ff @(posedge hclk) begin
    if (rst) begin
      start_delay <= 2'd0;
    end
    else if (decide) begin
      start_delay <= action == ACT_COMMIT ? 2'd3 : 2'd0;
    end
    else if (start_delay != 2'd0) begin
      start_delay <= start_delay - 2'd1;
    end
  end

  assign commit_take = state == START && op_pending == OP_WRITE && start_delay == 2'd3;
  assign cdc_start = state == START && compute_ready_sync && cdc_idle && start_delay == 2'd0;

  // weight staging
  for (genvar part = 0; part < 8; part++) begin : g_staging
    assign staging_write[part] = capture_addr[11] && capture_addr[4:2] == 3'(part)
                                 && (write_pending || commit_take);

    always_ff @(posedge hclk) begin
      if (staging_write[part]) begin
        request_data[32 * part +: 32] <= hwdata;
      end
    end
  end

  // request fields, held while cdc_req is high
  always_ff @(posedge hclk) begin
    if (cdc_start) begin
      request_op <= op_pending;
      if (op_pending == OP_COUNT) begin
        request_addr <= {4'd0, capture_addr[3:2]};
      end
      else begin
        request_addr <= capture_addr[10:5];
      end
    end
  end

  // block identity
  pfe_revision u_revision (
    .revision(revision)
  );

  // read data
  always_comb begin
    read_value = 32'd0;
    if (!decide_addr[11]) begin
      case (decide_addr[10:2])
        WORD_CTRL: begin
          read_value[0] = enable_next;
        end
        WORD_SHIFT: begin
          read_value[3:0] = range_shift_next;
          read_value[11:8] = intensity_shift_next;
          read_value[20:16] = requant_shift_next;
        end
        WORD_MASK: begin
          read_value[3:0] = return_mask_next;
        end
        WORD_STATUS: begin
          read_value[0] = engine_idle;
          read_value[1] = status_running_sync;
          read_value[2] = !compute_ready_sync;
        end
        WORD_ID: begin
          read_value[31:16] = PART_NUMBER;
          read_value[7:0] = revision;
        end
        default: begin
        end
      endcase
    end
  end

  assign response_part = request_op == OP_COUNT ? 3'd0 : capture_addr[4:2];
  assign response_word = response_data[32 * response_part +: 32];

  // hrdata runs on a gated clock that ticks in reset and when either source loads it
  assign read_enable = rst || (decide && action == ACT_READ)
                       || (state == WAIT && response_valid && request_op != OP_WRITE);

  pfe_clock_gate u_read_gate (
    .clk_in(hclk),
    .enable(read_enable),
    .test_enable(scan_en),
    .clk_out(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      hrdata <= 32'd0;
    end
    else if (decide && action == ACT_READ) begin
      hrdata <= read_value;
    end
    else begin
      hrdata <= response_word;
    end
  end

endmodule
