module pfe_lane_group (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         lane_valid,
    input  logic         lane_clear,
    input  logic         lane_last,
    input  logic [7:0]   lane_input,
    input  logic [63:0]  weight_bus,

    output logic [191:0] hold
);

    logic         group_valid;
    logic         group_clear;
    logic         group_last;
    logic         product_valid;
    logic         product_clear;
    logic         product_last;
    logic         acc_last;

    logic         pipe_enable;
    logic         pipe_clk;
    logic         hold_clk;

    logic [63:0]  group_weight;
    logic [7:0]   group_input;
    logic [191:0] acc;

    // step flags, ungated
    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
            group_clear <= 1'b0;
            group_last <= 1'b0;
            product_valid <= 1'b0;
            product_clear <= 1'b0;
            product_last <= 1'b0;
            acc_last <= 1'b0;
        end
        else begin
            group_valid <= lane_valid;
            group_clear <= lane_clear;
            group_last <= lane_last;
            product_valid <= group_valid;
            product_clear <= group_clear;
            product_last <= group_last;
            acc_last <= product_valid && product_last;
        end
    end

    // the pipeline clock runs while any stage holds a step. Stages without a
    // valid step load stale values, which the clear at step 0 discards.
    assign pipe_enable = lane_valid || group_valid || product_valid;

    pfe_clock_gate u_pipe_gate (
        .clk_in      (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .clk_out     (pipe_clk)
    );

    // group register stage
    always_ff @(posedge pipe_clk) begin
        group_weight <= weight_bus;
        group_input <= lane_input;
    end

    // lanes
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        pfe_lane u_lane (
            .clk        (pipe_clk),
            .weight     (group_weight[8*lane +: 8]),
            .input_byte (group_input),
            .clear      (product_clear),
            .acc        (acc[24*lane +: 24])
        );
    end

    // holding register, loaded in the cycle after step 23
    pfe_clock_gate u_hold_gate (
        .clk_in      (clk),
        .enable      (acc_last),
        .test_enable (scan_en),
        .clk_out     (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= acc;
    end

endmodule
