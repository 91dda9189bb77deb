module pfe_weight_mem (
    input  logic         clk,
    input  logic         scan_en,

    input  logic         host_sel,
    input  logic         host_ce,
    input  logic         host_we,
    input  logic [5:0]   host_addr,
    input  logic [255:0] host_wdata,
    output logic [255:0] host_rdata,

    input  logic         weight_ce,
    input  logic [5:0]   weight_addr,
    output logic [255:0] weight_data
);

    logic         macro_ce;
    logic         macro_we;
    logic         access;
    logic         access_write;
    logic [5:0]   macro_addr;
    logic         macro_clk;
    logic [255:0] macro_rdata;

    // port select
    assign macro_ce = host_sel ? host_ce : weight_ce;
    assign macro_we = host_sel && host_we;
    assign macro_addr = host_sel ? host_addr : weight_addr;

    // the chip enable and write enable are held at 0 while scan_en is 1, so that no scan-shift
    // clock accesses the macro and its contents last through an in-system scan test
    assign access = macro_ce & ~scan_en;
    assign access_write = macro_we & ~scan_en;

    pfe_clock_gate u_macro_gate (
        .clk_in      (clk),
        .enable      (macro_ce),
        .test_enable (scan_en),
        .clk_out     (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (access_write),
        .wd_in   (host_wdata),
        .clk     (macro_clk),
        .ce_in   (access)
    );

    assign host_rdata = macro_rdata;

    // The lane groups' weight registers take the macro's outputs directly: the weight address
    // reaches the macro one cycle after its step (the controller's address stage), so the data
    // arrives with the lane stage, as the capture register's output did in release 1.4.
    assign weight_data = macro_rdata;

endmodule
