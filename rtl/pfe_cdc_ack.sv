module pfe_cdc_ack (
  input  logic clk,
  input  logic rst,
  input  logic req,
  input  logic peer_ready,
  input  logic enable,
  input  logic done,
  output logic take,
  output logic ack,
  output logic enable_sync,
  output logic local_ready
);

  logic req_sync;
  logic peer_ready_sync;
  logic armed;
  logic serving;

  pfe_sync_bit u_sync_req (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  pfe_sync_bit u_sync_ready (
    .clk(clk),
    .d(peer_ready),
    .q(peer_ready_sync)
  );

  pfe_sync_bit u_sync_enable (
    .clk(clk),
    .d(enable),
    .q(enable_sync)
  );

  // a request is taken only after req was seen low, so that a level left from before our own
  // reset is never answered
  assign take = armed && req_sync && peer_ready_sync && !serving && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      serving <= 1'b0;
      ack <= 1'b0;
      local_ready <= 1'b0;
    end
    else begin
      local_ready <= 1'b1;

      if (!req_sync) begin
        armed <= 1'b1;
      end
      else if (take) begin
        armed <= 1'b0;
      end

      if (take) begin
        serving <= 1'b1;
      end
      else if (done) begin
        serving <= 1'b0;
      end

      // answer only a requester that is still there
      if (serving && done) begin
        ack <= req_sync && peer_ready_sync;
      end
      else if (!req_sync || !peer_ready_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
