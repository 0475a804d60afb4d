module nbfe_rotator #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 core_clk,
    input  logic                 clock_enable,
    input  logic                 test_mode,
    input  logic                 scan_en,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic                 in_second,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [31:0]          in_sample,
    input  logic signed [15:0]   in_cosine,
    input  logic signed [15:0]   in_sine,
    output logic                 out_valid,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic signed [16:0]   out_i,
    output logic signed [16:0]   out_q
);

    // a sample is presented for two cycles: the real part, then the imaginary part
    logic [3:0]                valid;
    logic [3:0]                second;
    logic [3:0][TAG_WIDTH-1:0] tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid  <= '0;
            second <= '0;
            tag    <= '0;
        end else begin
            valid  <= {valid[2:0], in_valid};
            second <= {second[2:0], in_second};
            tag    <= {tag[2:0], in_tag};
        end
    end

    // multiplier inputs, cosine then sine for i, sine then cosine for q

    // The input and product banks load in most cycles of a rotating job, so
    // they keep their enables on the unit clock and have no gate of their own.
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [15:0] factor_i;
    logic signed [15:0] factor_q;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            sample_i <= in_sample[15:0];
            sample_q <= in_sample[31:16];
            factor_i <= in_second ? in_sine : in_cosine;
            factor_q <= in_second ? in_cosine : in_sine;
        end
    end

    // products
    logic signed [31:0] product_i;
    logic signed [31:0] product_q;

    nbfe_combiner_multiplier u_multiplier_i (
        .clk          (clk),
        .enable       (valid[0]),
        .multiplicand (sample_i),
        .multiplier   (factor_i),
        .product      (product_i)
    );

    nbfe_combiner_multiplier u_multiplier_q (
        .clk          (clk),
        .enable       (valid[0]),
        .multiplicand (sample_q),
        .multiplier   (factor_q),
        .product      (product_q)
    );

    // real part, then imaginary part, with the rounding constant
    logic signed [31:0] sum;
    logic signed [16:0] real_part;

    assign sum = product_i + (second[2] ? product_q : ~product_q) + (second[2] ? 32'sd16384 : 32'sd16385);

    logic test_enable;
    logic real_clk;
    logic result_clk;

    assign test_enable = test_mode && scan_en;

    nbfe_clock_gate u_real_gate (
        .clk         (core_clk),
        .enable      (clock_enable && valid[2] && !second[2]),
        .test_enable (test_enable),
        .gated_clk   (real_clk)
    );

    nbfe_clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (clock_enable && valid[2] && second[2]),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge real_clk) begin
        real_part <= 17'(sum >>> 15);
    end

    always_ff @(posedge result_clk) begin
        out_q <= 17'(sum >>> 15);
        out_i <= real_part;
    end

    assign out_valid = valid[3] && second[3];
    assign out_tag   = tag[3];

endmodule
