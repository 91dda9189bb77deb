module pfe_weight_mem (
    input  logic         clk,
    input  logic         rst,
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
    logic [5:0]   macro_addr;
    logic         macro_clk;
    logic [255:0] macro_rdata;

    logic         read_done;
    logic         capture_clk;

    // port select
    assign macro_ce = host_sel ? host_ce : weight_ce;
    assign macro_we = host_sel && host_we;
    assign macro_addr = host_sel ? host_addr : weight_addr;

    pfe_clock_gate u_macro_gate (
        .clk_in      (clk),
        .enable      (macro_ce),
        .test_enable (scan_en),
        .clk_out     (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (host_wdata),
        .clk     (macro_clk),
        .ce_in   (macro_ce)
    );

    assign host_rdata = macro_rdata;

    // capture register at the macro outputs
    always_ff @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end
        else begin
            read_done <= macro_ce && !macro_we;
        end
    end

    pfe_clock_gate u_capture_gate (
        .clk_in      (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .clk_out     (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        weight_data <= macro_rdata;
    end

endmodule
