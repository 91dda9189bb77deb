module pfe_mac_ctrl (
    input  logic         clk,
    input  logic         rst,

    input  logic         feat_valid,
    output logic         feat_ready,
    input  logic [191:0] feat_inputs,

    input  logic         entry_free,
    output logic         point_start,

    output logic         weight_ce,
    output logic [5:0]   weight_addr,

    output logic         lane_valid,
    output logic         lane_clear,
    output logic         lane_last,
    output logic         lane_pass,
    output logic [7:0]   lane_input
);

    logic         busy;
    logic         pass;
    logic [4:0]   step;
    logic         final_step;
    logic [191:0] inputs;
    logic         step_ce;
    logic [5:0]   step_addr;

    logic         issue_valid;
    logic         issue_clear;
    logic         issue_last;
    logic         issue_pass;
    logic [7:0]   issue_input;

    // point admission
    assign final_step = pass && (step == 5'd23);
    assign feat_ready = entry_free && (!busy || final_step);
    assign point_start = feat_valid && feat_ready;

    // step and pass sequencing
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            pass <= 1'b0;
            step <= 5'd0;
        end
        else if (point_start) begin
            busy <= 1'b1;
            pass <= 1'b0;
            step <= 5'd0;
        end
        else if (final_step) begin
            busy <= 1'b0;
            pass <= 1'b0;
            step <= 5'd0;
        end
        else if (busy && step == 5'd23) begin
            pass <= 1'b1;
            step <= 5'd0;
        end
        else if (busy) begin
            step <= step + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (point_start) begin
            inputs <= feat_inputs;
        end
    end

    // weight address 24p + k, counted alongside the step
    always_ff @(posedge clk) begin
        if (rst) begin
            step_ce <= 1'b0;
            step_addr <= 6'd0;
        end
        else if (point_start) begin
            step_ce <= 1'b1;
            step_addr <= 6'd0;
        end
        else if (final_step) begin
            step_ce <= 1'b0;
            step_addr <= 6'd0;
        end
        else if (busy) begin
            step_addr <= step_addr + 6'd1;
        end
    end

    // address stage: the macro is read in the issue stage, so that its output arrives with the
    // lane stage and the lane groups' weight registers take it directly
    always_ff @(posedge clk) begin
        if (rst) begin
            weight_ce <= 1'b0;
            weight_addr <= 6'd0;
        end
        else begin
            weight_ce <= step_ce;
            weight_addr <= step_addr;
        end
    end

    // input byte and step flags, issue stage (the macro is read at its end)
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_clear <= 1'b0;
            issue_last <= 1'b0;
            issue_pass <= 1'b0;
        end
        else begin
            issue_valid <= busy;
            issue_clear <= busy && step == 5'd0;
            issue_last <= busy && step == 5'd23;
            issue_pass <= pass;
        end
    end

    always_ff @(posedge clk) begin
        issue_input <= inputs[8*step +: 8];
    end

    // lane stage, aligned with the macro's output
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= 1'b0;
            lane_clear <= 1'b0;
            lane_last <= 1'b0;
            lane_pass <= 1'b0;
        end
        else begin
            lane_valid <= issue_valid;
            lane_clear <= issue_clear;
            lane_last <= issue_last;
            lane_pass <= issue_pass;
        end
    end

    always_ff @(posedge clk) begin
        lane_input <= issue_input;
    end

endmodule
