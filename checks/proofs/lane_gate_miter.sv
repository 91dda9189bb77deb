module lane_gate_miter #(
  parameter bit HINTS = 1'b0,
  parameter bit RULE = 1'b1,
  parameter bit GAP = 1'b0
) (
  input logic         step,
  input logic         rst,
  input logic         feat_valid,
  input logic [191:0] feat_inputs,
  input logic         entry_free,
  input logic [63:0]  weight_bus,
  input logic         pause
);

  // one clk cycle is two solver steps
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // controller
  logic       lane_valid;
  logic       lane_clear;
  logic       lane_last;
  logic [7:0] lane_input;

  pfe_mac_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .feat_valid(feat_valid),
    .feat_ready(),
    .feat_inputs(feat_inputs),
    .entry_free(entry_free),
    .point_start(),
    .weight_ce(),
    .weight_addr(),
    .lane_valid(lane_valid),
    .lane_clear(lane_clear),
    .lane_last(lane_last),
    .lane_pass(),
    .lane_input(lane_input)
  );

  // With GAP set, pause can hold back any step from both groups, which the controller never does.
  // It is a bad input only.
  logic lane_valid_fed;

  assign lane_valid_fed = GAP ? lane_valid && !pause : lane_valid;

  // copies under check
  // The mutant differs only in the enable pin of its pipe gate, which the proof script ties to 1.
  logic [191:0] hold;
  logic [191:0] hold_mutant;

  pfe_lane_group original (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .lane_valid(lane_valid_fed),
    .lane_clear(lane_clear),
    .lane_last(lane_last),
    .lane_input(lane_input),
    .weight_bus(weight_bus),
    .hold(hold)
  );

  pfe_lane_group mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .lane_valid(lane_valid_fed),
    .lane_clear(lane_clear),
    .lane_last(lane_last),
    .lane_input(lane_input),
    .weight_bus(weight_bus),
    .hold(hold_mutant)
  );

  // power-up
  // Flops start from any value, the same in both copies, as one chip would. Reset is asserted at the
  // first clk edge and free after it.
  logic       first = 1'b1;
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  always @* begin
    if (cycles == 2'd0) begin
      assume (rst);
    end
    if (first) begin
      assume (original.group_valid == mutant.group_valid);
      assume (original.group_clear == mutant.group_clear);
      assume (original.group_last == mutant.group_last);
      assume (original.product_valid == mutant.product_valid);
      assume (original.product_clear == mutant.product_clear);
      assume (original.product_last == mutant.product_last);
      assume (original.acc_last == mutant.acc_last);
      assume (original.group_weight == mutant.group_weight);
      assume (original.group_input == mutant.group_input);
      assume (original.acc == mutant.acc);
      assume (hold == hold_mutant);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_start
    always @* begin
      if (first) begin
        assume (original.g_lane[lane].u_lane.product == mutant.g_lane[lane].u_lane.product);
      end
    end
  end

  // product rule
  // Where both pipe clocks rise and a lane's operands matched in the step before, its two products
  // match. The rule holds for any two pfe_lane instances and is proved on its own in product_rule.
  // It is assumed here because bit-level solvers do not get through the two multipliers in 20 minutes.
  logic       pipe_clk_past = 1'b0;
  logic       pipe_clk_mutant_past = 1'b0;
  logic [7:0] operands_equal_past = 8'd0;
  logic       pipe_edges;

  assign pipe_edges = original.pipe_clk && !pipe_clk_past && mutant.pipe_clk && !pipe_clk_mutant_past;

  always_ff @(posedge step) begin
    pipe_clk_past <= original.pipe_clk;
    pipe_clk_mutant_past <= mutant.pipe_clk;
    for (int lane = 0; lane < 8; lane++) begin
      operands_equal_past[lane] <= original.group_weight[8*lane +: 8] == mutant.group_weight[8*lane +: 8]
        && original.group_input == mutant.group_input;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rule
    always @* begin
      if (RULE && pipe_edges && operands_equal_past[lane]) begin
        assume (original.g_lane[lane].u_lane.product == mutant.g_lane[lane].u_lane.product);
      end
    end
  end

  // outputs of the two copies
  always @* begin
    hold_equal: assert (hold == hold_mutant);
  end

  // reachability
  // hold loads a non-zero sum in both copies, the two pipe clocks part, and the accumulators part
  logic acc_last_past = 1'b0;

  always_ff @(posedge clk) begin
    acc_last_past <= original.acc_last;
  end

  always @* begin
    hold_loaded: cover (cycles == 2'd3 && acc_last_past && hold != 192'd0 && hold_mutant != 192'd0);
    clocks_part: cover (cycles == 2'd3 && clk && original.pipe_clk != mutant.pipe_clk);
    sums_part: cover (cycles == 2'd3 && original.acc != mutant.acc);
  end

  // induction hints
  // The controller issues the 24 steps of a pass back to back, so each stage that takes a step
  // without clear follows a stage that took one in the cycle before. Group registers and products
  // match whenever their stage holds a step, and accumulators whenever the next load adds to them.
  if (HINTS) begin : g_hints
    always @* begin
      if (!first) begin
        assert (u_ctrl.step <= 5'd23);
        if (!u_ctrl.busy) begin
          assert (u_ctrl.step == 5'd0 && !u_ctrl.pass);
        end
        if (u_ctrl.busy && u_ctrl.step != 5'd0) begin
          assert (u_ctrl.issue_valid);
        end
        if (u_ctrl.issue_valid && !u_ctrl.issue_clear) begin
          assert (lane_valid);
        end
        if (lane_valid && !lane_clear) begin
          assert (original.group_valid);
        end
        if (original.group_valid && !original.group_clear) begin
          assert (original.product_valid);
        end

        assert (original.group_valid == mutant.group_valid);
        assert (original.group_clear == mutant.group_clear);
        assert (original.group_last == mutant.group_last);
        assert (original.product_valid == mutant.product_valid);
        assert (original.product_clear == mutant.product_clear);
        assert (original.product_last == mutant.product_last);
        assert (original.acc_last == mutant.acc_last);

        if (original.group_valid) begin
          assert (original.group_weight == mutant.group_weight);
          assert (original.group_input == mutant.group_input);
        end
        if ((original.product_valid && !original.product_clear) || original.acc_last) begin
          assert (original.acc == mutant.acc);
        end
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always @* begin
        if (!first && original.product_valid) begin
          assert (original.g_lane[lane].u_lane.product == mutant.g_lane[lane].u_lane.product);
        end
      end
    end
  end

endmodule

module product_rule (
  input logic       step,
  input logic       clk_a,
  input logic       clk_b,
  input logic [7:0] weight_a,
  input logic [7:0] weight_b,
  input logic [7:0] input_a,
  input logic [7:0] input_b,
  input logic       clear_a,
  input logic       clear_b
);

  // clocks and operands free in every step
  pfe_lane u_a (
    .clk(clk_a),
    .weight(weight_a),
    .input_byte(input_a),
    .clear(clear_a),
    .acc()
  );

  pfe_lane u_b (
    .clk(clk_b),
    .weight(weight_b),
    .input_byte(input_b),
    .clear(clear_b),
    .acc()
  );

  // no edge counts in the first step, where the solver's record of the clocks starts free
  logic clk_a_past = 1'b1;
  logic clk_b_past = 1'b1;
  logic operands_equal_past = 1'b0;

  always_ff @(posedge step) begin
    clk_a_past <= clk_a;
    clk_b_past <= clk_b;
    operands_equal_past <= weight_a == weight_b && input_a == input_b;
  end

  always @* begin
    if (clk_a && !clk_a_past && clk_b && !clk_b_past && operands_equal_past) begin
      products_equal: assert (u_a.product == u_b.product);
    end
  end

endmodule
