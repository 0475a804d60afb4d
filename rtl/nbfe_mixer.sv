module nbfe_mixer (
    input  logic               clk,
    input  logic               ungated_clk,
    input  logic               unit_enable,
    input  logic               test_mode,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               beat,
    input  logic [63:0]        beat_data,
    input  logic               nco_valid,
    input  logic signed [15:0] sine,
    input  logic signed [15:0] cosine,
    output logic               out_valid,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q
);

    localparam logic signed [16:0] LIMIT = 17'sd32767;

    logic [63:0]        sample;
    logic               second;
    logic [2:0]         valid_pipe;
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;
    logic signed [31:0] product [4];
    // the low bits of the sums fall away in the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] rounded_i;
    logic signed [16:0] rounded_q;
    logic               sample_clk;

    // beat data
    nbfe_clock_gate u_sample_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & beat),
        .test_enable (test_mode & scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= '0;
        end else begin
            sample <= beat_data;
        end
    end

    // antenna 0 factors in the cosine cycle, antenna 1 a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_i       <= '0;
            in_q       <= '0;
            second     <= 1'b0;
            valid_pipe <= '0;
        end else begin
            in_i       <= nco_valid ? sample[47:32] : sample[15:0];
            in_q       <= nco_valid ? sample[63:48] : sample[31:16];
            second     <= nco_valid;
            valid_pipe <= {valid_pipe[1:0], nco_valid | second};
        end
    end

    // x (cos - j sin): i cos + q sin, q cos - i sin
    nbfe_combiner_multiplier u_i_cosine (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (in_i),
        .multiplier   (cosine),
        .product      (product[0])
    );

    nbfe_combiner_multiplier u_q_sine (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (in_q),
        .multiplier   (sine),
        .product      (product[1])
    );

    nbfe_combiner_multiplier u_q_cosine (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (in_q),
        .multiplier   (cosine),
        .product      (product[2])
    );

    nbfe_combiner_multiplier u_i_sine (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (in_i),
        .multiplier   (sine),
        .product      (product[3])
    );

    assign sum_i = product[0] + product[1] + 32'sd16384;
    assign sum_q = product[2] - product[3] + 32'sd16384;

    // complex sums with the rounding half, then symmetric saturation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_i <= '0;
            rounded_q <= '0;
            out_valid <= 1'b0;
            out_i     <= '0;
            out_q     <= '0;
        end else begin
            rounded_i <= sum_i[31:15];
            rounded_q <= sum_q[31:15];
            out_valid <= valid_pipe[2];
            out_i     <= rounded_i > LIMIT ? 16'sd32767 : rounded_i < -LIMIT ? -16'sd32767 : rounded_i[15:0];
            out_q     <= rounded_q > LIMIT ? 16'sd32767 : rounded_q < -LIMIT ? -16'sd32767 : rounded_q[15:0];
        end
    end

endmodule
