module pfe_requant_unit #(
    parameter bit UNIT = 1'b0
) (
    input  logic         clk,
    input  logic [4:0]   requant_shift,

    input  logic         tbl_valid,
    input  logic [3:0]   tbl_index,
    input  logic [255:0] tbl_data,

    input  logic         select_pass,
    input  logic [3:0]   select_channel,
    input  logic         select_valid,
    input  logic [4:0]   stage_valid,
    input  logic [383:0] hold_acc,

    output logic [7:0]   result
);

    logic [23:0] bias [32];
    logic [15:0] scale [32];
    logic        bias_write;
    logic        scale_write;

    logic [23:0] select_acc;
    logic [23:0] select_bias;
    logic [15:0] select_scale;

    logic signed [24:0] sum;
    logic        [15:0] sum_scale;

    logic signed [32:0] product_low;
    logic signed [32:0] product_high;

    logic signed [40:0] product;

    logic        [4:0]  shift;
    logic signed [72:0] shifted;
    logic               quotient_negative;
    logic               quotient_large;
    logic        [6:0]  quotient_low;
    logic               round_up;

    logic        [6:0]  rounded;
    logic        [6:0]  rounded_q;

    // table load, entry {pass, channel within the unit}
    assign bias_write = tbl_valid && !tbl_index[3] && tbl_index[1] == UNIT;
    assign scale_write = tbl_valid && tbl_index[3:2] == 2'b10 && tbl_index[0] == UNIT;

    always_ff @(posedge clk) begin
        if (bias_write) begin
            for (int channel = 0; channel < 8; channel++) begin
                bias[{tbl_index[2], tbl_index[0], 3'(channel)}] <= tbl_data[32*channel +: 24];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scale_write) begin
            for (int channel = 0; channel < 16; channel++) begin
                scale[{tbl_index[1], 4'(channel)}] <= tbl_data[16*channel +: 16];
            end
        end
    end

    // Each stage loads only when the stage ahead of it holds a channel (select_valid, then the
    // requantizer's valid flags), so that synthesis puts every stage behind a clock gate that shuts
    // in the cycles between passes. The result is read only under result_valid, the flag of the
    // same channel, so a stage that holds its last channel is never read.

    // channel select
    always_ff @(posedge clk) begin
        if (select_valid) begin
            select_acc <= hold_acc[24*select_channel +: 24];
            select_bias <= bias[{select_pass, select_channel}];
            select_scale <= scale[{select_pass, select_channel}];
        end
    end

    // bias add
    always_ff @(posedge clk) begin
        if (stage_valid[0]) begin
            sum <= $signed({select_acc[23], select_acc}) + $signed({select_bias[23], select_bias});
            sum_scale <= select_scale;
        end
    end

    // scale multiply in two byte halves of the scale, each exact in 33 bits
    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            product_low <= sum * $signed({1'b0, sum_scale[7:0]});
            product_high <= sum * $signed({1'b0, sum_scale[15:8]});
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[2]) begin
            product <= $signed({{8{product_low[32]}}, product_low}) + $signed({product_high, 8'd0});
        end
    end

    // local copy of the static shift, to keep the wire and fan-out to both shifters off the path
    always_ff @(posedge clk) begin
        shift <= requant_shift;
    end

    // shift with guard and sticky bits for round to nearest even
    assign shifted = $signed({product, 32'd0}) >>> shift;

    always_ff @(posedge clk) begin
        if (stage_valid[3]) begin
            quotient_negative <= shifted[72];
            quotient_large <= !shifted[72] && (|shifted[71:39]);
            quotient_low <= shifted[38:32];
            round_up <= shifted[31] && ((|shifted[30:0]) || shifted[32]);
        end
    end

    // round, saturate to 0..127 (relu after sat8)
    always_comb begin
        if (quotient_negative) begin
            rounded = 7'd0;
        end
        else if (quotient_large || (quotient_low == 7'h7f && round_up)) begin
            rounded = 7'd127;
        end
        else begin
            rounded = quotient_low + {6'd0, round_up};
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[4]) begin
            rounded_q <= rounded;
        end
    end

    assign result = {1'b0, rounded_q};

endmodule
