module tb_combiner;

    localparam int NUM_CHANNELS = 2;
    localparam int MACROS       = 2 * NUM_CHANNELS;
    localparam int TIMEOUT      = 20000;

    logic clk = 1'b0;
    logic rst_n;

    always #4 clk = !clk;

    logic [NUM_CHANNELS-1:0][23:0]   cfg_dmrs_ref;
    logic [NUM_CHANNELS-1:0][3:0]    cfg_phase_shift;
    logic [NUM_CHANNELS-1:0][3:0]    cfg_freq_shift;
    logic                            job_valid;
    logic                            job_ready;
    logic [1:0]                      job_channel;
    logic                            job_half;
    logic [1:0]                      job_op;
    logic                            job_grid;
    logic [7:0]                      job_first_bin;
    logic [6:0]                      job_tones_m1;
    logic [8:0]                      job_entry;
    logic [15:0]                     job_theta;
    logic signed [4:0]               job_distance;
    logic                            job_first;
    logic                            job_done;
    logic [MACROS-1:0]               rd_valid;
    logic [MACROS-1:0][8:0]          rd_addr;
    logic [MACROS-1:0]               rd_ready;
    logic [MACROS-1:0][31:0]         rd_data;
    logic [NUM_CHANNELS-1:0]         acc_valid;
    logic [NUM_CHANNELS-1:0][1:0]    acc_op;
    logic [NUM_CHANNELS-1:0][8:0]    acc_addr;
    logic [NUM_CHANNELS-1:0][63:0]   acc_data;
    logic [NUM_CHANNELS-1:0]         acc_rvalid;
    logic [NUM_CHANNELS-1:0][63:0]   acc_rdata;
    int                              capture_outstanding;

    nbfe_combiner #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .cfg_dmrs_ref    (cfg_dmrs_ref),
        .cfg_phase_shift (cfg_phase_shift),
        .cfg_freq_shift  (cfg_freq_shift),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_channel     (job_channel),
        .job_half        (job_half),
        .job_op          (job_op),
        .job_grid        (job_grid),
        .job_first_bin   (job_first_bin),
        .job_tones_m1    (job_tones_m1),
        .job_entry       (job_entry),
        .job_theta       (job_theta),
        .job_distance    (job_distance),
        .job_first       (job_first),
        .job_done        (job_done),
        .rd_valid        (rd_valid),
        .rd_addr         (rd_addr),
        .rd_ready        (rd_ready),
        .rd_data         (rd_data),
        .acc_valid       (acc_valid),
        .acc_op          (acc_op),
        .acc_addr        (acc_addr),
        .acc_data        (acc_data),
        .acc_rvalid      (acc_rvalid),
        .acc_rdata       (acc_rdata)
    );

    tb_capture #(
        .MACROS (MACROS)
    ) u_capture (
        .clk         (clk),
        .rd_valid    (rd_valid),
        .rd_addr     (rd_addr),
        .rd_ready    (rd_ready),
        .rd_data     (rd_data),
        .outstanding (capture_outstanding)
    );

    tb_accumulator #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_accumulator (
        .clk        (clk),
        .acc_valid  (acc_valid),
        .acc_op     (acc_op),
        .acc_addr   (acc_addr),
        .acc_data   (acc_data),
        .acc_rvalid (acc_rvalid),
        .acc_rdata  (acc_rdata)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %s", what);
            end
        end
    endtask

    // requests seen during the running job
    int          job_channel_now;
    bit          job_running;
    int          write_seen;
    int          read_seen;
    int          done_seen;
    int          stray;
    logic [1:0]  seen_op [256];
    logic [8:0]  seen_addr [256];
    logic [63:0] seen_data [256];
    logic [8:0]  seen_read [256];

    always @(posedge clk) begin
        if (rst_n) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (acc_valid[c]) begin
                    if (!job_running || c != job_channel_now) begin
                        stray++;
                    end else if (acc_op[c] == 2'd2) begin
                        if (read_seen < 256) begin
                            seen_read[read_seen] = acc_addr[c];
                        end
                        read_seen++;
                    end else begin
                        if (write_seen < 256) begin
                            seen_op[write_seen]   = acc_op[c];
                            seen_addr[write_seen] = acc_addr[c];
                            seen_data[write_seen] = acc_data[c];
                        end
                        write_seen++;
                    end
                end
            end
            for (int m = 0; m < MACROS; m++) begin
                if (rd_valid[m] && (!job_running || m / 2 != job_channel_now)) begin
                    stray++;
                end
            end
            if (job_done) begin
                done_seen++;
            end
        end
    end

    // the gated clock must not tick while the unit is idle
    bit expect_stopped;
    int stopped_ticks;
    int idle_cycles;

    always @(posedge u_dut.gated_clk) begin
        if (expect_stopped) begin
            stopped_ticks++;
        end
    end

    always @(posedge clk) begin
        if (expect_stopped) begin
            idle_cycles++;
        end
    end

    int    file;
    int    status;
    string kind;
    int    jobs_run;

    task automatic run_job(input int op, input int channel, input int half, input int grid,
                           input int first_bin, input int tones_m1, input int entry, input int theta,
                           input int distance, input int first, output bit finished);
        int wait_cycles;
        bit ready_before;

        // inputs change at the falling edge, away from the gated clock's rising edge
        repeat ($urandom_range(4)) @(negedge clk);
        @(negedge clk);
        job_channel_now = channel;
        write_seen      = 0;
        read_seen       = 0;
        done_seen       = 0;
        expect_stopped  = 1'b0;
        job_running     = 1'b1;
        job_valid       = 1'b1;
        job_op          = 2'(op);
        job_channel     = 2'(channel);
        job_half        = 1'(half);
        job_grid        = 1'(grid);
        job_first_bin   = 8'(first_bin);
        job_tones_m1    = 7'(tones_m1);
        job_entry       = 9'(entry);
        job_theta       = 16'(theta);
        job_distance    = 5'(distance);
        job_first       = 1'(first);
        ready_before    = job_ready;
        @(negedge clk);
        while (!ready_before) begin
            ready_before = job_ready;
            @(negedge clk);
        end
        job_valid     = 1'b0;
        job_first_bin = 8'($urandom);
        job_theta     = 16'($urandom);
        job_entry     = 9'($urandom);

        wait_cycles = 0;
        while (!job_done && wait_cycles < TIMEOUT) begin
            @(negedge clk);
            wait_cycles++;
        end
        finished = job_done;
        check(capture_outstanding == 0, "capture reads still outstanding at job_done");

        // the last request leaves with job_done, then the clock must be off
        @(negedge clk);
        job_running    = 1'b0;
        expect_stopped = 1'b1;
        repeat ($urandom_range(3)) @(negedge clk);
    endtask

    initial begin
        string path;
        int    op;
        int    channel;
        int    half;
        int    grid;
        int    first_bin;
        int    tones_m1;
        int    entry;
        int    theta;
        int    distance;
        int    first;
        int    reads;
        int    writes;
        int    loops;
        bit    finished;

        job_valid       = 1'b0;
        job_running     = 1'b0;
        expect_stopped  = 1'b0;
        stray           = 0;
        stopped_ticks   = 0;
        idle_cycles     = 0;
        jobs_run        = 0;
        cfg_dmrs_ref    = '0;
        cfg_phase_shift = '0;
        cfg_freq_shift  = '0;
        rst_n           = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        expect_stopped = 1'b1;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL no vectors given");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $fatal(1);
        end

        while ($fscanf(file, "%s", kind) == 1) begin
            if (kind == "C") begin
                int dmrs_ref;
                int phase_shift;
                int freq_shift;
                status = $fscanf(file, "%d %h %d %d", channel, dmrs_ref, phase_shift, freq_shift);
                @(negedge clk);
                cfg_dmrs_ref[channel]    = 24'(dmrs_ref);
                cfg_phase_shift[channel] = 4'(phase_shift);
                cfg_freq_shift[channel]  = 4'(freq_shift);
            end else if (kind == "E") begin
                logic [63:0] value;
                status = $fscanf(file, "%d %d %h", channel, entry, value);
                u_accumulator.memory[channel][entry] = value;
            end else if (kind == "M") begin
                int          macro;
                int          base;
                logic [31:0] word;
                status = $fscanf(file, "%d %d", macro, base);
                for (int k = 0; k < 256; k++) begin
                    status = $fscanf(file, "%h", word);
                    u_capture.memory[macro][base + k] = word;
                end
            end else if (kind == "J") begin
                status = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d", op, channel, half,
                                 grid, first_bin, tones_m1, entry, theta, distance, first, reads,
                                 writes, loops);
                run_job(op, channel, half, grid, first_bin, tones_m1, entry, theta, distance, first,
                        finished);
                jobs_run++;
                check(finished, $sformatf("job %0d finished", jobs_run));
                check(done_seen == 1, $sformatf("job %0d: %0d job_done pulses", jobs_run, done_seen));
                check(write_seen == writes, $sformatf("job %0d: %0d requests, expected %0d", jobs_run,
                                                      write_seen, writes));
                check(read_seen == reads, $sformatf("job %0d: %0d reads, expected %0d", jobs_run,
                                                    read_seen, reads));
                for (int k = 0; k < reads; k++) begin
                    int expected_channel;
                    int expected_addr;
                    status = $fscanf(file, "%s %d %d", kind, expected_channel, expected_addr);
                    check(k < read_seen && seen_read[k] == 9'(expected_addr),
                          $sformatf("job %0d read %0d: addr %0d, expected %0d", jobs_run, k,
                                    seen_read[k], expected_addr));
                end
                for (int k = 0; k < writes; k++) begin
                    int          expected_channel;
                    int          expected_op;
                    int          expected_addr;
                    logic [63:0] expected_data;
                    status = $fscanf(file, "%s %d %d %d %h", kind, expected_channel, expected_op,
                                     expected_addr, expected_data);
                    check(k < write_seen && seen_op[k] == 2'(expected_op)
                          && seen_addr[k] == 9'(expected_addr) && seen_data[k] == expected_data,
                          $sformatf("job %0d request %0d: op %0d addr %0d data %h, expected %0d %0d %h",
                                    jobs_run, k, seen_op[k], seen_addr[k], seen_data[k], expected_op,
                                    expected_addr, expected_data));
                end
                for (int k = 0; k < loops; k++) begin
                    int expected_channel;
                    int antenna;
                    int phase;
                    int frequency;
                    int previous;
                    int current;
                    int state_entry;
                    status = $fscanf(file, "%s %d %d %h %h %h %h", kind, expected_channel, antenna,
                                     phase, frequency, previous, current);
                    state_entry = 2 * expected_channel + antenna;
                    check(u_dut.u_dmrs.phase_state[state_entry] == 24'(phase)
                          && u_dut.u_dmrs.freq_state[state_entry] == 24'(frequency)
                          && u_dut.u_dmrs.previous_state[state_entry] == 16'(previous)
                          && u_dut.u_dmrs.current_state[state_entry] == 16'(current),
                          $sformatf("job %0d loop state channel %0d antenna %0d: %h %h %h %h, expected %h %h %h %h",
                                    jobs_run, expected_channel, antenna,
                                    u_dut.u_dmrs.phase_state[state_entry],
                                    u_dut.u_dmrs.freq_state[state_entry],
                                    u_dut.u_dmrs.previous_state[state_entry],
                                    u_dut.u_dmrs.current_state[state_entry],
                                    24'(phase), 24'(frequency), 16'(previous), 16'(current)));
                end
                if (!finished) begin
                    break;
                end
            end else begin
                $display("FAIL unknown vector line %s", kind);
                failed++;
                break;
            end
        end
        $fclose(file);

        check(jobs_run > 0, "vectors hold jobs");
        check(stray == 0, $sformatf("%0d requests outside the running job's channel", stray));
        check(idle_cycles > 0 && stopped_ticks == 0,
              $sformatf("gated clock ticked %0d times in %0d idle cycles", stopped_ticks, idle_cycles));
        $display("%0d jobs", jobs_run);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
