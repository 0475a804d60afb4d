module nbfe_nco (
    input  logic               clk,
    input  logic               ungated_clk,
    input  logic               unit_enable,
    input  logic               test_mode,
    input  logic               scan_en,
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
    logic               test_enable;
    logic               phase_clk;
    logic               beat_clk;
    logic               cosine_clk;

    // half a 3.75 kHz subcarrier, added on the guard beats
    localparam logic [31:0] GUARD_WORD = 32'h0004_0000;

    assign test_enable = test_mode & scan_en;

    // one table, sine in the beat cycle and cosine in the next
    assign table_phase = cosine_due ? {beat_phase[9:8] + 2'd1, beat_phase[7:0]} : mix_phase[31:22];

    nbfe_sine u_sine (
        .phase (table_phase),
        .value (table_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_due <= 1'b0;
            valid      <= 1'b0;
        end else begin
            cosine_due <= beat;
            valid      <= cosine_due;
        end
    end

    // phase accumulators
    nbfe_clock_gate u_phase_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & (start | beat)),
        .test_enable (test_enable),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_phase <= '0;
            sym_phase <= '0;
        end else if (start) begin
            mix_phase <= '0;
            sym_phase <= '0;
        end else begin
            mix_phase <= mix_phase + mix_word;
            sym_phase <= sym_phase + (guard ? GUARD_WORD : sym_word);
        end
    end

    // sine and table phase of the beat, and theta at a first useful beat
    // theta keeps its multiplexer because useful_start is too deep a decode for a gate enable
    nbfe_clock_gate u_beat_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & beat),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            sine       <= '0;
            beat_phase <= '0;
            theta      <= '0;
        end else begin
            sine       <= table_value;
            beat_phase <= mix_phase[31:22];
            if (useful_start) begin
                theta <= sym_phase[31:16];
            end
        end
    end

    // cosine
    nbfe_clock_gate u_cosine_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & cosine_due),
        .test_enable (test_enable),
        .gated_clk   (cosine_clk)
    );

    always_ff @(posedge cosine_clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= '0;
        end else begin
            cosine <= table_value;
        end
    end

endmodule
