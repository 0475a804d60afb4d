module nbfe_combiner_phase (
    input  logic                   clk,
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
            steps       <= '0;
            slope_count <= '0;
            angle       <= '0;
            addend      <= '0;
            subtract    <= 1'b0;
            difference  <= '0;
            product     <= '0;
            cosine      <= '0;
            sine        <= '0;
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
                    angle       <= (op == OP_REWRITE) ? 24'd0 : {theta, 8'd0};
                    steps       <= distance[4] ? -distance : distance;
                    addend      <= (op == OP_ADD) ? loop_phase[antenna] : {measured_current[antenna], 8'd0};
                    subtract    <= 1'b1;
                    difference  <= measured_current[antenna] - measured_previous[antenna];
                    slope_count <= '0;
                    if (op == OP_STORE) begin
                        state <= SINE;
                    end else begin
                        state <= OFFSET;
                    end
                end

                OFFSET: begin
                    angle    <= angle_sum;
                    addend   <= (op == OP_ADD) ? loop_freq[antenna] : '0;
                    subtract <= !distance[4];
                    product  <= 38'(difference);
                    if (op == OP_REWRITE && !first) begin
                        state <= SLOPE;
                    end else begin
                        state <= STEP;
                    end
                end

                SLOPE: begin
                    product     <= (product <<< 3) + 38'(difference);
                    slope_count <= slope_count + 3'd1;
                    if (slope_count == 3'd6) begin
                        state <= ROUND;
                    end
                end

                ROUND: begin
                    addend <= 24'(product_rounded >>> 16);
                    state  <= STEP;
                end

                STEP: begin
                    if (steps == 5'd0) begin
                        state <= SINE;
                    end else begin
                        angle <= angle_sum;
                        steps <= steps - 5'd1;
                    end
                end

                SINE: begin
                    sine[antenna] <= table_value;
                    state         <= COSINE;
                end

                COSINE: begin
                    cosine[antenna] <= table_value;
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

endmodule
