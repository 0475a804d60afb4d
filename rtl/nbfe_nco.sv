module nbfe_nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               beat,
    input  logic               useful_start,
    input  logic               guard,
    input  logic [31:0]        mix_word,
    input  logic [31:0]        sym_word,
    output logic               valid,
    output logic signed [15:0] sine,
    output logic signed [15:0] cosine,
    output logic [15:0]        theta
);

    logic [31:0]        mix_phase;
    logic [31:0]        sym_phase;
    logic [9:0]         beat_phase;
    logic               cosine_due;
    logic [9:0]         table_phase;
    logic signed [15:0] table_value;

    // half a 3.75 kHz subcarrier, added on the guard beats
    localparam logic [31:0] GUARD_WORD = 32'h0004_0000;

    // one table, sine in the beat cycle and cosine in the next
    assign table_phase = cosine_due ? {beat_phase[9:8] + 2'd1, beat_phase[7:0]} : mix_phase[31:22];

    nbfe_sine u_sine (
        .phase (table_phase),
        .value (table_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_phase  <= '0;
            sym_phase  <= '0;
            beat_phase <= '0;
            cosine_due <= 1'b0;
            valid      <= 1'b0;
            sine       <= '0;
            cosine     <= '0;
            theta      <= '0;
        end else begin
            cosine_due <= beat;
            valid      <= cosine_due;

            if (start) begin
                mix_phase <= '0;
                sym_phase <= '0;
            end else if (beat) begin
                mix_phase <= mix_phase + mix_word;
                sym_phase <= sym_phase + (guard ? GUARD_WORD : sym_word);
            end

            if (beat) begin
                sine       <= table_value;
                beat_phase <= mix_phase[31:22];
            end

            if (cosine_due) begin
                cosine <= table_value;
            end

            if (useful_start) begin
                theta <= sym_phase[31:16];
            end
        end
    end

endmodule
