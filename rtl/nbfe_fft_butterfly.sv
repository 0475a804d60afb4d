module nbfe_fft_butterfly (
    input  logic        clk,
    input  logic        free_clk,
    input  logic        unit_enable,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        parity,
    input  logic [31:0] read_word,
    input  logic [6:0]  twiddle,
    output logic [31:0] first_word,
    output logic [31:0] second_word
);

    logic [31:0]        upper_word;
    logic [31:0]        lower_word;
    logic               negative;
    logic [6:0]         cosine_index;
    logic [6:0]         sine_index;
    logic [15:0]        table_value;
    logic [15:0]        cosine_early;
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    logic signed [16:0] difference_real;
    logic signed [16:0] difference_imag;
    logic signed [16:0] cosine_operand;
    logic signed [16:0] sine_operand;
    logic [15:0]        cosine;
    logic [15:0]        sine;
    logic               negative_product;
    logic               subtract;
    logic signed [31:0] cosine_product;
    logic signed [31:0] sine_product;
    logic signed [32:0] product_sum;
    logic [17:0]        real_high;
    logic               real_sticky;
    logic [17:0]        imag_high;
    logic               imag_sticky;
    logic               odd_clk;
    logic               even_clk;

    // bank gates on the free-running clock, each also closed with the engine's gate
    nbfe_clock_gate u_odd_gate (
        .clk         (free_clk),
        .enable      (unit_enable & parity),
        .test_enable (test_mode & scan_en),
        .gated_clk   (odd_clk)
    );

    nbfe_clock_gate u_even_gate (
        .clk         (free_clk),
        .enable      (unit_enable & ~parity),
        .test_enable (test_mode & scan_en),
        .gated_clk   (even_clk)
    );

    // operands, the upper word arrives first
    always_ff @(posedge odd_clk) begin
        upper_word <= read_word;
    end

    always_ff @(posedge even_clk) begin
        lower_word <= read_word;
    end

    // one table gives the cosine in the even cycle and the sine in the odd one
    assign negative     = twiddle > 7'd64;
    assign cosine_index = negative ? twiddle - 7'd64 : 7'd64 - twiddle;
    assign sine_index   = negative ? 7'd0 - twiddle : twiddle;

    nbfe_fft_twiddle u_table (
        .index (parity ? sine_index : cosine_index),
        .value (table_value)
    );

    always_ff @(posedge even_clk) begin
        cosine_early <= table_value;
    end

    // sum and difference, the cosine sign moves into the difference
    assign difference_real = negative ? 17'(signed'(lower_word[15:0])) - 17'(signed'(upper_word[15:0]))
                                      : 17'(signed'(upper_word[15:0])) - 17'(signed'(lower_word[15:0]));
    assign difference_imag = negative ? 17'(signed'(lower_word[31:16])) - 17'(signed'(upper_word[31:16]))
                                      : 17'(signed'(upper_word[31:16])) - 17'(signed'(lower_word[31:16]));

    always_ff @(posedge odd_clk) begin
        sum_real         <= 17'(signed'(upper_word[15:0])) + 17'(signed'(lower_word[15:0]));
        sum_imag         <= 17'(signed'(upper_word[31:16])) + 17'(signed'(lower_word[31:16]));
        cosine           <= cosine_early;
        sine             <= table_value;
        negative_product <= negative;
    end

    // operands swap after the real products, so no multiplexer sits in front of the multipliers
    always_ff @(posedge clk) begin
        if (parity) begin
            cosine_operand <= difference_real;
            sine_operand   <= difference_imag;
        end else begin
            cosine_operand <= sine_operand;
            sine_operand   <= cosine_operand;
        end
    end

    // first output, (a + b) / 2 rounded half to even
    assign first_word[15:0]  = sum_real[16:1] + {15'h0, sum_real[0] & sum_real[1]};
    assign first_word[31:16] = sum_imag[16:1] + {15'h0, sum_imag[0] & sum_imag[1]};

    // real products first, then imaginary
    nbfe_fft_multiplier u_cosine_multiplier (
        .clk          (clk),
        .multiplicand (cosine_operand),
        .magnitude    (cosine),
        .product      (cosine_product)
    );

    nbfe_fft_multiplier u_sine_multiplier (
        .clk          (clk),
        .multiplicand (sine_operand),
        .magnitude    (sine),
        .product      (sine_product)
    );

    // real = c x dr + s x di, imaginary = c x di - s x dr, with the sign of c
    always_ff @(posedge clk) begin
        subtract <= parity ? negative_product : ~subtract;
    end

    assign product_sum = subtract ? 33'(cosine_product) - 33'(sine_product)
                                  : 33'(cosine_product) + 33'(sine_product);

    always_ff @(posedge odd_clk) begin
        imag_high   <= product_sum[32:15];
        imag_sticky <= |product_sum[14:0];
    end

    always_ff @(posedge even_clk) begin
        real_high   <= product_sum[32:15];
        real_sticky <= |product_sum[14:0];
    end

    assign second_word[15:0]  = round_product(real_high, real_sticky);
    assign second_word[31:16] = round_product(imag_high, imag_sticky);

    // product / 65536 rounded half to even and saturated
    function automatic logic [15:0] round_product(input logic [17:0] high, input logic sticky);
        logic signed [16:0] rounded;
        rounded = signed'(high[17:1]) + signed'({16'h0, high[0] & (high[1] | sticky)});
        if (rounded > 17'sd32767) begin
            return 16'h7fff;
        end
        if (rounded < -17'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

endmodule
