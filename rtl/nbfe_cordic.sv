module nbfe_cordic (
    input  logic               clk,
    input  logic               core_clk,
    input  logic               clock_enable,
    input  logic               test_mode,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [23:0] x_in,
    input  logic signed [23:0] y_in,
    output logic               done,
    output logic [15:0]        angle
);

    typedef enum logic [2:0] {
        IDLE,
        NORMALIZE,
        PREROTATE,
        SHIFT,
        ITERATE,
        ROUND
    } state_t;

    state_t             state;
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [19:0]        z;
    logic [4:0]         shift_count;
    logic [3:0]         iteration;
    logic               x_small;
    logic               y_small;
    logic signed [25:0] x_shifted;
    logic signed [25:0] y_shifted;
    logic [19:0]        arctangent;
    logic [19:0]        arctangent_now;
    logic [19:0]        z_rounded;

    // both inside [-2^22, 2^22)
    assign x_small = (x[25:22] == 4'b0000) || (x[25:22] == 4'b1111);
    assign y_small = (y[25:22] == 4'b0000) || (y[25:22] == 4'b1111);

    // round(2^20 atan(2^-i) / 2 pi)
    always_comb begin
        case (iteration)
            4'd0:    arctangent = 20'd131072;
            4'd1:    arctangent = 20'd77376;
            4'd2:    arctangent = 20'd40884;
            4'd3:    arctangent = 20'd20753;
            4'd4:    arctangent = 20'd10417;
            4'd5:    arctangent = 20'd5213;
            4'd6:    arctangent = 20'd2607;
            4'd7:    arctangent = 20'd1304;
            4'd8:    arctangent = 20'd652;
            4'd9:    arctangent = 20'd326;
            4'd10:   arctangent = 20'd163;
            4'd11:   arctangent = 20'd81;
            4'd12:   arctangent = 20'd41;
            4'd13:   arctangent = 20'd20;
            4'd14:   arctangent = 20'd10;
            default: arctangent = 20'd5;
        endcase
    end

    assign z_rounded = z + 20'd8;

    // a normalization step doubles both
    logic grow;

    assign grow = shift_count != 5'd23 && x_small && y_small;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= NORMALIZE;
                    end
                end

                NORMALIZE: begin
                    if (!grow) begin
                        state <= PREROTATE;
                    end
                end

                PREROTATE: begin
                    state <= SHIFT;
                end

                SHIFT: begin
                    state <= ITERATE;
                end

                ITERATE: begin
                    if (iteration == 4'd15) begin
                        state <= ROUND;
                    end else begin
                        state <= SHIFT;
                    end
                end

                ROUND: begin
                    done  <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    logic test_enable;
    logic count_clk;
    logic vector_clk;
    logic iterate_clk;
    logic shift_clk;
    logic angle_clk;

    assign test_enable = test_mode && scan_en;

    // shift count
    nbfe_clock_gate u_count_gate (
        .clk         (core_clk),
        .enable      (clock_enable && ((state == IDLE && start) || (state == NORMALIZE && grow))),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_count <= '0;
        end else if (state == IDLE) begin
            shift_count <= '0;
        end else begin
            shift_count <= shift_count + 5'd1;
        end
    end

    // The vector is loaded from x_in only when a start is taken. An idle
    // load without a start is overwritten before the next use, so the
    // angle is the same.
    nbfe_clock_gate u_vector_gate (
        .clk         (core_clk),
        .enable      (clock_enable && ((state == IDLE && start) || (state == NORMALIZE && grow)
                                       || (state == PREROTATE && x[25]) || state == ITERATE)),
        .test_enable (test_enable),
        .gated_clk   (vector_clk)
    );

    // an iteration shifts in one cycle and adds in the next, which keeps the path short
    always_ff @(posedge vector_clk) begin
        case (state)
            IDLE: begin
                x <= 26'(x_in);
                y <= 26'(y_in);
            end

            NORMALIZE: begin
                x <= x <<< 1;
                y <= y <<< 1;
            end

            // the complement replaces the negation to save an adder, an error of one LSB
            PREROTATE: begin
                x <= ~x;
                y <= ~y;
            end

            // iterate
            default: begin
                if (!y[25]) begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                end else begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                end
            end
        endcase
    end

    // angle accumulator and iteration count
    nbfe_clock_gate u_iterate_gate (
        .clk         (core_clk),
        .enable      (clock_enable && (state == PREROTATE || state == ITERATE)),
        .test_enable (test_enable),
        .gated_clk   (iterate_clk)
    );

    always_ff @(posedge iterate_clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration <= '0;
        end else if (state == PREROTATE) begin
            iteration <= '0;
        end else begin
            iteration <= iteration + 4'd1;
        end
    end

    always_ff @(posedge iterate_clk) begin
        if (state == PREROTATE) begin
            z <= x[25] ? 20'h80000 : '0;
        end else if (!y[25]) begin
            z <= z + arctangent_now;
        end else begin
            z <= z - arctangent_now;
        end
    end

    nbfe_clock_gate u_shift_gate (
        .clk         (core_clk),
        .enable      (clock_enable && state == SHIFT),
        .test_enable (test_enable),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        x_shifted      <= x >>> iteration;
        y_shifted      <= y >>> iteration;
        arctangent_now <= arctangent;
    end

    nbfe_clock_gate u_angle_gate (
        .clk         (core_clk),
        .enable      (clock_enable && state == ROUND),
        .test_enable (test_enable),
        .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= '0;
        end else begin
            angle <= 16'(z_rounded >> 4);
        end
    end

endmodule
