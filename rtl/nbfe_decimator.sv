module nbfe_decimator (
    input  logic               clk,
    input  logic               ungated_clk,
    input  logic               unit_enable,
    input  logic               test_mode,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               grid,
    input  logic               beat,
    input  logic               cic_last,
    input  logic               cic_odd,
    input  logic               slot_tag,
    input  logic               mix_valid,
    input  logic signed [15:0] mix_i,
    input  logic signed [15:0] mix_q,
    output logic               out_valid,
    output logic               out_tag,
    output logic [3:0][15:0]   out_data,
    output logic               busy
);

    // beat to capture: two NCO cycles, four mixer stages, three integrator stages
    localparam int CAPTURE_DELAY = 10;

    logic [CAPTURE_DELAY-1:0] capture_pipe;
    logic [CAPTURE_DELAY-1:0] odd_pipe;
    logic [CAPTURE_DELAY-1:0] tag_pipe;
    logic [22:0]              integral_i [2];
    logic [22:0]              integral_q [2];
    logic [3:0][21:0]         captured;
    logic                     captured_odd;
    logic                     captured_tag;
    logic                     comb_active;
    logic [1:0]               comb_stream;
    logic [1:0]               comb_stage;
    logic [21:0]              comb_work;
    logic [11:0][21:0]        comb_delay;
    logic [21:0]              comb_operand;
    logic [21:0]              comb_difference;
    logic                     comb_stall;
    logic                     comb_step;
    logic                     insert_valid;
    logic [1:0]               insert_stream;
    logic                     insert_odd;
    logic                     insert_tag;
    logic signed [16:0]       insert_value;
    logic [3:0]               pending;
    logic                     fir_busy;
    logic                     test_enable;
    logic                     capture_clk;
    logic                     comb_clk;

    assign test_enable = test_mode & scan_en;

    // flags of the beat, delayed to the integrator output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pipe <= '0;
            odd_pipe     <= '0;
            tag_pipe     <= '0;
        end else begin
            capture_pipe <= {capture_pipe[CAPTURE_DELAY-2:0], beat & cic_last};
            odd_pipe     <= {odd_pipe[CAPTURE_DELAY-2:0], cic_odd};
            tag_pipe     <= {tag_pipe[CAPTURE_DELAY-2:0], slot_tag};
        end
    end

    // integrators, antennas interleaved
    nbfe_decimator_integrator u_integrator_i (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .grid        (grid),
        .enable      (mix_valid),
        .sample      (mix_i),
        .antenna0    (integral_i[0]),
        .antenna1    (integral_i[1])
    );

    nbfe_decimator_integrator u_integrator_q (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .grid        (grid),
        .enable      (mix_valid),
        .sample      (mix_q),
        .antenna0    (integral_q[0]),
        .antenna1    (integral_q[1])
    );

    // capture at the last beat of a CIC block, streams I0 Q0 I1 Q1
    // the comb reads these within 15 cycles, and the next capture is at least 24 cycles away
    nbfe_clock_gate u_capture_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & capture_pipe[CAPTURE_DELAY-1]),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            captured     <= '0;
            captured_odd <= 1'b0;
            captured_tag <= 1'b0;
        end else begin
            captured[0]  <= integral_i[0][22:1];
            captured[1]  <= integral_q[0][22:1];
            captured[2]  <= integral_i[1][22:1];
            captured[3]  <= integral_q[1][22:1];
            captured_odd <= odd_pipe[CAPTURE_DELAY-1];
            captured_tag <= tag_pipe[CAPTURE_DELAY-1];
        end
    end

    // comb, one stage of one stream a cycle
    // a stream waits while its FIR pass is pending, because the pass rotates the delay line it writes
    assign comb_stall      = comb_stage == 2'd0 && pending[comb_stream];
    assign comb_step       = comb_active & ~comb_stall;
    assign comb_operand    = comb_stage == 2'd0 ? captured[comb_stream] : comb_work;
    assign comb_difference = comb_operand - comb_delay[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_active  <= 1'b0;
            insert_valid <= 1'b0;
        end else begin
            insert_valid <= comb_step && comb_stage == 2'd2;

            if (capture_pipe[CAPTURE_DELAY-1]) begin
                comb_active <= 1'b1;
            end else if (comb_step && comb_stage == 2'd2 && comb_stream == 2'd3) begin
                comb_active <= 1'b0;
            end
        end
    end

    // differences, delay ring and stream counters
    nbfe_clock_gate u_comb_gate (
        .clk         (ungated_clk),
        .enable      (unit_enable & comb_step),
        .test_enable (test_enable),
        .gated_clk   (comb_clk)
    );

    always_ff @(posedge comb_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_stream   <= '0;
            comb_stage    <= '0;
            comb_work     <= '0;
            comb_delay    <= '0;
            insert_stream <= '0;
        end else begin
            comb_work <= comb_difference;
            for (int k = 0; k < 11; k++) begin
                comb_delay[k] <= comb_delay[k+1];
            end
            comb_delay[11] <= comb_operand;

            if (comb_stage == 2'd2) begin
                comb_stage    <= '0;
                comb_stream   <= comb_stream + 2'd1;
                insert_stream <= comb_stream;
            end else begin
                comb_stage <= comb_stage + 2'd1;
            end
        end
    end

    // comb output to the FIR input width
    assign insert_value = comb_work[21] == comb_work[20] ? comb_work[20:4] : comb_work[21] ? -17'sd65536 : 17'sd65535;

    assign insert_odd = captured_odd;
    assign insert_tag = captured_tag;

    nbfe_decimator_fir u_fir (
        .clk           (clk),
        .ungated_clk   (ungated_clk),
        .unit_enable   (unit_enable),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .rst_n         (rst_n),
        .insert_valid  (insert_valid),
        .insert_stream (insert_stream),
        .insert_odd    (insert_odd),
        .insert_tag    (insert_tag),
        .insert_value  (insert_value),
        .pending       (pending),
        .out_valid     (out_valid),
        .out_tag       (out_tag),
        .out_data      (out_data),
        .busy          (fir_busy)
    );

    assign busy = |capture_pipe | comb_active | insert_valid | fir_busy;

endmodule
