module pfe_requant (
    input  logic         clk,
    input  logic         rst,
    input  logic [4:0]   requant_shift,

    input  logic         tbl_valid,
    input  logic [3:0]   tbl_index,
    input  logic [255:0] tbl_data,

    input  logic         hold_valid,
    input  logic         hold_pass,
    input  logic [767:0] hold_acc,

    output logic         result_valid,
    output logic         result_pass,
    output logic         result_last,
    output logic [7:0]   result_low,
    output logic [7:0]   result_high
);

    localparam int LATENCY = 6;

    logic       select_valid;
    logic       select_pass;
    logic [3:0] select_channel;

    logic [LATENCY-1:0] valid_pipe;
    logic [LATENCY-1:0] pass_pipe;
    logic [LATENCY-1:0] last_pipe;

    // channel sequence, one channel of each unit per cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_pass <= 1'b0;
            select_channel <= 4'd0;
        end
        else if (hold_valid) begin
            select_valid <= 1'b1;
            select_pass <= hold_pass;
            select_channel <= 4'd0;
        end
        else if (select_valid) begin
            select_valid <= select_channel != 4'd15;
            select_channel <= select_channel + 4'd1;
        end
    end

    // flags follow the unit pipelines
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
            pass_pipe <= '0;
            last_pipe <= '0;
        end
        else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], select_valid};
            pass_pipe <= {pass_pipe[LATENCY-2:0], select_pass};
            last_pipe <= {last_pipe[LATENCY-2:0], select_valid && select_channel == 4'd15};
        end
    end

    assign result_valid = valid_pipe[LATENCY-1];
    assign result_pass = pass_pipe[LATENCY-1];
    assign result_last = last_pipe[LATENCY-1];

    // unit 0 takes channels 0..15 of a pass, unit 1 channels 16..31
    pfe_requant_unit #(
        .UNIT (1'b0)
    ) u_unit_low (
        .clk            (clk),
        .requant_shift  (requant_shift),
        .tbl_valid      (tbl_valid),
        .tbl_index      (tbl_index),
        .tbl_data       (tbl_data),
        .select_pass    (select_pass),
        .select_channel (select_channel),
        .select_valid   (select_valid),
        .stage_valid    (valid_pipe[LATENCY-2:0]),
        .hold_acc       (hold_acc[383:0]),
        .result         (result_low)
    );

    pfe_requant_unit #(
        .UNIT (1'b1)
    ) u_unit_high (
        .clk            (clk),
        .requant_shift  (requant_shift),
        .tbl_valid      (tbl_valid),
        .tbl_index      (tbl_index),
        .tbl_data       (tbl_data),
        .select_pass    (select_pass),
        .select_channel (select_channel),
        .select_valid   (select_valid),
        .stage_valid    (valid_pipe[LATENCY-2:0]),
        .hold_acc       (hold_acc[767:384]),
        .result         (result_high)
    );

endmodule
