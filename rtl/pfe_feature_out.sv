module pfe_feature_out (
    input  logic         clk,
    input  logic         rst,

    input  logic         point_start,
    input  logic [6:0]   feat_ring,
    input  logic [15:0]  feat_column,
    input  logic [15:0]  feat_range,
    output logic         entry_free,

    input  logic         result_valid,
    input  logic         result_pass,
    input  logic         result_last,
    input  logic [7:0]   result_low,
    input  logic [7:0]   result_high,

    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [127:0] m_axis_tdata,
    output logic [31:0]  m_axis_tuser,
    output logic         m_axis_tlast,

    output logic [31:0]  count_output,
    output logic         back_idle
);

    logic [127:0] beat_data [2][4];
    logic [6:0]   entry_ring [2];
    logic [15:0]  entry_column [2];
    logic [15:0]  entry_range [2];
    logic [1:0]   entry_full;

    logic         reserve_pointer;
    logic         fill_pointer;
    logic         read_pointer;
    logic [1:0]   reserved;
    logic [1:0]   reserved_next;
    logic [1:0]   send_beat;

    logic         out_advance;
    logic         out_load;
    logic         out_release;
    logic         tvalid_next;

    logic [6:0]   send_ring;
    logic [15:0]  send_column;
    logic [15:0]  send_range;
    logic [8:0]   send_column_field;

    // entry reservation, one per point from its start until its last beat is loaded
    assign entry_free = reserved != 2'd2;
    assign out_advance = !m_axis_tvalid || m_axis_tready;
    assign out_load = entry_full[read_pointer] && out_advance;
    assign out_release = out_load && send_beat == 2'd3;

    always_comb begin
        reserved_next = reserved;
        if (point_start && !out_release) begin
            reserved_next = reserved + 2'd1;
        end
        else if (out_release && !point_start) begin
            reserved_next = reserved - 2'd1;
        end
    end

    assign tvalid_next = out_load || (m_axis_tvalid && !m_axis_tready);

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= 2'd0;
            reserve_pointer <= 1'b0;
            back_idle <= 1'b1;
        end
        else begin
            reserved <= reserved_next;
            back_idle <= reserved_next == 2'd0 && !tvalid_next;
            if (point_start) begin
                reserve_pointer <= !reserve_pointer;
            end
        end
    end

    // point fields, written at the start
    always_ff @(posedge clk) begin
        if (point_start) begin
            entry_ring[reserve_pointer] <= feat_ring;
            entry_column[reserve_pointer] <= feat_column;
            entry_range[reserve_pointer] <= feat_range;
        end
    end

    // results shift in from the top, so the first channel ends in bits 7:0
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            for (int half = 0; half < 2; half++) begin
                if (result_valid && fill_pointer == entry[0] && result_pass == half[0]) begin
                    beat_data[entry][2*half] <= {result_low, beat_data[entry][2*half][127:8]};
                    beat_data[entry][2*half+1] <= {result_high, beat_data[entry][2*half+1][127:8]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_pointer <= 1'b0;
            read_pointer <= 1'b0;
            entry_full <= 2'b00;
            send_beat <= 2'd0;
        end
        else begin
            if (result_valid && result_last && result_pass) begin
                fill_pointer <= !fill_pointer;
                entry_full[fill_pointer] <= 1'b1;
            end
            if (out_load) begin
                send_beat <= send_beat + 2'd1;
            end
            if (out_release) begin
                read_pointer <= !read_pointer;
                entry_full[read_pointer] <= 1'b0;
            end
        end
    end

    // output register
    assign send_ring = entry_ring[read_pointer];
    assign send_column = entry_column[read_pointer];
    assign send_range = entry_range[read_pointer];
    assign send_column_field = send_beat == 2'd1 ? {2'b00, send_column[15:9]} : send_column[8:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end
        else begin
            m_axis_tvalid <= tvalid_next;
            if (out_load) begin
                m_axis_tlast <= send_beat == 2'd3;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            m_axis_tdata <= beat_data[read_pointer][send_beat];
            m_axis_tuser <= {send_range, send_column_field, send_ring};
        end
    end

    // points whose fourth beat left
    always_ff @(posedge clk) begin
        if (rst) begin
            count_output <= 32'd0;
        end
        else if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
            count_output <= count_output + 32'd1;
        end
    end

endmodule
