module window_miter #(
  parameter int ENV = 0,
  parameter bit HINTS = 1'b0,
  parameter bit WARM = 1'b0
) (
  input logic         clk,
  input logic         rst,

  input logic         flush_all,
  input logic         base_event_free,
  input logic         head_event_free,
  input logic         flush_event_free,
  input logic [15:0]  event_column_free,
  input logic         mark_valid_free,
  input logic [3:0]   mark_slot_free,
  input logic [3:0]   mark_group_free,
  input logic [15:0]  pending_slots_free,
  input logic         point_idle_free,
  input logic         binning_idle_free,
  input logic         gather_idle,
  input logic [7:0]   clear_grant,
  input logic         gather_done,

  input logic         run,
  input logic [3:0]   return_mask,
  input logic         s_axis_tvalid,
  input logic [63:0]  s_axis_tdata,
  input logic         s_axis_tlast,
  input logic [399:0] bank_data
);

  // ENV 0 leaves every input of the window free.
  // ENV 1 adds the two rules that the point input and the gather keep (proved in point_in_rule and gather_rule).
  // ENV 2 also drives the window from the real point input and binning, fed from the original copy.
  localparam bit RULES = ENV >= 1;
  localparam bit FRONT = ENV >= 2;

  typedef enum logic [1:0] {
    INIT,
    IDLE,
    GATHER,
    CLEAR
  } state_t;

  logic        base_event;
  logic        head_event;
  logic        flush_event;
  logic [15:0] event_column;
  logic        mark_valid;
  logic [3:0]  mark_slot;
  logic [3:0]  mark_group;
  logic [15:0] pending_slots;
  logic        point_idle;
  logic        binning_idle;

  // original outputs
  logic        window_valid;
  logic        window_flush;
  logic [15:0] window_tail;
  logic [7:0]  clear_banks;
  logic [7:0]  clear_address;
  logic        gather_start;
  logic [3:0]  gather_slot;
  logic [14:0] gather_pair;
  logic [15:0] gather_groups;
  logic        gather_left_missing;
  logic        init_done;
  logic        front_idle;

  // mutant outputs
  logic        window_valid_mutant;
  logic        window_flush_mutant;
  logic [15:0] window_tail_mutant;
  logic [7:0]  clear_banks_mutant;
  logic [7:0]  clear_address_mutant;
  logic        gather_start_mutant;
  logic [3:0]  gather_slot_mutant;
  logic [14:0] gather_pair_mutant;
  logic [15:0] gather_groups_mutant;
  logic        gather_left_missing_mutant;
  logic        init_done_mutant;
  logic        front_idle_mutant;

  // front end
  if (FRONT) begin : g_front
    logic       point_valid;
    logic [2:0] point_bank;
    logic [7:0] point_address;
    logic       point_half;
    logic [15:0] point_range;
    logic [7:0] point_intensity;
    logic [7:0] blocked_banks;

    pfe_point_in u_point_in (
      .clk(clk),
      .rst(rst),
      .run(run),
      .init_done(init_done),
      .return_mask(return_mask),
      .s_axis_tvalid(s_axis_tvalid),
      .s_axis_tready(),
      .s_axis_tdata(s_axis_tdata),
      .s_axis_tlast(s_axis_tlast),
      .window_valid(window_valid),
      .window_flush(window_flush),
      .window_tail(window_tail),
      .base_event(base_event),
      .head_event(head_event),
      .flush_event(flush_event),
      .event_column(event_column),
      .point_valid(point_valid),
      .point_bank(point_bank),
      .point_address(point_address),
      .point_half(point_half),
      .point_range(point_range),
      .point_intensity(point_intensity),
      .blocked_banks(blocked_banks),
      .point_idle(point_idle),
      .count_accepted(),
      .count_masked(),
      .count_late()
    );

    pfe_binning u_binning (
      .clk(clk),
      .rst(rst),
      .point_valid(point_valid),
      .point_bank(point_bank),
      .point_address(point_address),
      .point_half(point_half),
      .point_range(point_range),
      .point_intensity(point_intensity),
      .mark_valid(mark_valid),
      .mark_slot(mark_slot),
      .mark_group(mark_group),
      .pending_slots(pending_slots),
      .blocked_banks(blocked_banks),
      .read_valid(),
      .read_bank(),
      .read_address(),
      .write_valid(),
      .write_bank(),
      .write_address(),
      .write_data(),
      .bank_data(bank_data),
      .binning_idle(binning_idle)
    );
  end else begin : g_free
    assign base_event = base_event_free;
    assign head_event = head_event_free;
    assign flush_event = flush_event_free;
    assign event_column = event_column_free;
    assign mark_valid = mark_valid_free;
    assign mark_slot = mark_slot_free;
    assign mark_group = mark_group_free;
    assign pending_slots = pending_slots_free;
    assign point_idle = point_idle_free;
    assign binning_idle = binning_idle_free;
  end

  // copies under check
  pfe_window original (
    .clk(clk),
    .rst(rst),
    .flush_all(flush_all),
    .base_event(base_event),
    .head_event(head_event),
    .flush_event(flush_event),
    .event_column(event_column),
    .mark_valid(mark_valid),
    .mark_slot(mark_slot),
    .mark_group(mark_group),
    .pending_slots(pending_slots),
    .point_idle(point_idle),
    .binning_idle(binning_idle),
    .gather_idle(gather_idle),
    .window_valid(window_valid),
    .window_flush(window_flush),
    .window_tail(window_tail),
    .clear_banks(clear_banks),
    .clear_address(clear_address),
    .clear_grant(clear_grant),
    .gather_start(gather_start),
    .gather_slot(gather_slot),
    .gather_pair(gather_pair),
    .gather_groups(gather_groups),
    .gather_left_missing(gather_left_missing),
    .gather_done(gather_done),
    .init_done(init_done),
    .front_idle(front_idle)
  );

  pfe_window mutant (
    .clk(clk),
    .rst(rst),
    .flush_all(flush_all),
    .base_event(base_event),
    .head_event(head_event),
    .flush_event(flush_event),
    .event_column(event_column),
    .mark_valid(mark_valid),
    .mark_slot(mark_slot),
    .mark_group(mark_group),
    .pending_slots(pending_slots),
    .point_idle(point_idle),
    .binning_idle(binning_idle),
    .gather_idle(gather_idle),
    .window_valid(window_valid_mutant),
    .window_flush(window_flush_mutant),
    .window_tail(window_tail_mutant),
    .clear_banks(clear_banks_mutant),
    .clear_address(clear_address_mutant),
    .clear_grant(clear_grant),
    .gather_start(gather_start_mutant),
    .gather_slot(gather_slot_mutant),
    .gather_pair(gather_pair_mutant),
    .gather_groups(gather_groups_mutant),
    .gather_left_missing(gather_left_missing_mutant),
    .gather_done(gather_done),
    .init_done(init_done_mutant),
    .front_idle(front_idle_mutant)
  );

  // power-up
  // Flops without reset start from any value, but from the same value in both copies, as one chip would.
  logic first = 1'b1;
  logic rst_past = 1'b1;
  logic gather_busy;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    rst_past <= rst;
  end

  always @* begin
    if (first) begin
      assume (rst == !WARM);
      assume (original.state == mutant.state);
      assume (original.window_head == mutant.window_head);
      assume (original.head_distance == mutant.head_distance);
      assume (original.tail_gathered == mutant.tail_gathered);
      assume (original.next_gathered == mutant.next_gathered);
      assume (original.gather_target == mutant.gather_target);
      assume (original.clear_remaining == mutant.clear_remaining);
      assume (original.moved == mutant.moved);
      assume (original.tail_groups == mutant.tail_groups);
      assume (original.next_groups == mutant.next_groups);
      assume (original.any_dirty == mutant.any_dirty);
      assume (original.window_valid == mutant.window_valid);
      assume (original.window_flush == mutant.window_flush);
      assume (original.window_tail == mutant.window_tail);
      assume (original.clear_banks == mutant.clear_banks);
      assume (original.clear_address == mutant.clear_address);
      assume (original.init_done == mutant.init_done);
      assume (original.gather_start == mutant.gather_start);
      assume (original.gather_slot == mutant.gather_slot);
      assume (original.gather_pair == mutant.gather_pair);
      assume (original.gather_groups == mutant.gather_groups);
      assume (original.gather_left_missing == mutant.gather_left_missing);
      assume (original.front_idle == mutant.front_idle);
      for (int s = 0; s < 16; s++) begin
        assume (original.dirty[s] == mutant.dirty[s]);
      end
    end
  end

  // warm start
  // A search for differences can start where the initial clear ends, with no point taken yet, to
  // save the 257 cycles of the clear. Proofs always start from reset.
  if (WARM) begin : g_warm
    always @* begin
      if (first) begin
        assume (original.state == IDLE);
        assume (original.init_done && !original.window_valid && !original.window_flush);
        assume (original.clear_banks == 8'd0 && original.clear_address == 8'd0 && original.clear_remaining == 16'd0);
        assume (!original.tail_gathered && !original.next_gathered && !original.gather_target);
        assume (!original.moved && !original.gather_start && !original.front_idle && !gather_busy);
        assume (original.tail_groups == 16'd0 && original.next_groups == 16'd0 && !original.any_dirty);
        for (int s = 0; s < 16; s++) begin
          assume (original.dirty[s] == 16'd0);
        end
      end
    end
  end

  if (WARM && FRONT) begin : g_warm_front
    always @* begin
      if (first) begin
        assume (g_front.u_point_in.count == 2'd0 && !g_front.u_point_in.last_hold);
        assume (!g_front.u_point_in.s_axis_tready && g_front.u_point_in.head == 16'd0);
        assume (!base_event && !head_event && !flush_event);
        assume (!g_front.u_binning.read_valid && !g_front.u_binning.data_valid);
        assume (!g_front.u_binning.compare_valid && !g_front.u_binning.update_valid);
        assume (!g_front.u_binning.write_valid && g_front.u_binning.blocked_banks == 8'd0);
        assume (pending_slots == 16'd0);
      end
    end
  end

  // point input rule
  // base_event is registered from a base take, which needs an empty window and no base in flight
  logic window_valid_past;
  logic base_event_past;

  always_ff @(posedge clk) begin
    window_valid_past <= window_valid;
    base_event_past <= base_event;
  end

  if (RULES && !FRONT) begin : g_point_rule
    always @* begin
      if (!first && rst_past) begin
        assume (!base_event);
      end
      if (!first && !rst_past && base_event) begin
        assume (!window_valid_past && !base_event_past);
      end
    end
  end

  // gather rule
  // gather_done only answers a gather_start of an earlier cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_busy <= 1'b0;
    end else if (gather_start) begin
      gather_busy <= 1'b1;
    end else if (gather_done) begin
      gather_busy <= 1'b0;
    end
  end

  if (RULES) begin : g_gather_rule
    always @* begin
      if (!first && gather_done) begin
        assume (gather_busy);
      end
    end
  end

  // outputs of the two copies
  always @* begin
    assert (window_valid == window_valid_mutant);
    assert (window_flush == window_flush_mutant);
    assert (window_tail == window_tail_mutant);
    assert (clear_banks == clear_banks_mutant);
    assert (clear_address == clear_address_mutant);
    assert (gather_start == gather_start_mutant);
    assert (gather_slot == gather_slot_mutant);
    assert (gather_pair == gather_pair_mutant);
    assert (gather_groups == gather_groups_mutant);
    assert (gather_left_missing == gather_left_missing_mutant);
    assert (init_done == init_done_mutant);
    assert (front_idle == front_idle_mutant);
  end

  // induction hints
  // Every register but gather_target matches, and gather_target matches once a gather is past its first cycle.
  if (HINTS) begin : g_hints
    always @* begin
      if (!first) begin
        assert (original.state == mutant.state);
        assert (original.window_head == mutant.window_head);
        assert (original.head_distance == mutant.head_distance);
        assert (original.tail_gathered == mutant.tail_gathered);
        assert (original.next_gathered == mutant.next_gathered);
        assert (original.clear_remaining == mutant.clear_remaining);
        assert (original.moved == mutant.moved);
        assert (original.tail_groups == mutant.tail_groups);
        assert (original.next_groups == mutant.next_groups);
        assert (original.any_dirty == mutant.any_dirty);
        for (int s = 0; s < 16; s++) begin
          assert (original.dirty[s] == mutant.dirty[s]);
        end
        if (original.state == GATHER) begin
          assert (window_valid);
          assert (original.gather_target == original.tail_gathered);
          if (!gather_start) begin
            assert (mutant.gather_target == original.gather_target);
          end
        end
        if (gather_start) begin
          assert (original.state == GATHER && !gather_busy);
        end
        if (gather_busy) begin
          assert (original.state == GATHER);
        end
      end
    end
  end

endmodule

module point_in_rule (
  input logic        clk,
  input logic        rst,
  input logic        run,
  input logic        init_done,
  input logic [3:0]  return_mask,
  input logic        s_axis_tvalid,
  input logic [63:0] s_axis_tdata,
  input logic        s_axis_tlast,
  input logic        window_valid,
  input logic        window_flush,
  input logic [15:0] window_tail,
  input logic [7:0]  blocked_banks
);

  logic base_event;

  pfe_point_in u_point_in (
    .clk(clk),
    .rst(rst),
    .run(run),
    .init_done(init_done),
    .return_mask(return_mask),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .window_valid(window_valid),
    .window_flush(window_flush),
    .window_tail(window_tail),
    .base_event(base_event),
    .head_event(),
    .flush_event(),
    .event_column(),
    .point_valid(),
    .point_bank(),
    .point_address(),
    .point_half(),
    .point_range(),
    .point_intensity(),
    .blocked_banks(blocked_banks),
    .point_idle(),
    .count_accepted(),
    .count_masked(),
    .count_late()
  );

  logic first = 1'b1;
  logic rst_past = 1'b1;
  logic window_valid_past;
  logic base_event_past;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    rst_past <= rst;
    window_valid_past <= window_valid;
    base_event_past <= base_event;
  end

  always @* begin
    if (!first && rst_past) begin
      assert (!base_event);
    end
    if (!first && !rst_past && base_event) begin
      assert (!window_valid_past && !base_event_past);
    end
  end

endmodule

module gather_rule (
  input logic         clk,
  input logic         rst,
  input logic [3:0]   range_shift,
  input logic [3:0]   intensity_shift,
  input logic         gather_start,
  input logic [3:0]   gather_slot,
  input logic [14:0]  gather_pair,
  input logic [15:0]  gather_groups,
  input logic         gather_left_missing,
  input logic         gather_grant,
  input logic [399:0] bank_data,
  input logic         feat_ready
);

  logic gather_done;

  pfe_gather u_gather (
    .clk(clk),
    .rst(rst),
    .range_shift(range_shift),
    .intensity_shift(intensity_shift),
    .gather_start(gather_start),
    .gather_slot(gather_slot),
    .gather_pair(gather_pair),
    .gather_groups(gather_groups),
    .gather_left_missing(gather_left_missing),
    .gather_done(gather_done),
    .gather_idle(),
    .gather_banks(),
    .gather_address(),
    .gather_grant(gather_grant),
    .bank_data(bank_data),
    .feat_valid(),
    .feat_ready(feat_ready),
    .feat_inputs(),
    .feat_ring(),
    .feat_column(),
    .feat_range()
  );

  // reset is held in the first cycle, as at power-up
  logic first = 1'b1;
  logic gather_busy;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) begin
      gather_busy <= 1'b0;
    end else if (gather_start) begin
      gather_busy <= 1'b1;
    end else if (gather_done) begin
      gather_busy <= 1'b0;
    end
  end

  always @* begin
    if (first) begin
      assume (rst);
    end
    if (!first && gather_done) begin
      assert (gather_busy);
    end
  end

endmodule
