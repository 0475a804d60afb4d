module nbfe_dmrs #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                                clk,
    input  logic                                core_clk,
    input  logic                                clock_enable,
    input  logic                                test_mode,
    input  logic                                scan_en,
    input  logic                                rst_n,
    input  logic                                start,
    input  logic [1:0]                          channel,
    input  logic [15:0]                         theta,
    input  logic                                first,
    input  logic [3:0]                          phase_shift,
    input  logic [3:0]                          freq_shift,
    input  logic                                sample_valid,
    input  logic                                sample_antenna,
    input  logic                                sample_last,
    input  logic [1:0]                          sample_code,
    input  logic [31:0]                         sample,
    output logic                                done,
    output logic [NUM_CHANNELS-1:0][1:0][23:0]  loop_phase,
    output logic [NUM_CHANNELS-1:0][1:0][23:0]  loop_freq,
    output logic [NUM_CHANNELS-1:0][1:0][15:0]  measured_previous,
    output logic [NUM_CHANNELS-1:0][1:0][15:0]  measured_current
);

    typedef enum logic [2:0] {
        IDLE,
        MEASURE,
        PREDICT,
        COMPARE,
        UPDATE
    } state_t;

    // correlation input stage
    logic               term_valid;
    logic               term_antenna;
    logic               term_last;
    logic [1:0]         term_code;
    logic signed [17:0] difference;
    logic signed [17:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid   <= 1'b0;
            term_antenna <= 1'b0;
            term_last    <= 1'b0;
            term_code    <= '0;
        end else begin
            term_valid   <= sample_valid;
            term_antenna <= sample_antenna;
            term_last    <= sample_last;
            term_code    <= sample_code;
        end
    end

    logic test_enable;
    logic sample_clk;

    assign test_enable = test_mode && scan_en;

    nbfe_clock_gate u_sample_gate (
        .clk         (core_clk),
        .enable      (clock_enable && sample_valid),
        .test_enable (test_enable),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        difference <= 18'($signed(sample[15:0])) - 18'($signed(sample[31:16]));
        sum        <= 18'($signed(sample[15:0])) + 18'($signed(sample[31:16]));
    end

    // y (1 + j) j^k, the conjugate reference scaled by sqrt(2)
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;

    always_comb begin
        case (term_code)
            2'd1: begin
                term_i = difference;
                term_q = sum;
            end
            2'd0: begin
                term_i = -sum;
                term_q = difference;
            end
            2'd2: begin
                term_i = sum;
                term_q = -difference;
            end
            default: begin
                term_i = -difference;
                term_q = -sum;
            end
        endcase
    end

    // correlation per antenna
    logic signed [1:0][23:0] correlation_i;
    logic signed [1:0][23:0] correlation_q;
    logic                    correlated;

    for (genvar a = 0; a < 2; a++) begin : g_correlation
        logic correlation_clk;

        nbfe_clock_gate u_correlation_gate (
            .clk         (core_clk),
            .enable      (clock_enable && (start || (term_valid && term_antenna == 1'(a)))),
            .test_enable (test_enable),
            .gated_clk   (correlation_clk)
        );

        always_ff @(posedge correlation_clk) begin
            if (start) begin
                correlation_i[a] <= '0;
                correlation_q[a] <= '0;
            end else begin
                correlation_i[a] <= correlation_i[a] + 24'(term_i);
                correlation_q[a] <= correlation_q[a] + 24'(term_q);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correlated <= 1'b0;
        end else begin
            correlated <= term_valid && term_last && term_antenna;
        end
    end

    // angle per antenna
    state_t      state;
    logic        antenna;
    logic        cordic_start;
    logic        cordic_done;
    logic [15:0] cordic_angle;

    nbfe_cordic u_cordic (
        .clk          (clk),
        .core_clk     (core_clk),
        .clock_enable (clock_enable),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .start        (cordic_start),
        .x_in         (correlation_i[antenna]),
        .y_in         (correlation_q[antenna]),
        .done         (cordic_done),
        .angle        (cordic_angle)
    );

    // loop state, one entry per channel and antenna
    localparam int ENTRIES     = 2 * NUM_CHANNELS;
    localparam int ENTRY_WIDTH = $clog2(ENTRIES);

    logic [23:0]            phase_state [ENTRIES];
    logic [23:0]            freq_state [ENTRIES];
    logic [15:0]            previous_state [ENTRIES];
    logic [15:0]            current_state [ENTRIES];
    logic [ENTRY_WIDTH-1:0] entry;
    logic                   entry_valid;
    logic [23:0]            phase_now;
    logic [23:0]            freq_now;
    logic [15:0]            measured_now;

    assign entry       = ENTRY_WIDTH'({channel, antenna});
    assign entry_valid = 32'(channel) < NUM_CHANNELS;

    always_comb begin
        phase_now    = '0;
        freq_now     = '0;
        measured_now = '0;
        if (entry_valid) begin
            phase_now    = phase_state[entry];
            freq_now     = freq_state[entry];
            measured_now = current_state[entry];
        end
    end

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
        for (genvar a = 0; a < 2; a++) begin : g_antenna
            assign loop_phase[c][a]        = phase_state[2*c+a];
            assign loop_freq[c][a]         = freq_state[2*c+a];
            assign measured_previous[c][a] = previous_state[2*c+a];
            assign measured_current[c][a]  = current_state[2*c+a];
        end
    end

    // loop update
    logic [15:0]        measured;
    logic [23:0]        phase_held;
    logic [23:0]        freq_held;
    logic [23:0]        predicted;
    logic signed [23:0] error;
    logic [23:0]        phase_next;
    logic [23:0]        freq_next;

    always_comb begin
        if (first) begin
            phase_next = {measured, 8'd0};
            freq_next  = '0;
        end else begin
            phase_next = predicted + 24'(error >>> phase_shift);
            freq_next  = freq_held + 24'(error >>> freq_shift);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            antenna      <= 1'b0;
            cordic_start <= 1'b0;
            done         <= 1'b0;
        end else begin
            cordic_start <= 1'b0;
            done         <= 1'b0;
            case (state)
                IDLE: begin
                    antenna <= 1'b0;
                    if (correlated) begin
                        cordic_start <= 1'b1;
                        state        <= MEASURE;
                    end
                end

                MEASURE: begin
                    if (cordic_done) begin
                        state <= PREDICT;
                    end
                end

                PREDICT: begin
                    state <= COMPARE;
                end

                COMPARE: begin
                    state <= UPDATE;
                end

                UPDATE: begin
                    if (antenna) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end else begin
                        antenna      <= 1'b1;
                        cordic_start <= 1'b1;
                        state        <= MEASURE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // loop update steps
    logic measure_clk;
    logic predict_clk;
    logic compare_clk;

    nbfe_clock_gate u_measure_gate (
        .clk         (core_clk),
        .enable      (clock_enable && state == MEASURE && cordic_done),
        .test_enable (test_enable),
        .gated_clk   (measure_clk)
    );

    nbfe_clock_gate u_predict_gate (
        .clk         (core_clk),
        .enable      (clock_enable && state == PREDICT),
        .test_enable (test_enable),
        .gated_clk   (predict_clk)
    );

    nbfe_clock_gate u_compare_gate (
        .clk         (core_clk),
        .enable      (clock_enable && state == COMPARE),
        .test_enable (test_enable),
        .gated_clk   (compare_clk)
    );

    always_ff @(posedge measure_clk or negedge rst_n) begin
        if (!rst_n) begin
            measured   <= '0;
            phase_held <= '0;
            freq_held  <= '0;
        end else begin
            measured   <= cordic_angle + theta;
            phase_held <= phase_now;
            freq_held  <= freq_now;
        end
    end

    always_ff @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            predicted <= '0;
        end else begin
            predicted <= phase_held + {freq_held[20:0], 3'd0} - freq_held;
        end
    end

    always_ff @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
        end else begin
            error <= {measured, 8'd0} - predicted;
        end
    end

    // reset so that a job ahead of the first DMRS sees zeros
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic entry_clk;

        nbfe_clock_gate u_entry_gate (
            .clk         (core_clk),
            .enable      (clock_enable && state == UPDATE && entry_valid && entry == ENTRY_WIDTH'(e)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                phase_state[e]    <= '0;
                freq_state[e]     <= '0;
                previous_state[e] <= '0;
                current_state[e]  <= '0;
            end else begin
                phase_state[e]    <= phase_next;
                freq_state[e]     <= freq_next;
                previous_state[e] <= measured_now;
                current_state[e]  <= measured;
            end
        end
    end

endmodule
