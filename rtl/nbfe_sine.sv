module nbfe_sine (
    input  logic [9:0]         phase,
    output logic signed [15:0] value
);

    logic [7:0]  index;
    logic [14:0] magnitude;

    // quarter-wave symmetry
    assign index = phase[8] ? ~phase[7:0] : phase[7:0];

    nbfe_sincos_table u_table (
        .index (index),
        .value (magnitude)
    );

    assign value = phase[9] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
