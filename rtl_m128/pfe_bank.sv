module pfe_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic       low_enable;
  logic       high_enable;
  logic       low_clock;
  logic       high_clock;
  logic       read_high;
  logic       low_access;
  logic       high_access;
  logic       access_write;
  logic [63:0] low_data;
  logic [63:0] high_data;

  // the address's top bit picks the half
  assign low_enable = enable & ~address[7];
  assign high_enable = enable & address[7];

  // each chip enable and the write enable are held at 0 while scan_en is 1, and each gate opens only
  // on its enable or in scan, so that no scan-shift clock accesses an array
  assign low_access = low_enable & ~scan_en;
  assign high_access = high_enable & ~scan_en;
  assign access_write = write_enable & ~scan_en;

  pfe_clock_gate u_low_gate (
    .clk_in      (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .clk_out     (low_clock)
  );

  pfe_clock_gate u_high_gate (
    .clk_in      (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .clk_out     (high_clock)
  );

  fakeram7_128x64 u_low (
    .clk     (low_clock),
    .ce_in   (low_access),
    .we_in   (access_write),
    .addr_in (address[6:0]),
    .wd_in   (write_data),
    .rd_out  (low_data)
  );

  fakeram7_128x64 u_high (
    .clk     (high_clock),
    .ce_in   (high_access),
    .we_in   (access_write),
    .addr_in (address[6:0]),
    .wd_in   (write_data),
    .rd_out  (high_data)
  );

  // read select
  // It follows the half of the last access, as each half's output holds its last word, so the bank
  // holds its read data between accesses as one 256-word memory does.
  always_ff @(posedge clk) begin
    if (enable) begin
      read_high <= address[7];
    end
  end

  assign read_data = read_high ? high_data : low_data;

endmodule
