module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] clear_stage;
  logic [1:0] release_stage;

  // asynchronous assertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_stage <= 2'b00;
    end
    else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // two plain stages, so that the distributed reset leaves a clock edge like any data signal
  always_ff @(posedge clk) begin
    release_stage <= {release_stage[0], clear_stage[1]};
  end

  // scan bypass
  // The bypass leg is built from kit cells that synthesis and layout keep, so that test_mode at 0
  // holds it at 0 in the netlist itself and rst_n reaches only the clear stages. The OR with the
  // release stage is left to synthesis, which gates fewer registers behind a kept reset cell.
  logic test_mode_n;
  logic bypass_reset;

  (* dont_touch = "true" *) INVx2_ASAP7_75t_L u_bypass_select (
    .A(test_mode),
    .Y(test_mode_n)
  );

  (* dont_touch = "true" *) NOR2x1_ASAP7_75t_L u_bypass_leg (
    .A(rst_n),
    .B(test_mode_n),
    .Y(bypass_reset)
  );

  assign rst = bypass_reset | !(test_mode | release_stage[1]);

endmodule
