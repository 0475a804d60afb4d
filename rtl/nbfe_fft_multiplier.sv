module nbfe_fft_multiplier (
    input  logic               clk,
    input  logic signed [16:0] multiplicand,
    input  logic        [15:0] magnitude,
    output logic signed [31:0] product
);

    logic signed [25:0] low_product;
    logic signed [23:0] high_product;

    // the magnitude is at most 32768, so the high partial product fits 24 bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] high_full;
    /* verilator lint_on UNUSEDSIGNAL */

    assign high_full = multiplicand * $signed({1'b0, magnitude[15:8]});

    // two partial products of 17 x 8 bits
    always_ff @(posedge clk) begin
        low_product  <= multiplicand * $signed({1'b0, magnitude[7:0]});
        high_product <= high_full[23:0];
    end

    always_ff @(posedge clk) begin
        product <= {high_product, 8'h0} + {{6{low_product[25]}}, low_product};
    end

endmodule
