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
  logic access;
  logic access_write;

  // the chip enable and write enable are held at 0 while scan_en is 1, and the gate opens only on
  // the enable or in scan, so that no scan-shift clock accesses the array
  assign access = enable & ~scan_en;
  assign access_write = write_enable & ~scan_en;

  pfe_clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_out     (bank_clock)
  );

  fakeram_256x64 u_ram (
    .clk     (bank_clock),
    .ce_in   (access),
    .we_in   (access_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
