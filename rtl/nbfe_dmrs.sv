module nbfe_dmrs #(
    parameter int NUM_CHANNELS = 2
) (
    input  logic                                clk,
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

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            difference <= 18'($signed(sample[15:0])) - 18'($signed(sample[31:16]));
            sum        <= 18'($signed(sample[15:0])) + 18'($signed(sample[31:16]));
        end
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

    always_ff @(posedge clk) begin
        if (start) begin
            correlation_i <= '0;
            correlation_q <= '0;
        end else if (term_valid) begin
            correlation_i[term_antenna] <= correlation_i[term_antenna] + 24'(term_i);
            correlation_q[term_antenna] <= correlation_q[term_antenna] + 24'(term_q);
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
        .clk   (clk),
        .rst_n (rst_n),
        .start (cordic_start),
        .x_in  (correlation_i[antenna]),
        .y_in  (correlation_q[antenna]),
        .done  (cordic_done),
        .angle (cordic_angle)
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
            measured     <= '0;
            phase_held   <= '0;
            freq_held    <= '0;
            predicted    <= '0;
            error        <= '0;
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
                        measured   <= cordic_angle + theta;
                        phase_held <= phase_now;
                        freq_held  <= freq_now;
                        state      <= PREDICT;
                    end
                end

                PREDICT: begin
                    predicted <= phase_held + {freq_held[20:0], 3'd0} - freq_held;
                    state     <= COMPARE;
                end

                COMPARE: begin
                    error <= {measured, 8'd0} - predicted;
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

    // reset so that a job ahead of the first DMRS sees zeros
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < ENTRIES; e++) begin
                phase_state[e]    <= '0;
                freq_state[e]     <= '0;
                previous_state[e] <= '0;
                current_state[e]  <= '0;
            end
        end else if (state == UPDATE && entry_valid) begin
            phase_state[entry]    <= phase_next;
            freq_state[entry]     <= freq_next;
            previous_state[entry] <= measured_now;
            current_state[entry]  <= measured;
        end
    end

endmodule
