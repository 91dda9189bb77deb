module pfe_point_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        run,
  input  logic        init_done,
  input  logic [3:0]  return_mask,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  // reserved fields of the point word are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tlast,

  input  logic        window_valid,
  input  logic        window_flush,
  input  logic [15:0] window_tail,

  output logic        base_event,
  output logic        head_event,
  output logic        flush_event,
  output logic [15:0] event_column,

  output logic        point_valid,
  output logic [2:0]  point_bank,
  output logic [7:0]  point_address,
  output logic        point_half,
  output logic [15:0] point_range,
  output logic [7:0]  point_intensity,

  input  logic [7:0]  blocked_banks,

  output logic        point_idle,
  output logic [31:0] count_accepted,
  output logic [31:0] count_masked,
  output logic [31:0] count_late
);

  typedef struct packed {
    logic        last;
    logic        drop;
    logic [15:0] column;
    logic [6:0]  ring;
    logic [7:0]  intensity;
    logic [15:0] range;
  } entry_t;

  entry_t      queue [3];
  entry_t      incoming;
  entry_t      current;
  logic [1:0]  count;
  logic [1:0]  fill_level;
  logic        push;
  logic        pop;
  logic        last_hold;
  logic        last_hold_next;

  logic [15:0] head;
  logic [15:0] distance;
  logic [15:0] closing;
  logic [15:0] lead;
  logic        in_window;
  logic        closed;
  logic        beyond;
  logic        blocked;
  logic        decide;
  logic        take_drop;
  logic        take_base;
  logic        take_bin;
  logic        take_late;
  logic        take_ahead;
  logic        far;
  logic        near;

  // port and field decode
  assign push = s_axis_tvalid & s_axis_tready;

  assign incoming.last = s_axis_tlast;
  assign incoming.drop = (s_axis_tdata[15:0] == 16'd0) | ~return_mask[s_axis_tdata[49:48]];
  assign incoming.column = s_axis_tdata[47:32];
  assign incoming.ring = s_axis_tdata[30:24];
  assign incoming.intensity = s_axis_tdata[23:16];
  assign incoming.range = s_axis_tdata[15:0];

  // window check of the oldest point
  assign current = queue[0];

  // the tail may move in the same cycle, which changes no outcome here
  assign distance = current.column - window_tail;
  assign closing = head - {current.column[15:1], 1'b0};
  assign lead = current.column - head;
  assign in_window = distance < 16'd32;
  assign closed = ~closing[15] & (closing >= 16'd3);
  assign beyond = ~lead[15] & (lead != 16'd0);
  assign blocked = blocked_banks[current.ring[2:0]];

  // the window takes a base or a frame end one cycle later
  assign decide = (count != 2'd0) & ~base_event & ~flush_event & ~window_flush;

  assign take_drop = decide & current.drop;
  assign near = decide & ~current.drop & window_valid & in_window;
  assign far = decide & ~current.drop & window_valid & ~in_window;
  assign take_base = decide & ~current.drop & ~window_valid & ~blocked;
  assign take_bin = near & ~closed & ~blocked;
  assign take_late = (near & closed) | (far & distance[15]);
  assign take_ahead = far & ~distance[15];

  assign point_valid = take_base | take_bin;
  assign point_bank = current.ring[2:0];
  assign point_address = {current.ring[6:3], current.column[4:1]};
  assign point_half = current.column[0];
  assign point_range = current.range;
  assign point_intensity = current.intensity;

  assign pop = take_drop | take_late | point_valid;

  // queue of three behind a registered ready
  assign fill_level = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push && fill_level == 2'd0) begin
      queue[0] <= incoming;
    end else if (pop) begin
      queue[0] <= queue[1];
    end

    if (push && fill_level == 2'd1) begin
      queue[1] <= incoming;
    end else if (pop) begin
      queue[1] <= queue[2];
    end

    if (push && fill_level == 2'd2) begin
      queue[2] <= incoming;
    end
  end

  // a frame end closes the port until its flush is over
  assign last_hold_next = (last_hold & ((count != 2'd0) | flush_event | window_flush)) | (push & s_axis_tlast);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      last_hold <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      count <= fill_level + {1'b0, push};
      last_hold <= last_hold_next;
      s_axis_tready <= run & init_done & ~window_flush & ~last_hold_next & ({1'b0, count} + {2'b00, push} <= 3'd2);
    end
  end

  // window events
  always_ff @(posedge clk) begin
    if (rst) begin
      base_event <= 1'b0;
      head_event <= 1'b0;
      flush_event <= 1'b0;
    end else begin
      base_event <= take_base;
      head_event <= beyond & (take_bin | take_ahead);
      flush_event <= pop & current.last;
    end
  end

  // the head follows the furthest binned column, a point ahead of the window moves it while it waits
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 16'd0;
    end else if (take_base | (beyond & (take_bin | take_ahead))) begin
      head <= current.column;
    end
  end

  always_ff @(posedge clk) begin
    if (take_base | take_bin | take_ahead) begin
      event_column <= current.column;
    end
  end

  // counters, one cycle behind the decisions
  // the two halves are incremented apart to keep the carry chain short
  function automatic logic [31:0] incremented(input logic [31:0] value);
    incremented[15:0] = value[15:0] + 16'd1;
    incremented[31:16] = value[31:16] + {15'd0, value[15:0] == 16'hffff};
  endfunction

  logic accepted_event;
  logic masked_event;
  logic late_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_event <= 1'b0;
      masked_event <= 1'b0;
      late_event <= 1'b0;
      count_accepted <= 32'd0;
      count_masked <= 32'd0;
      count_late <= 32'd0;
    end else begin
      accepted_event <= push;
      masked_event <= take_drop;
      late_event <= take_late;
      if (accepted_event) begin
        count_accepted <= incremented(count_accepted);
      end
      if (masked_event) begin
        count_masked <= incremented(count_masked);
      end
      if (late_event) begin
        count_late <= incremented(count_late);
      end
    end
  end

  // The input is idle only with its port closed: ready is registered, so the port can take a
  // transfer in the cycle after run falls, and a flush started then would run ahead of that point.
  assign point_idle = (count == 2'd0) & ~base_event & ~head_event & ~flush_event & ~s_axis_tready;

endmodule
