module pfe_lane_array #(
    parameter int LANES = 32
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                lane_valid,
    input  logic                lane_clear,
    input  logic                lane_last,
    input  logic                lane_pass,
    input  logic [7:0]          lane_input,
    input  logic [8*LANES-1:0]  weight_data,

    output logic                hold_valid,
    output logic                hold_pass,
    output logic [24*LANES-1:0] hold_acc
);

    localparam int GROUPS = LANES / 8;

    logic group_last;
    logic group_pass;
    logic product_last;
    logic product_pass;
    logic acc_last;
    logic acc_pass;

    // pass tracking alongside the group pipelines
    always_ff @(posedge clk) begin
        if (rst) begin
            group_last <= 1'b0;
            group_pass <= 1'b0;
            product_last <= 1'b0;
            product_pass <= 1'b0;
            acc_last <= 1'b0;
            acc_pass <= 1'b0;
            hold_valid <= 1'b0;
            hold_pass <= 1'b0;
        end
        else begin
            group_last <= lane_valid && lane_last;
            group_pass <= lane_pass;
            product_last <= group_last;
            product_pass <= group_pass;
            acc_last <= product_last;
            acc_pass <= product_pass;
            hold_valid <= acc_last;
            if (acc_last) begin
                hold_pass <= acc_pass;
            end
        end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        pfe_lane_group u_group (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .lane_valid (lane_valid),
            .lane_clear (lane_clear),
            .lane_last  (lane_last),
            .lane_input (lane_input),
            .weight_bus (weight_data[64*group +: 64]),
            .hold       (hold_acc[192*group +: 192])
        );
    end

endmodule
