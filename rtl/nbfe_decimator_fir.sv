module nbfe_decimator_fir (
    input  logic               clk,
    input  logic               ungated_clk,
    input  logic               unit_enable,
    input  logic               test_mode,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               insert_valid,
    input  logic [1:0]         insert_stream,
    input  logic               insert_odd,
    input  logic               insert_tag,
    input  logic signed [16:0] insert_value,
    output logic [3:0]         pending,
    output logic               out_valid,
    output logic               out_tag,
    output logic [3:0][15:0]   out_data,
    output logic               busy
);

    localparam logic signed [17:0] LIMIT = 18'sd32767;

    logic [3:0][16:0]   oldest;
    logic [1:0]         pass_stream;
    logic [2:0]         pass_step;
    logic               rotating;
    logic               pass_tag;
    logic [1:0]         tap_index;
    logic signed [15:0] tap_value;
    logic signed [33:0] start_value;
    logic signed [16:0] factor_x;
    logic signed [15:0] factor_y;
    logic signed [32:0] product;
    logic signed [33:0] accumulator;
    logic signed [17:0] result;
    logic [2:0]         valid_pipe;
    logic [1:0]         first_pipe;
    logic [2:0]         last_pipe;
    logic [2:0][1:0]    stream_pipe;
    logic signed [15:0] saturated;
    logic               test_enable;
    logic               output_clk;

    assign test_enable = test_mode & scan_en;

    assign rotating = pending[pass_stream];

    // delay lines, one ring of eight per stream
    for (genvar s = 0; s < 4; s++) begin : g_ring
        logic [7:0][16:0] line;
        logic             line_load;
        logic             line_clk;

        assign oldest[s] = line[7];

        // pending[s] with pass_stream == s is rotating for this stream, and keeps the selection of pending out
        // of the gate enable
        assign line_load = (insert_valid & insert_stream == 2'(s)) | (pending[s] & pass_stream == 2'(s));

        nbfe_clock_gate u_line_gate (
            .clk         (ungated_clk),
            .enable      (unit_enable & line_load),
            .test_enable (test_enable),
            .gated_clk   (line_clk)
        );

        always_ff @(posedge line_clk or negedge rst_n) begin
            if (!rst_n) begin
                line <= '0;
            end else if (insert_valid && insert_stream == 2'(s)) begin
                line <= {line[6:0], insert_value};
            end else begin
                line <= {line[6:0], line[7]};
            end
        end
    end

    // passes in stream order, each starts right after its odd insert
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= '0;
            pass_stream <= '0;
            pass_step   <= '0;
            pass_tag    <= 1'b0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (insert_valid && insert_odd && insert_stream == 2'(s)) begin
                    pending[s] <= 1'b1;
                end else if (rotating && pass_stream == 2'(s) && pass_step == 3'd7) begin
                    pending[s] <= 1'b0;
                end
            end

            if (insert_valid && insert_odd && insert_stream == 2'd3) begin
                pass_tag <= insert_tag;
            end

            if (rotating) begin
                pass_step <= pass_step + 3'd1;
                if (pass_step == 3'd7) begin
                    pass_stream <= pass_stream + 2'd1;
                end
            end
        end
    end

    // oldest sample first, taps symmetric about the centre
    assign tap_index = pass_step[2] ? ~pass_step[1:0] : pass_step[1:0];

    nbfe_decimator_taps u_taps (
        .index (tap_index),
        .value (tap_value),
        .start (start_value)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_x    <= '0;
            factor_y    <= '0;
            product     <= '0;
            accumulator <= '0;
            valid_pipe  <= '0;
            first_pipe  <= '0;
            last_pipe   <= '0;
            stream_pipe <= '0;
        end else begin
            factor_x    <= oldest[pass_stream];
            factor_y    <= tap_value;
            product     <= 33'(factor_x * factor_y);
            valid_pipe  <= {valid_pipe[1:0], rotating};
            first_pipe  <= {first_pipe[0], pass_step == 3'd0};
            last_pipe   <= {last_pipe[1:0], pass_step == 3'd7};
            stream_pipe[0] <= pass_stream;
            for (int k = 1; k < 3; k++) begin
                stream_pipe[k] <= stream_pipe[k-1];
            end

            if (valid_pipe[1]) begin
                accumulator <= (first_pipe[1] ? start_value : accumulator) + 34'(product);
            end
        end
    end

    // round by the start value, keep 16 bits with symmetric saturation
    assign result    = accumulator[33:16];
    assign saturated = result > LIMIT ? 16'sd32767 : result < -LIMIT ? -16'sd32767 : result[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_pipe[2] && last_pipe[2] && stream_pipe[2] == 2'd3;
        end
    end

    // output registers, one gate for the four streams
    nbfe_clock_gate u_output_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & valid_pipe[2] & last_pipe[2]),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
            out_tag  <= 1'b0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (stream_pipe[2] == 2'(s)) begin
                    out_data[s] <= saturated;
                end
            end
            if (stream_pipe[2] == 2'd3) begin
                out_tag <= pass_tag;
            end
        end
    end

    assign busy = |pending | |valid_pipe | out_valid;

endmodule
