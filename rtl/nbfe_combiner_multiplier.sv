module nbfe_combiner_multiplier (
    input  logic               clk,
    input  logic               enable,
    input  logic signed [15:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [31:0] product
);

    // partial products of the upper and lower multiplier bytes, then their sum
    logic signed [23:0] high_product;
    logic signed [23:0] low_product;
    logic               sum_enable;

    always_ff @(posedge clk) begin
        sum_enable <= enable;
        if (enable) begin
            high_product <= multiplicand * $signed(multiplier[15:8]);
            low_product  <= multiplicand * $signed({1'b0, multiplier[7:0]});
        end
        if (sum_enable) begin
            product <= {high_product, 8'd0} + 32'(low_product);
        end
    end

endmodule
