module nbfe_cordic (
    input  logic               clk,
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            done        <= 1'b0;
            angle       <= '0;
            shift_count <= '0;
            iteration   <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        shift_count <= '0;
                        state       <= NORMALIZE;
                    end
                end

                NORMALIZE: begin
                    if (shift_count == 5'd23 || !x_small || !y_small) begin
                        state <= PREROTATE;
                    end else begin
                        shift_count <= shift_count + 5'd1;
                    end
                end

                PREROTATE: begin
                    iteration <= '0;
                    state     <= SHIFT;
                end

                SHIFT: begin
                    state <= ITERATE;
                end

                ITERATE: begin
                    iteration <= iteration + 4'd1;
                    if (iteration == 4'd15) begin
                        state <= ROUND;
                    end else begin
                        state <= SHIFT;
                    end
                end

                ROUND: begin
                    angle <= 16'(z_rounded >> 4);
                    done  <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // an iteration shifts in one cycle and adds in the next, which keeps the path short
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                x <= 26'(x_in);
                y <= 26'(y_in);
            end

            NORMALIZE: begin
                if (shift_count != 5'd23 && x_small && y_small) begin
                    x <= x <<< 1;
                    y <= y <<< 1;
                end
            end

            // the complement replaces the negation to save an adder, an error of one LSB
            PREROTATE: begin
                if (x[25]) begin
                    x <= ~x;
                    y <= ~y;
                    z <= 20'h80000;
                end else begin
                    z <= '0;
                end
            end

            SHIFT: begin
                x_shifted      <= x >>> iteration;
                y_shifted      <= y >>> iteration;
                arctangent_now <= arctangent;
            end

            ITERATE: begin
                if (!y[25]) begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                    z <= z + arctangent_now;
                end else begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                    z <= z - arctangent_now;
                end
            end

            default: ;
        endcase
    end

endmodule
