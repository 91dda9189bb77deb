module pfe_bank_array (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [2:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [49:0]  write_data,

  input  logic [7:0]   clear_banks,
  input  logic [7:0]   clear_address,
  output logic [7:0]   clear_grant,

  input  logic [7:0]   gather_banks,
  input  logic [63:0]  gather_address,
  output logic         gather_grant,

  output logic [399:0] bank_data
);

  logic [7:0] binning_read;
  logic [7:0] binning_write;
  logic [7:0] binning_use;
  logic [7:0] gather_use;

  // arbitration per bank: binning, then clear, then gather
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      binning_read[b] = read_valid & (read_bank == 3'(b));
      binning_write[b] = write_valid & (write_bank == 3'(b));
    end
  end

  assign binning_use = binning_read | binning_write;
  assign clear_grant = clear_banks & ~binning_use;

  // gather takes its three banks in one cycle or not at all
  assign gather_grant = (gather_banks != 8'd0) & ((gather_banks & (binning_use | clear_banks)) == 8'd0);
  assign gather_use = gather_banks & {8{gather_grant}};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] data;
    // bits 31:25 and 63:57 of a word are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign enable = binning_use[b] | clear_grant[b] | gather_use[b];
    assign write_enable = binning_write[b] | clear_grant[b];

    always_comb begin
      if (binning_write[b]) begin
        address = write_address;
      end else if (binning_read[b]) begin
        address = read_address;
      end else if (clear_grant[b]) begin
        address = clear_address;
      end else begin
        address = gather_address[8 * b +: 8];
      end
    end

    assign data = binning_write[b] ? {7'd0, write_data[49:25], 7'd0, write_data[24:0]} : 64'd0;

    pfe_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (data),
      .read_data    (read_data)
    );

    assign bank_data[50 * b +: 50] = {read_data[56:32], read_data[24:0]};
  end

endmodule
