module nbfe_set_control #(
    parameter int NUM_CHANNELS = 2,
    parameter int HEADERS      = 8
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           test_mode,
    input  logic                           scan_en,
    input  logic [NUM_CHANNELS-1:0]        chan_enabled,
    input  logic [NUM_CHANNELS-1:0]        chan_grid,
    input  logic [NUM_CHANNELS-1:0]        set_valid,
    output logic [NUM_CHANNELS-1:0]        set_ready,
    input  logic [NUM_CHANNELS-1:0][7:0]   set_first_bin,
    input  logic [NUM_CHANNELS-1:0][6:0]   set_tones_m1,
    input  logic [NUM_CHANNELS-1:0][3:0]   set_slots_m1,
    input  logic [NUM_CHANNELS-1:0][8:0]   set_block_m1,
    input  logic [NUM_CHANNELS-1:0][7:0]   set_tag,
    input  logic [NUM_CHANNELS-1:0]        slot_start,
    input  logic [NUM_CHANNELS-1:0]        sym_done,
    input  logic [NUM_CHANNELS-1:0]        sym_half,
    input  logic [NUM_CHANNELS-1:0][2:0]   sym_index,
    input  logic [NUM_CHANNELS-1:0][15:0]  sym_theta,
    input  logic [NUM_CHANNELS-1:0]        xf_done,
    input  logic [NUM_CHANNELS-1:0]        xf_half,
    output logic                           job_valid,
    input  logic                           job_ready,
    output logic [1:0]                     job_channel,
    output logic                           job_half,
    output logic [1:0]                     job_op,
    output logic                           job_grid,
    output logic [7:0]                     job_first_bin,
    output logic [6:0]                     job_tones_m1,
    output logic [8:0]                     job_entry,
    output logic [15:0]                    job_theta,
    output logic signed [4:0]              job_distance,
    output logic                           job_first,
    input  logic                           job_done,
    output logic [NUM_CHANNELS-1:0]        hdr_valid,
    input  logic [NUM_CHANNELS-1:0]        hdr_ready,
    output logic [NUM_CHANNELS-1:0][63:0]  hdr_data,
    input  logic [NUM_CHANNELS-1:0]        drain_done,
    output logic [NUM_CHANNELS-1:0]        set_complete,
    output logic [NUM_CHANNELS-1:0]        set_dropped
);

    logic test_enable;

    assign test_enable = test_mode && scan_en;

    // per-channel job requests
    logic [NUM_CHANNELS-1:0]              request;
    logic [NUM_CHANNELS-1:0][1:0]         request_op;
    logic [NUM_CHANNELS-1:0]              request_half;
    logic [NUM_CHANNELS-1:0]              request_grid;
    logic [NUM_CHANNELS-1:0][7:0]         request_first_bin;
    logic [NUM_CHANNELS-1:0][6:0]         request_tones_m1;
    logic [NUM_CHANNELS-1:0][8:0]         request_entry;
    logic [NUM_CHANNELS-1:0][15:0]        request_theta;
    logic [NUM_CHANNELS-1:0][4:0]         request_distance;
    logic [NUM_CHANNELS-1:0]              request_first;
    logic [NUM_CHANNELS-1:0]              grant;
    logic [NUM_CHANNELS-1:0]              finished;

    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_sequencer
        nbfe_set_sequencer #(
            .CHANNEL (2'(c)),
            .HEADERS (HEADERS)
        ) u_sequencer (
            .clk           (clk),
            .rst_n         (rst_n),
            .test_enable   (test_enable),
            .enabled       (chan_enabled[c]),
            .grid          (chan_grid[c]),
            .set_valid     (set_valid[c]),
            .set_ready     (set_ready[c]),
            .set_first_bin (set_first_bin[c]),
            .set_tones_m1  (set_tones_m1[c]),
            .set_slots_m1  (set_slots_m1[c]),
            .set_block_m1  (set_block_m1[c]),
            .set_tag       (set_tag[c]),
            .slot_start    (slot_start[c]),
            .sym_done      (sym_done[c]),
            .sym_half      (sym_half[c]),
            .sym_index     (sym_index[c]),
            .sym_theta     (sym_theta[c]),
            .xf_done       (xf_done[c]),
            .xf_half       (xf_half[c]),
            .job_request   (request[c]),
            .job_op        (request_op[c]),
            .job_half      (request_half[c]),
            .job_grid      (request_grid[c]),
            .job_first_bin (request_first_bin[c]),
            .job_tones_m1  (request_tones_m1[c]),
            .job_entry     (request_entry[c]),
            .job_theta     (request_theta[c]),
            .job_distance  (request_distance[c]),
            .job_first     (request_first[c]),
            .job_grant     (grant[c]),
            .job_finished  (finished[c]),
            .hdr_valid     (hdr_valid[c]),
            .hdr_ready     (hdr_ready[c]),
            .hdr_data      (hdr_data[c]),
            .drain_done    (drain_done[c]),
            .set_complete  (set_complete[c]),
            .set_dropped   (set_dropped[c])
        );
    end

    // one job at a time, channel 0 first
    logic       job_active;
    logic [1:0] job_owner;
    logic       idle;

    assign idle = !job_valid && !job_active;

    always_comb begin
        grant = '0;
        for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
            if (idle && request[c]) begin
                grant    = '0;
                grant[c] = 1'b1;
            end
        end
    end

    always_comb begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            finished[c] = job_done && job_active && job_owner == 2'(c);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid  <= 1'b0;
            job_active <= 1'b0;
        end else begin
            if (grant != '0) begin
                job_valid <= 1'b1;
            end else if (job_valid && job_ready) begin
                job_valid  <= 1'b0;
                job_active <= 1'b1;
            end else if (job_done) begin
                job_active <= 1'b0;
            end
        end
    end

    // job fields, loaded at each grant and in reset
    logic job_clk;

    nbfe_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (grant != '0 || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_owner     <= '0;
            job_half      <= 1'b0;
            job_op        <= '0;
            job_grid      <= 1'b0;
            job_first_bin <= '0;
            job_tones_m1  <= '0;
            job_entry     <= '0;
            job_theta     <= '0;
            job_distance  <= '0;
            job_first     <= 1'b0;
        end else begin
            // grant is one-hot whenever this clock runs
            job_owner     <= '0;
            job_half      <= request_half[0];
            job_op        <= request_op[0];
            job_grid      <= request_grid[0];
            job_first_bin <= request_first_bin[0];
            job_tones_m1  <= request_tones_m1[0];
            job_entry     <= request_entry[0];
            job_theta     <= request_theta[0];
            job_distance  <= request_distance[0];
            job_first     <= request_first[0];
            for (int c = 1; c < NUM_CHANNELS; c++) begin
                if (grant[c]) begin
                    job_owner     <= 2'(c);
                    job_half      <= request_half[c];
                    job_op        <= request_op[c];
                    job_grid      <= request_grid[c];
                    job_first_bin <= request_first_bin[c];
                    job_tones_m1  <= request_tones_m1[c];
                    job_entry     <= request_entry[c];
                    job_theta     <= request_theta[c];
                    job_distance  <= request_distance[c];
                    job_first     <= request_first[c];
                end
            end
        end
    end

    assign job_channel = job_owner;

endmodule
