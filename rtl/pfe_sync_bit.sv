module pfe_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // no reset, so that nothing but the next stage loads the first flop
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
