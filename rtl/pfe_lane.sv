module pfe_lane (
    input  logic        clk,
    input  logic [7:0]  weight,
    input  logic [7:0]  input_byte,
    input  logic        clear,
    output logic [23:0] acc
);

    logic signed [15:0] product;
    logic        [23:0] addend;

    always_ff @(posedge clk) begin
        product <= $signed(weight) * $signed(input_byte);
    end

    assign addend = {{8{product[15]}}, product};

    // single-cycle loop through its own register, kept out of retiming
    always_ff @(posedge clk) begin
        acc <= clear ? addend : acc + addend;
    end

endmodule
