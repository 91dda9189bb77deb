module pfe_bank (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clock;

  pfe_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_out     (bank_clock)
  );

  // the chip enable follows the gate enable so that a scan-shift clock never accesses the array
  fakeram_256x64 u_ram (
    .clk     (bank_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
