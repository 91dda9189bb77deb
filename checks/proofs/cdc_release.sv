module cdc_release #(
  parameter int PULSE_MIN_PS = 25000
) (
  input logic step,
  input logic rst_n,
  input logic hresetn,
  input logic start,
  input logic done,
  input logic enable,
  input logic hclk_long
);

  // one step is a tenth of a clk period (90.9 ps)
  // The proof script turns the flops on step into the solver's own steps, so step is never driven.
  // The shortest pulse is rounded down to whole steps, so the check also admits pulses slightly shorter than asked.
  localparam int STEP_FS = 90900;
  localparam int PULSE_MIN_STEPS = PULSE_MIN_PS * 1000 / STEP_FS;

  logic       clk;
  logic       hclk;
  logic [3:0] clk_phase;
  logic [4:0] hclk_phase;

  logic rst;
  logic hrst;
  logic req;
  logic ack;
  logic fabric_ready;
  logic compute_ready;

  // clocks
  // hclk takes 27 or 28 steps in each cycle, chosen freely, from any starting phase
  assign clk = clk_phase < 4'd5;
  assign hclk = hclk_phase < 5'd14;

  always_ff @(posedge step) begin
    clk_phase <= (clk_phase == 4'd9) ? 4'd0 : clk_phase + 4'd1;
    if (hclk_phase == 5'd27 || (hclk_phase == 5'd26 && !hclk_long)) begin
      hclk_phase <= 5'd0;
    end
    else begin
      hclk_phase <= hclk_phase + 5'd1;
    end
  end

  always @* begin
    assume (clk_phase <= 4'd9);
    assume (hclk_phase <= 5'd27);
  end

  // design under check
  pfe_reset_sync u_reset_compute (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst(rst)
  );

  pfe_reset_sync u_reset_fabric (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(1'b0),
    .rst(hrst)
  );

  pfe_cdc_req u_req (
    .clk(hclk),
    .rst(hrst),
    .start(start),
    .ack(ack),
    .peer_ready(compute_ready),
    .req(req),
    .idle(),
    .response_valid(),
    .released(),
    .abort(),
    .peer_ready_sync(),
    .local_ready(fabric_ready)
  );

  pfe_cdc_ack u_ack (
    .clk(clk),
    .rst(rst),
    .req(req),
    .peer_ready(fabric_ready),
    .enable(enable),
    .done(done),
    .take(),
    .ack(ack),
    .enable_sync(),
    .local_ready(compute_ready)
  );

  // hresetn pulses
  // A low run already under way at step 0 counts towards arming but is not bound by the shortest pulse.
  logic       first = 1'b1;
  logic       hresetn_past = 1'b1;
  logic       hrst_past = 1'b0;
  logic       seen_fall = 1'b0;
  logic [8:0] low_steps = 9'd0;
  logic       armed = 1'b0;
  logic       rise;

  assign rise = !first && !hresetn_past && hresetn;

  always_ff @(posedge step) begin
    first <= 1'b0;
    hresetn_past <= hresetn;
    hrst_past <= hrst;
    if (hresetn) begin
      low_steps <= 9'd0;
      seen_fall <= 1'b0;
    end
    else begin
      if (low_steps != 9'h1ff) begin
        low_steps <= low_steps + 9'd1;
      end
      if (!first && hresetn_past) begin
        seen_fall <= 1'b1;
      end
    end
    if (rise && low_steps >= PULSE_MIN_STEPS) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if (rise && seen_fall) begin
      assume (low_steps >= PULSE_MIN_STEPS);
    end
  end

  // release flag at the end of the fabric reset
  always @* begin
    if (!first && armed && hrst_past && !hrst) begin
      assert (!u_req.releasing);
    end
    cover (!first && armed && hrst_past && !hrst);
  end

endmodule
