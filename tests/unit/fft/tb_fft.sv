module tb_fft;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int NUM_CHANNELS   = 2;
    localparam int MACROS         = 2 * NUM_CHANNELS;
    localparam int WORDS          = 1 << 16;
    localparam int SYMBOLS        = 64;
    localparam int PERIOD_15KHZ   = 8384;
    localparam int PERIOD_3P75KHZ = 33540;
    localparam int CYCLE_LIMIT    = 2_000_000;

    logic clk       = 1'b0;
    logic rst_n     = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en   = 1'b0;

    always #4.255 clk = ~clk;

    logic [NUM_CHANNELS-1:0]            chan_grid = '0;
    logic [NUM_CHANNELS-1:0]            sym_done  = '0;
    logic [NUM_CHANNELS-1:0]            sym_half  = '0;
    logic [NUM_CHANNELS-1:0]            xf_done;
    logic [NUM_CHANNELS-1:0]            xf_half;
    logic [NUM_CHANNELS-1:0]            cw_valid  = '0;
    logic [NUM_CHANNELS-1:0][8:0]       cw_addr   = '0;
    logic [NUM_CHANNELS-1:0][1:0][31:0] cw_data   = '0;
    logic [MACROS-1:0]                  fft_rd_valid;
    logic [MACROS-1:0][8:0]             fft_rd_addr;
    logic [MACROS-1:0]                  fft_wr_valid;
    logic [MACROS-1:0][8:0]             fft_wr_addr;
    logic [MACROS-1:0][31:0]            fft_wr_data;
    logic [MACROS-1:0]                  fft_wr_ready;
    logic [MACROS-1:0]                  cr_valid  = '0;
    logic [MACROS-1:0][8:0]             cr_addr   = '0;
    logic [MACROS-1:0]                  cr_ready;
    logic [MACROS-1:0][31:0]            rd_data;

    nbfe_fft #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_fft (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .chan_grid (chan_grid),
        .sym_done  (sym_done),
        .sym_half  (sym_half),
        .xf_done   (xf_done),
        .xf_half   (xf_half),
        .rd_valid  (fft_rd_valid),
        .rd_addr   (fft_rd_addr),
        .rd_data   (rd_data),
        .wr_valid  (fft_wr_valid),
        .wr_addr   (fft_wr_addr),
        .wr_data   (fft_wr_data),
        .wr_ready  (fft_wr_ready)
    );

    for (genvar m = 0; m < MACROS; m++) begin : g_capture
        nbfe_capture_port u_port (
            .clk      (clk),
            .rst_n    (rst_n),
            .cw_valid (cw_valid[m / 2]),
            .cw_addr  (cw_addr[m / 2]),
            .cw_data  (cw_data[m / 2][m % 2]),
            .fw_valid (fft_wr_valid[m]),
            .fw_addr  (fft_wr_addr[m]),
            .fw_data  (fft_wr_data[m]),
            .fw_ready (fft_wr_ready[m]),
            .fr_valid (fft_rd_valid[m]),
            .fr_addr  (fft_rd_addr[m]),
            .cr_valid (cr_valid[m]),
            .cr_addr  (cr_addr[m]),
            .cr_ready (cr_ready[m]),
            .rd_data  (rd_data[m])
        );
    end

    // vectors from the model
    logic [31:0] input_words0 [WORDS];
    logic [31:0] input_words1 [WORDS];
    logic [31:0] expect_words0 [WORDS];
    logic [31:0] expect_words1 [WORDS];

    function automatic logic [31:0] input_word(int channel, int index);
        return channel == 0 ? input_words0[index] : input_words1[index];
    endfunction

    function automatic logic [31:0] expect_word(int channel, int index);
        return channel == 0 ? expect_words0[index] : expect_words1[index];
    endfunction

    // scenario plan
    string scenario_label;
    int    scenario_grid [NUM_CHANNELS];
    int    scenario_symbols [NUM_CHANNELS];
    int    spacing [NUM_CHANNELS];
    int    jitter;
    int    offset;
    int    read_gap;
    int    seed;

    int passed = 0;
    int failed = 0;
    longint cycle = 0;

    function automatic void check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: %s (cycle %0d)", scenario_label, what, cycle);
        end
    endfunction

    always @(posedge clk) cycle <= cycle + 1;

    // stimulus changes just after the clock edge, so the design samples it at the next edge
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    int unsigned random_state;

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return limit <= 0 ? 0 : int'(random_state % limit);
    endfunction

    function automatic int points_of(int channel);
        return scenario_grid[channel] != 0 ? 256 : 128;
    endfunction

    function automatic int period_of(int channel);
        return scenario_grid[channel] != 0 ? PERIOD_3P75KHZ : PERIOD_15KHZ;
    endfunction

    // per channel bookkeeping
    int     input_base [NUM_CHANNELS];
    int     expect_base [NUM_CHANNELS];
    int     next_half [NUM_CHANNELS];
    bit     half_busy [NUM_CHANNELS][2];
    int     issued [NUM_CHANNELS];
    int     finished [NUM_CHANNELS];
    int     issued_half [NUM_CHANNELS][SYMBOLS];
    longint issued_cycle [NUM_CHANNELS][SYMBOLS];
    int     finished_half [NUM_CHANNELS][SYMBOLS];
    longint worst_latency [NUM_CHANNELS];
    bit     waiting [NUM_CHANNELS];
    longint waiting_since [NUM_CHANNELS];
    longint deadline [NUM_CHANNELS];

    // statistics
    int     refused_writes = 0;
    int     stalled_reads = 0;
    int     reordered = 0;
    int     overtaken = 0;
    int     scenario_refused;
    int     scenario_stalled;
    int     scenario_reordered;
    longint job_start;
    longint job_length;
    longint job_shortest [2];
    longint job_longest [2];
    longint scenario_shortest;
    longint scenario_longest;
    int     job_grid;
    int     gated_edges = 0;

    always @(posedge u_fft.gated_clk) gated_edges++;

    // bank clocks behind their own gates
    localparam int BANKS = 8;

    string bank_name [BANKS] = '{"butterfly odd", "butterfly even", "tag", "index", "job", "spare", "channel 0 entry",
                                 "channel 1 entry"};
    int    bank_edges [BANKS] = '{default: 0};

    logic [BANKS-1:0] bank_clk;
    logic [BANKS-1:0] bank_in_use = '0;
    int               bank_idle_edges [BANKS] = '{default: 0};

    assign bank_clk = {u_fft.u_scheduler.g_channel[1].entry_clk, u_fft.u_scheduler.g_channel[0].entry_clk,
                       u_fft.u_write_queue.spare_clk, u_fft.u_sequencer.job_clk, u_fft.u_sequencer.index_clk,
                       u_fft.u_sequencer.tag_clk, u_fft.u_butterfly.even_clk, u_fft.u_butterfly.odd_clk};

    function automatic int bank_total();
        int total = 0;
        for (int b = 0; b < BANKS; b++) begin
            total += bank_edges[b];
        end
        return total;
    endfunction

    // A bank may be clocked only while it is in use: the butterfly while the engine runs, the tags while a job
    // runs, the index and job fields also at a start, the spare entry while it holds a result or a write is
    // refused, and a channel's entry while its job waits or at its sym_done. The flags are sampled in the low
    // phase, as the gates sample their enables.
    logic scan_shift;

    assign scan_shift = test_mode & scan_en;

    always @(negedge clk) begin
        bank_in_use[0] = u_fft.clock_enable;
        bank_in_use[1] = u_fft.clock_enable;
        bank_in_use[2] = u_fft.busy;
        bank_in_use[3] = u_fft.busy | u_fft.start;
        bank_in_use[4] = u_fft.busy | u_fft.start;
        bank_in_use[5] = u_fft.u_write_queue.spare_valid | u_fft.u_write_queue.refused;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            bank_in_use[6 + c] = u_fft.u_scheduler.pending[c] | sym_done[c];
        end
        bank_in_use = bank_in_use | {BANKS{scan_shift}};
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        always @(posedge bank_clk[b]) begin
            bank_edges[b]++;
            if (!bank_in_use[b]) begin
                bank_idle_edges[b]++;
            end
        end
    end

    // capture writer of one channel, both antennas in the same cycle
    task automatic capture(input int channel);
        int points;
        int half;
        points = points_of(channel);
        if (channel == 1) begin
            repeat (offset) step();
        end
        for (int n = 0; n < scenario_symbols[channel]; n++) begin
            half = next_half[channel];
            next_half[channel] = 1 - half;
            while (half_busy[channel][half]) step();
            half_busy[channel][half] = 1'b1;
            for (int i = 0; i < points; i++) begin
                repeat (spacing[channel] + random_below(jitter + 1) - 1) step();
                cw_valid[channel]   <= 1'b1;
                cw_addr[channel]    <= 9'(half * 256 + i);
                cw_data[channel][0] <= input_word(channel, input_base[channel] + i);
                cw_data[channel][1] <= input_word(channel, input_base[channel] + points + i);
                step();
                cw_valid[channel] <= 1'b0;
            end
            input_base[channel] += 2 * points;
            sym_half[channel] <= 1'(half);
            sym_done[channel] <= 1'b1;
            step();
            sym_done[channel] <= 1'b0;
        end
    endtask

    // combiner reads, one requester per macro
    logic [MACROS-1:0]       read_taken = '0;
    logic [MACROS-1:0][31:0] read_expect = '0;
    logic [MACROS-1:0][2:0]  read_pipe_valid = '0;
    logic [MACROS-1:0][2:0][31:0] read_pipe_expect;
    int                      read_errors [MACROS];

    task automatic read_macro(input int macro, input int half, input int base, input int points);
        int errors_before;
        errors_before = read_errors[macro];
        for (int i = 0; i < points; i++) begin
            repeat (random_below(read_gap + 1)) step();
            cr_valid[macro]    <= 1'b1;
            cr_addr[macro]     <= 9'(half * 256 + i);
            read_expect[macro] <= expect_word(macro / 2, base + i);
            step();
            while (!read_taken[macro]) step();
            cr_valid[macro] <= 1'b0;
        end
        repeat (4) step();
        check(read_errors[macro] == errors_before,
              $sformatf("macro %0d half %0d differs from the model", macro, half));
    endtask

    task automatic reader(input int channel);
        int points;
        int half;
        points = points_of(channel);
        for (int n = 0; n < scenario_symbols[channel]; n++) begin
            while (finished[channel] <= n) step();
            half = finished_half[channel][n];
            fork
                read_macro(2 * channel, half, expect_base[channel], points);
                read_macro(2 * channel + 1, half, expect_base[channel] + points, points);
            join
            expect_base[channel] += 2 * points;
            half_busy[channel][half] = 1'b0;
        end
    endtask

    // monitors sample in the middle of the cycle
    always @(negedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            if (read_pipe_valid[m][2] && rd_data[m] !== read_pipe_expect[m][2]) begin
                read_errors[m]++;
                if (read_errors[m] < 4) begin
                    $display("macro %0d: read %08x, model %08x (cycle %0d)", m, rd_data[m], read_pipe_expect[m][2], cycle);
                end
            end
            read_taken[m] = cr_valid[m] & cr_ready[m];
            read_pipe_valid[m]  = {read_pipe_valid[m][1:0], read_taken[m]};
            read_pipe_expect[m] = {read_pipe_expect[m][1:0], read_expect[m]};
            if (fft_wr_valid[m] && !fft_wr_ready[m]) begin
                refused_writes++;
                scenario_refused++;
            end
            if (cr_valid[m] && !cr_ready[m]) begin
                stalled_reads++;
                scenario_stalled++;
            end
        end

        // earliest deadline first among jobs waiting since an earlier cycle
        if (u_fft.start) begin
            automatic int chosen = int'(u_fft.start_channel);
            automatic bit earliest = waiting[chosen];
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (c != chosen && waiting[c]) begin
                    if (deadline[c] < deadline[chosen] || (deadline[c] == deadline[chosen] && c < chosen)) begin
                        earliest = 1'b0;
                    end
                    if (waiting_since[c] < waiting_since[chosen] && deadline[chosen] < deadline[c]) begin
                        reordered++;
                        scenario_reordered++;
                    end
                    if (c < chosen && scenario_grid[c] == scenario_grid[chosen]) begin
                        overtaken++;
                    end
                end
            end
            check(earliest, $sformatf("job of channel %0d started out of deadline order", chosen));
            waiting[chosen] = 1'b0;
            job_start = cycle;
            job_grid = scenario_grid[chosen];
        end

        if (u_fft.finish) begin
            job_length = cycle - job_start + 1;
            if (job_shortest[job_grid] == 0 || job_length < job_shortest[job_grid]) begin
                job_shortest[job_grid] = job_length;
            end
            if (job_length > job_longest[job_grid]) begin
                job_longest[job_grid] = job_length;
            end
            if (scenario_shortest == 0 || job_length < scenario_shortest) begin
                scenario_shortest = job_length;
            end
            if (job_length > scenario_longest) begin
                scenario_longest = job_length;
            end
        end

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (sym_done[c]) begin
                check(!waiting[c], $sformatf("channel %0d symbol arrived while its previous job waited", c));
                waiting[c] = 1'b1;
                waiting_since[c] = cycle;
                deadline[c] = cycle + period_of(c);
                issued_half[c][issued[c]] = int'(sym_half[c]);
                issued_cycle[c][issued[c]] = cycle;
                issued[c]++;
            end
            if (xf_done[c]) begin
                if (finished[c] >= issued[c]) begin
                    check(1'b0, $sformatf("channel %0d xf_done without a symbol", c));
                end else begin
                    automatic longint latency = cycle - issued_cycle[c][finished[c]];
                    check(int'(xf_half[c]) == issued_half[c][finished[c]], $sformatf("channel %0d xf_half", c));
                    check(latency <= period_of(c), $sformatf("channel %0d transform missed its deadline", c));
                    if (latency > worst_latency[c]) begin
                        worst_latency[c] = latency;
                    end
                    finished_half[c][finished[c]] = int'(xf_half[c]);
                    finished[c]++;
                end
            end
        end

        if (cycle > CYCLE_LIMIT) begin
            check(1'b0, "cycle limit reached");
            $display("bench: %0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

    task automatic run_scenario();
        int edges;
        int banks;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            chan_grid[c]       = 1'(scenario_grid[c]);
            next_half[c]       = 0;
            half_busy[c][0]    = 1'b0;
            half_busy[c][1]    = 1'b0;
            issued[c]          = 0;
            finished[c]        = 0;
            worst_latency[c]   = 0;
        end
        scenario_refused   = 0;
        scenario_stalled   = 0;
        scenario_reordered = 0;
        scenario_shortest  = 0;
        scenario_longest   = 0;
        random_state = seed;

        fork
            capture(0);
            capture(1);
            reader(0);
            reader(1);
        join

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            check(finished[c] == scenario_symbols[c], $sformatf("channel %0d transformed every symbol", c));
        end
        $display("scenario %s: jobs of %0d to %0d cycles, latency at most %0d and %0d cycles", scenario_label,
                 scenario_shortest, scenario_longest, worst_latency[0], worst_latency[1]);
        $display("scenario %s: %0d refused writes, %0d stalled reads, %0d jobs ahead of earlier ones", scenario_label,
                 scenario_refused, scenario_stalled, scenario_reordered);

        // the engine clock and every bank clock stop when idle
        repeat (10) step();
        edges = gated_edges;
        banks = bank_total();
        repeat (50) step();
        check(gated_edges == edges, "engine clock runs while idle");
        check(bank_total() == banks, "a bank clock runs while idle");
    endtask

    // a reset in the middle of a job abandons it, and the next job runs normally
    task automatic reset_during_job();
        scenario_label = "reset in a job";
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            scenario_grid[c]    = 0;
            scenario_symbols[c] = c == 0 ? 1 : 0;
            chan_grid[c]       = 1'b0;
            next_half[c]       = 0;
            half_busy[c][0]    = 1'b0;
            half_busy[c][1]    = 1'b0;
            issued[c]          = 0;
            finished[c]        = 0;
        end
        spacing[0]    = 16;
        jitter        = 0;
        read_gap      = 0;
        input_base[0] = 0;
        capture(0);
        repeat (600) step();
        check(u_fft.busy == 1'b1, "job running before the reset");
        rst_n = 1'b0;
        repeat (3) step();
        rst_n = 1'b1;
        waiting[0] = 1'b0;
        issued[0]  = 0;
        repeat (2500) step();
        check(finished[0] == 0 && u_fft.busy == 1'b0, "reset abandons the job without xf_done");

        next_half[0]    = 0;
        half_busy[0][0] = 1'b0;
        input_base[0]   = 0;
        expect_base[0]  = 0;
        fork
            capture(0);
            reader(0);
        join
        check(finished[0] == 1, "job after the reset finished");
    endtask

    initial begin
        string vectors;
        int    plan;
        int    scenarios;
        int    edges;
        int    banks_before [BANKS];

        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = ".";
        end
        $readmemh({vectors, "/input0.hex"}, input_words0);
        $readmemh({vectors, "/input1.hex"}, input_words1);
        $readmemh({vectors, "/expect0.hex"}, expect_words0);
        $readmemh({vectors, "/expect1.hex"}, expect_words1);
        plan = $fopen({vectors, "/plan.txt"}, "r");
        if (plan == 0 || $fscanf(plan, "%d", scenarios) != 1) begin
            $display("FAIL: no plan in %s", vectors);
            $display("bench: %0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            input_base[c]  = 0;
            expect_base[c] = 0;
            waiting[c]     = 1'b0;
        end
        for (int m = 0; m < MACROS; m++) begin
            read_errors[m] = 0;
        end
        job_shortest = '{0, 0};
        job_longest  = '{0, 0};

        repeat (5) step();
        rst_n = 1'b1;
        repeat (5) step();

        // no clock runs after reset before the first job
        scenario_label = "after reset";
        edges = gated_edges;
        banks_before[0] = bank_total();
        repeat (50) step();
        check(gated_edges == edges, "engine clock runs after reset");
        check(bank_total() == banks_before[0], "a bank clock runs after reset");

        for (int s = 0; s < scenarios; s++) begin
            if ($fscanf(plan, "%s %d %d %d %d %d %d %d %d %d %d", scenario_label, scenario_grid[0], scenario_grid[1],
                        scenario_symbols[0], scenario_symbols[1], spacing[0], spacing[1], jitter, offset, read_gap,
                        seed) != 11) begin
                check(1'b0, "plan line unreadable");
                break;
            end
            run_scenario();
        end
        $fclose(plan);
        reset_during_job();

        // every bank ran and was clocked only in use
        scenario_label = "bank gates";
        for (int b = 0; b < BANKS; b++) begin
            check(bank_edges[b] > 0, $sformatf("%s bank was never clocked", bank_name[b]));
        end
        for (int b = 0; b < BANKS; b++) begin
            check(bank_idle_edges[b] == 0, $sformatf("%s bank clocked %0d times out of use", bank_name[b],
                                                     bank_idle_edges[b]));
        end

        // scan shift opens every gate
        scenario_label = "clock gate";
        edges = gated_edges;
        for (int b = 0; b < BANKS; b++) begin
            banks_before[b] = bank_edges[b];
        end
        test_mode = 1'b1;
        scan_en   = 1'b1;
        repeat (20) step();
        test_mode = 1'b0;
        scan_en   = 1'b0;
        check(gated_edges - edges >= 19, "scan enable opens the engine clock");
        for (int b = 0; b < BANKS; b++) begin
            check(bank_edges[b] - banks_before[b] >= 19, $sformatf("scan enable opens the %s bank clock", bank_name[b]));
        end

        scenario_label = "contention";
        check(refused_writes > 0, "capture writes collided with FFT writes on port B");
        check(stalled_reads > 0, "combiner reads waited for FFT reads on port A");
        check(reordered > 0, "a later job with an earlier deadline went first");
        check(overtaken > 0, "a job went ahead of a lower channel's waiting job on the same grid");

        $display("job length, 128 points: %0d to %0d cycles", job_shortest[0], job_longest[0]);
        $display("job length, 256 points: %0d to %0d cycles", job_shortest[1], job_longest[1]);
        $display("%0d refused FFT writes, %0d stalled combiner reads, %0d jobs served ahead of earlier arrivals",
                 refused_writes, stalled_reads, reordered);
        $display("%0d jobs served ahead of a lower channel's waiting job on the same grid", overtaken);
        for (int b = 0; b < BANKS; b++) begin
            $display("%s bank: %0d clock edges in %0d cycles", bank_name[b], bank_edges[b], cycle);
        end
        $display("bench: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
