module pfe_cdc_req (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic ack,
  input  logic peer_ready,
  output logic req,
  output logic idle,
  output logic response_valid,
  output logic released,
  output logic abort,
  output logic peer_ready_sync,
  output logic local_ready
);

  logic ack_sync;
  logic releasing;

  pfe_sync_bit u_sync_ack (
    .clk(clk),
    .d(ack),
    .q(ack_sync)
  );

  pfe_sync_bit u_sync_ready (
    .clk(clk),
    .d(peer_ready),
    .q(peer_ready_sync)
  );

  // a new request needs the peer's half idle, also right after our own reset
  assign idle = !req && !releasing && !ack_sync && peer_ready_sync;
  assign abort = (req || releasing) && !peer_ready_sync;
  assign response_valid = req && ack_sync && peer_ready_sync;
  assign released = releasing && !ack_sync && peer_ready_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      releasing <= 1'b0;
      local_ready <= 1'b0;
    end
    else begin
      local_ready <= 1'b1;
      if (abort) begin
        req <= 1'b0;
        releasing <= 1'b0;
      end
      else if (start && idle) begin
        req <= 1'b1;
      end
      else if (response_valid) begin
        req <= 1'b0;
        releasing <= 1'b1;
      end
      else if (released) begin
        releasing <= 1'b0;
      end
    end
  end

endmodule
