module csr_copy (
  input logic         step,
  input logic         rst_in,
  input logic         scan_en_in,
  input logic         hsel_in,
  input logic [11:0]  haddr_in,
  input logic [1:0]   htrans_in,
  input logic         hwrite_in,
  input logic [2:0]   hsize_in,
  input logic [31:0]  hwdata_in,
  input logic         status_idle_in,
  input logic         status_running_in,
  input logic         cdc_ack_in,
  input logic         response_error_in,
  input logic         compute_ready_in
);

  // one hclk cycle is two solver steps
  logic hclk = 1'b0;

  always_ff @(posedge step) begin
    hclk <= !hclk;
  end

  // inputs change just after a rising hclk edge, as register outputs do
  logic         rst;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         status_idle;
  logic         status_running;
  logic         cdc_ack;
  logic         response_error;
  logic         compute_ready;

  always_ff @(posedge hclk) begin
    rst <= rst_in;
    hsel <= hsel_in;
    haddr <= haddr_in;
    htrans <= htrans_in;
    hwrite <= hwrite_in;
    hsize <= hsize_in;
    hwdata <= hwdata_in;
    status_idle <= status_idle_in;
    status_running <= status_running_in;
    cdc_ack <= cdc_ack_in;
    response_error <= response_error_in;
    compute_ready <= compute_ready_in;
  end

  // scan_en is 0 in function
  always @* begin
    assume (!scan_en_in);
  end

  logic        hready;
  logic        ctrl_enable;
  logic [3:0]  range_shift;
  logic [3:0]  intensity_shift;
  logic [4:0]  requant_shift;
  logic [3:0]  return_mask;

  pfe_ahb_regs u_regs (
    .hclk(hclk),
    .rst(rst),
    .scan_en(scan_en_in),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hready),
    .hrdata(),
    .hresp(),
    .ctrl_enable(ctrl_enable),
    .csr_range_shift(range_shift),
    .csr_intensity_shift(intensity_shift),
    .csr_requant_shift(requant_shift),
    .csr_return_mask(return_mask),
    .status_idle(status_idle),
    .status_running(status_running),
    .cdc_req(),
    .cdc_ack(cdc_ack),
    .request_op(),
    .request_addr(),
    .request_data(),
    .response_error(response_error),
    .response_data(256'd0),
    .fabric_ready(),
    .compute_ready(compute_ready)
  );

  // history at the rising hclk edges
  // The compute side copies the registers only at an edge at which it still sees CTRL.enable high,
  // at most the 0.9 ns crossing bound plus two clk cycles after the enable falls, which is less than
  // two hclk cycles. So a register may change only where CTRL.enable was 0 in both cycles before.
  logic [16:0] registers;
  logic [16:0] registers_past;
  logic        enable_past;
  logic        enable_older;
  logic        enable_oldest;
  logic [2:0]  cycles = 3'd0;

  assign registers = {range_shift, intensity_shift, requant_shift, return_mask};

  always_ff @(posedge hclk) begin
    registers_past <= registers;
    enable_past <= ctrl_enable;
    enable_older <= enable_past;
    enable_oldest <= enable_older;
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  always @* begin
    if (cycles >= 3'd3 && registers != registers_past) begin
      assert (!enable_past && !enable_older);
    end

    // a reset that clears the registers behind a high enable, and a write, both reachable
    cover (cycles >= 3'd4 && registers != registers_past && enable_oldest && rst);
    cover (cycles >= 3'd4 && registers != registers_past && !rst && !enable_oldest);
  end

endmodule
