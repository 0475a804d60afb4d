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

    // bank clocks, high in the first half of a cycle in which their gate is open
    localparam int BANKS = 39;

    logic [BANKS-1:0] bank_clock;
    string            bank_name [BANKS];
    int               bank_ticks [BANKS];
    int               idle_bank_ticks;

    assign bank_clock = {
        u_dut.job_clk, u_dut.feed_clk, u_dut.held_clk, u_dut.count_clk, u_dut.request_clk,
        u_dut.request_data_clk, u_dut.u_reader.entry_clk, u_dut.u_reader.g_antenna[0].count_clk,
        u_dut.u_reader.g_antenna[1].count_clk, u_dut.u_reader.g_antenna[0].address_clk,
        u_dut.u_reader.g_antenna[1].address_clk, u_dut.u_rotator.real_clk, u_dut.u_rotator.result_clk,
        u_dut.u_dmrs.sample_clk, u_dut.u_dmrs.g_correlation[0].correlation_clk,
        u_dut.u_dmrs.g_correlation[1].correlation_clk, u_dut.u_dmrs.measure_clk,
        u_dut.u_dmrs.predict_clk, u_dut.u_dmrs.compare_clk, u_dut.u_dmrs.g_entry[0].entry_clk,
        u_dut.u_dmrs.g_entry[1].entry_clk, u_dut.u_dmrs.g_entry[2].entry_clk,
        u_dut.u_dmrs.g_entry[3].entry_clk, u_dut.u_dmrs.u_cordic.count_clk,
        u_dut.u_dmrs.u_cordic.vector_clk, u_dut.u_dmrs.u_cordic.iterate_clk,
        u_dut.u_dmrs.u_cordic.shift_clk, u_dut.u_dmrs.u_cordic.angle_clk, u_dut.u_phase.angle_clk,
        u_dut.u_phase.steps_clk, u_dut.u_phase.addend_clk, u_dut.u_phase.difference_clk,
        u_dut.u_phase.product_clk, u_dut.u_phase.g_coefficient[0].sine_clk,
        u_dut.u_phase.g_coefficient[1].sine_clk, u_dut.u_phase.g_coefficient[0].cosine_clk,
        u_dut.u_phase.g_coefficient[1].cosine_clk, u_dut.gated_clk, 1'b0
    };

    initial begin
        bank_name = '{"job", "feed", "held", "write count", "request", "request data", "entry count",
                      "read count 0", "read count 1", "read address 0", "read address 1", "real part",
                      "rotator result", "dmrs sample", "correlation 0", "correlation 1", "measure",
                      "predict", "compare", "loop entry 0", "loop entry 1", "loop entry 2", "loop entry 3",
                      "shift count", "cordic vector", "cordic iterate", "cordic shift", "cordic angle",
                      "phase angle", "phase steps", "phase addend", "phase difference", "phase product",
                      "sine 0", "sine 1", "cosine 0", "cosine 1", "unit", "none"};
        idle_bank_ticks = 0;
    end

    always @(posedge clk) begin
        #1;
        for (int b = 0; b < BANKS; b++) begin
            if (bank_clock[BANKS-1-b]) begin
                bank_ticks[b]++;
                if (expect_stopped) begin
                    idle_bank_ticks++;
                    if (idle_bank_ticks <= 5) begin
                        $display("FAIL %s clock ticks while the unit is idle", bank_name[b]);
                    end
                end
            end
        end
    end

    function automatic int ticks(input string name);
        for (int b = 0; b < BANKS; b++) begin
            if (bank_name[b] == name) begin
                return bank_ticks[b];
            end
        end
        $display("FAIL no bank %s", name);
        return -1;
    endfunction

    // request and address outputs change only into a cycle that presents them
    logic [NUM_CHANNELS-1:0][1:0]  last_acc_op;
    logic [NUM_CHANNELS-1:0][8:0]  last_acc_addr;
    logic [NUM_CHANNELS-1:0][63:0] last_acc_data;
    logic [MACROS-1:0][8:0]        last_rd_addr;
    int                            request_changes;
    int                            address_changes;

    initial begin
        request_changes = 0;
        address_changes = 0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if ((acc_op != last_acc_op || acc_addr != last_acc_addr || acc_data != last_acc_data)
                && acc_valid == '0) begin
                request_changes++;
            end
            for (int m = 0; m < MACROS; m++) begin
                if (rd_addr[m] != last_rd_addr[m] && !rd_valid[2 * job_channel_now + m % 2]) begin
                    address_changes++;
                end
            end
        end
        last_acc_op   = acc_op;
        last_acc_addr = acc_addr;
        last_acc_data = acc_data;
        last_rd_addr  = rd_addr;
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
        for (int b = 0; b < BANKS; b++) begin
            bank_ticks[b] = 0;
        end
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

    // banks whose value is dead outside its load window, counted per job
    task automatic check_bank_ticks(input int op, input int tones, input int first);
        int dmrs;
        int rotating;
        int slope;
        dmrs     = op == 2;
        rotating = !dmrs;
        slope    = op == 3 && !first;
        check(ticks("rotator result") == 2 * tones * rotating && ticks("real part") == 2 * tones * rotating,
              $sformatf("job %0d: rotator result and real part loaded %0d and %0d times", jobs_run,
                        ticks("rotator result"), ticks("real part")));
        check(ticks("held") == tones * rotating && ticks("request data") == tones * rotating,
              $sformatf("job %0d: held and request data loaded %0d and %0d times", jobs_run, ticks("held"),
                        ticks("request data")));
        check(ticks("dmrs sample") == 2 * tones * dmrs,
              $sformatf("job %0d: dmrs sample loaded %0d times", jobs_run, ticks("dmrs sample")));
        check(ticks("measure") == 2 * dmrs && ticks("predict") == 2 * dmrs && ticks("compare") == 2 * dmrs
              && ticks("cordic angle") == 2 * dmrs,
              $sformatf("job %0d: loop steps loaded %0d %0d %0d %0d times", jobs_run, ticks("measure"),
                        ticks("predict"), ticks("compare"), ticks("cordic angle")));
        check(ticks("cordic shift") == 32 * dmrs && ticks("cordic iterate") == 34 * dmrs,
              $sformatf("job %0d: cordic shift and iterate loaded %0d and %0d times", jobs_run,
                        ticks("cordic shift"), ticks("cordic iterate")));
        check(ticks("phase difference") == 2
              && ticks("phase product") == (op == 0 ? 0 : slope ? 16 : 2),
              $sformatf("job %0d: phase difference and product loaded %0d and %0d times", jobs_run,
                        ticks("phase difference"), ticks("phase product")));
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
                check_bank_ticks(op, tones_m1 + 1, first);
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
        check(idle_bank_ticks == 0, $sformatf("bank clocks ticked %0d times while idle", idle_bank_ticks));
        check(request_changes == 0,
              $sformatf("request outputs changed %0d times without acc_valid", request_changes));
        check(address_changes == 0,
              $sformatf("read addresses changed %0d times without rd_valid", address_changes));
        $display("%0d jobs", jobs_run);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
