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
  assign rst = test_mode ? !rst_n : !release_stage[1];

endmodule
