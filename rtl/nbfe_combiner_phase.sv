module nbfe_combiner_phase (
    input  logic                   clk,
    input  logic                   core_clk,
    input  logic                   clock_enable,
    input  logic                   test_mode,
    input  logic                   scan_en,
    input  logic                   rst_n,
    input  logic                   start,
    input  logic [1:0]             op,
    input  logic [15:0]            theta,
    input  logic signed [4:0]      distance,
    input  logic                   first,
    input  logic [1:0][23:0]       loop_phase,
    input  logic [1:0][23:0]       loop_freq,
    input  logic [1:0][15:0]       measured_previous,
    input  logic [1:0][15:0]       measured_current,
    output logic                   ready,
    output logic [1:0][15:0]       cosine,
    output logic [1:0][15:0]       sine
);

    localparam logic [1:0] OP_STORE   = 2'd0;
    localparam logic [1:0] OP_ADD     = 2'd1;
    localparam logic [1:0] OP_REWRITE = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        OFFSET,
        SLOPE,
        ROUND,
        STEP,
        SINE,
        COSINE
    } state_t;

    state_t      state;
    logic        antenna;
    logic [23:0] angle;
    logic [4:0]  steps;
    logic [2:0]  slope_count;

    // one adder for the offset and the distance steps, both operands registered
    logic [23:0] addend;
    logic        subtract;
    logic [23:0] angle_sum;

    assign angle_sum = angle + (addend ^ {24{subtract}}) + 24'(subtract);

    // slope (m_cur - m_prev) 2^8 / 7, the factor 2^24 / 7 being octal 11111111
    logic signed [15:0] difference;
    logic signed [37:0] product;
    logic signed [37:0] product_rounded;

    assign product_rounded = product + 38'sd32768;

    // one table lookup a cycle
    logic [9:0]         table_phase;
    logic signed [15:0] table_value;

    assign table_phase = (state == COSINE) ? angle[23:14] + 10'd256 : angle[23:14];

    nbfe_sine u_sine (
        .phase (table_phase),
        .value (table_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            antenna     <= 1'b0;
            ready       <= 1'b0;
            slope_count <= '0;
            subtract    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        antenna <= 1'b0;
                        ready   <= 1'b0;
                        state   <= LOAD;
                    end
                end

                LOAD: begin
                    subtract    <= 1'b1;
                    slope_count <= '0;
                    if (op == OP_STORE) begin
                        state <= SINE;
                    end else begin
                        state <= OFFSET;
                    end
                end

                OFFSET: begin
                    subtract <= !distance[4];
                    if (op == OP_REWRITE && !first) begin
                        state <= SLOPE;
                    end else begin
                        state <= STEP;
                    end
                end

                SLOPE: begin
                    slope_count <= slope_count + 3'd1;
                    if (slope_count == 3'd6) begin
                        state <= ROUND;
                    end
                end

                ROUND: begin
                    state <= STEP;
                end

                STEP: begin
                    if (steps == 5'd0) begin
                        state <= SINE;
                    end
                end

                SINE: begin
                    state <= COSINE;
                end

                COSINE: begin
                    if (antenna) begin
                        ready <= 1'b1;
                        state <= IDLE;
                    end else begin
                        antenna <= 1'b1;
                        state   <= LOAD;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    logic test_enable;
    logic stepping;
    logic angle_clk;
    logic steps_clk;
    logic addend_clk;
    logic difference_clk;
    logic product_clk;

    assign test_enable = test_mode && scan_en;
    assign stepping    = state == STEP && steps != 5'd0;

    nbfe_clock_gate u_angle_gate (
        .clk         (core_clk),
        .enable      (clock_enable && (state == LOAD || state == OFFSET || stepping)),
        .test_enable (test_enable),
        .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= '0;
        end else if (state == LOAD) begin
            angle <= (op == OP_REWRITE) ? 24'd0 : {theta, 8'd0};
        end else begin
            angle <= angle_sum;
        end
    end

    nbfe_clock_gate u_steps_gate (
        .clk         (core_clk),
        .enable      (clock_enable && (state == LOAD || stepping)),
        .test_enable (test_enable),
        .gated_clk   (steps_clk)
    );

    always_ff @(posedge steps_clk or negedge rst_n) begin
        if (!rst_n) begin
            steps <= '0;
        end else if (state == LOAD) begin
            steps <= distance[4] ? -distance : distance;
        end else begin
            steps <= steps - 5'd1;
        end
    end

    nbfe_clock_gate u_addend_gate (
        .clk         (core_clk),
        .enable      (clock_enable && (state == LOAD || state == OFFSET || state == ROUND)),
        .test_enable (test_enable),
        .gated_clk   (addend_clk)
    );

    always_ff @(posedge addend_clk or negedge rst_n) begin
        if (!rst_n) begin
            addend <= '0;
        end else if (state == LOAD) begin
            addend <= (op == OP_ADD) ? loop_phase[antenna] : {measured_current[antenna], 8'd0};
        end else if (state == OFFSET) begin
            addend <= (op == OP_ADD) ? loop_freq[antenna] : '0;
        end else begin
            addend <= 24'(product_rounded >>> 16);
        end
    end

    nbfe_clock_gate u_difference_gate (
        .clk         (core_clk),
        .enable      (clock_enable && state == LOAD),
        .test_enable (test_enable),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge difference_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
        end else begin
            difference <= measured_current[antenna] - measured_previous[antenna];
        end
    end

    nbfe_clock_gate u_product_gate (
        .clk         (core_clk),
        .enable      (clock_enable && (state == OFFSET || state == SLOPE)),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else if (state == OFFSET) begin
            product <= 38'(difference);
        end else begin
            product <= (product <<< 3) + 38'(difference);
        end
    end

    // coefficients, one gate per antenna for each
    for (genvar a = 0; a < 2; a++) begin : g_coefficient
        logic sine_clk;
        logic cosine_clk;

        nbfe_clock_gate u_sine_gate (
            .clk         (core_clk),
            .enable      (clock_enable && state == SINE && antenna == 1'(a)),
            .test_enable (test_enable),
            .gated_clk   (sine_clk)
        );

        nbfe_clock_gate u_cosine_gate (
            .clk         (core_clk),
            .enable      (clock_enable && state == COSINE && antenna == 1'(a)),
            .test_enable (test_enable),
            .gated_clk   (cosine_clk)
        );

        always_ff @(posedge sine_clk or negedge rst_n) begin
            if (!rst_n) begin
                sine[a] <= '0;
            end else begin
                sine[a] <= table_value;
            end
        end

        always_ff @(posedge cosine_clk or negedge rst_n) begin
            if (!rst_n) begin
                cosine[a] <= '0;
            end else begin
                cosine[a] <= table_value;
            end
        end
    end

endmodule
