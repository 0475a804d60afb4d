`timescale 1ns/1ps

module timing_tb;

    localparam real PERIOD = 8.138;
    localparam int  SPACING = 4;
    localparam int  SUBFRAME = 30720;
    localparam int  SLOT = 15360;
    localparam int  SYMBOLS = 7;
    localparam int  SYMBOL_SAMPLES = 128;

    // receiver and channel pairs on one stream
    localparam int PAIRS = 3;
    localparam int REFERENCE = 0;
    localparam int CORE_RESET = 1;
    localparam int POWER_UP = 2;

    // beats counted from the first beat of the stream
    localparam int FIRST_POSITION = 28000;
    localparam int FIRST_STROBE = SUBFRAME - FIRST_POSITION;
    localparam int TRAFFIC_BEAT = 100;
    localparam int RELEASE_BEAT = FIRST_STROBE + 5000;
    localparam int ENABLE_BEAT = RELEASE_BEAT + 123;  // 4 us
    localparam int TIMED_STROBE = FIRST_STROBE + SUBFRAME;
    localparam int LAST_BEAT = TIMED_STROBE + 2 * SLOT + 100;

    // The reference is enabled 2^14 beats after the other two, in the second half of the subframe, so that
    // its first slot is the one at the next strobe. Both words are multiples of 2^18, so every oscillator
    // holds the same phase from then on. The stream is zero between the two enables, because the integrator
    // truncation otherwise leaves outputs that differ by an LSB with the start.
    localparam int REFERENCE_BEAT = ENABLE_BEAT + 16384;
    localparam logic [31:0] MIX_WORD = 32'h00d4_0000;
    localparam logic [31:0] SYM_WORD = 32'h0010_0000;

    localparam int FIRST_CYCLE = 64;
    localparam int RESET_CYCLES = 37;

    logic        clk = 1'b0;
    longint      cycle = 0;
    logic        dfe_tvalid = 1'b0;
    logic [63:0] dfe_tdata = '0;
    logic        sf_strobe = 1'b0;

    logic             raw_rst_n [PAIRS];
    logic             rst_n [PAIRS];
    logic             beat_valid [PAIRS];
    logic [63:0]      beat_data [PAIRS];
    logic             beat_sf [PAIRS];
    logic [14:0]      beat_count [PAIRS];
    logic             cfg_enable [PAIRS];
    logic [31:0]      cfg_mix_word [PAIRS];
    logic [31:0]      cfg_sym_word [PAIRS];
    logic             cap_wr_valid [PAIRS];
    logic [8:0]       cap_wr_addr [PAIRS];
    logic [1:0][31:0] cap_wr_data [PAIRS];
    logic             slot_start [PAIRS];
    logic             sym_done [PAIRS];
    logic             sym_half [PAIRS];
    logic [2:0]       sym_index [PAIRS];
    logic [15:0]      sym_theta [PAIRS];
    logic             enabled [PAIRS];
    logic             grid [PAIRS];

    always #(PERIOD / 2.0) clk = !clk;

    always @(posedge clk) cycle <= cycle + 1;

    // connected as in the top level
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        nbfe_reset_sync u_reset_sync (
            .clk         (clk),
            .rst_async_n (raw_rst_n[p]),
            .test_mode   (1'b0),
            .rst_n       (rst_n[p])
        );

        nbfe_dfe_rx u_dfe_rx (
            .clk        (clk),
            .rst_n      (rst_n[p]),
            .test_mode  (1'b0),
            .scan_en    (1'b0),
            .dfe_tvalid (dfe_tvalid),
            .dfe_tdata  (dfe_tdata),
            .sf_strobe  (sf_strobe),
            .beat_valid (beat_valid[p]),
            .beat_data  (beat_data[p]),
            .beat_sf    (beat_sf[p]),
            .beat_count (beat_count[p])
        );

        nbfe_channel u_channel (
            .clk          (clk),
            .rst_n        (rst_n[p]),
            .test_mode    (1'b0),
            .scan_en      (1'b0),
            .beat_valid   (beat_valid[p]),
            .beat_data    (beat_data[p]),
            .beat_sf      (beat_sf[p]),
            .beat_count   (beat_count[p]),
            .cfg_enable   (cfg_enable[p]),
            .cfg_grid     (1'b0),
            .cfg_mix_word (cfg_mix_word[p]),
            .cfg_sym_word (cfg_sym_word[p]),
            .cap_wr_valid (cap_wr_valid[p]),
            .cap_wr_addr  (cap_wr_addr[p]),
            .cap_wr_data  (cap_wr_data[p]),
            .slot_start   (slot_start[p]),
            .sym_done     (sym_done[p]),
            .sym_half     (sym_half[p]),
            .sym_index    (sym_index[p]),
            .sym_theta    (sym_theta[p]),
            .enabled      (enabled[p]),
            .grid         (grid[p])
        );
    end

    string names [PAIRS] = '{"reference", "core reset", "power-up"};
    int    passed = 0;
    int    failed = 0;

    task automatic check(input int pair, input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: %s", names[pair], message);
        end
    endtask

    // the first few differences of each pair are shown, the rest counted
    int differences [PAIRS] = '{0, 0, 0};

    task automatic differ(input int pair, input string message);
        failed++;
        differences[pair]++;
        if (differences[pair] <= 3) $display("FAIL %s: %s", names[pair], message);
    endtask

    function automatic longint beat_cycle(input int beat);
        return longint'(FIRST_CYCLE) + longint'(SPACING) * longint'(beat);
    endfunction

    function automatic string write_text(input int pair);
        if (cap_wr_valid[pair] !== 1'b1) return "no write";
        return $sformatf("write addr %0d data %h", cap_wr_addr[pair], cap_wr_data[pair]);
    endfunction

    function automatic string symbol_text(input int pair);
        if (sym_done[pair] !== 1'b1) return "no sym_done";
        return $sformatf("sym_done index %0d half %0d theta %h", sym_index[pair], sym_half[pair], sym_theta[pair]);
    endfunction

    function automatic string from_strobe(input longint at);
        longint offset;
        longint beats;
        offset = at - beat_cycle(TIMED_STROBE);
        beats  = offset >= 0 ? offset / SPACING : -((SPACING - 1 - offset) / SPACING);
        return $sformatf("beat %0d + %0d cycles from the strobe", beats, offset - beats * SPACING);
    endfunction

    task automatic wait_cycle(input longint target);
        while (cycle < target) @(negedge clk);
    endtask

    // random samples, zero between the starts
    logic [63:0] samples [LAST_BEAT + 1];

    initial begin
        for (int beat = 0; beat <= LAST_BEAT; beat++) begin
            if (beat >= ENABLE_BEAT - 4 && beat <= REFERENCE_BEAT + 8) begin
                samples[beat] = '0;
            end else begin
                for (int lane = 0; lane < 4; lane++) samples[beat][16 * lane +: 16] = 16'($urandom_range(24000) - 12000);
            end
        end
    end

    // one beat every four cycles, a strobe at every subframe
    initial begin
        wait_cycle(FIRST_CYCLE);
        for (int beat = 0; beat <= LAST_BEAT; beat++) begin
            dfe_tvalid = 1'b1;
            dfe_tdata  = samples[beat];
            sf_strobe  = (FIRST_POSITION + beat) % SUBFRAME == 0;
            @(negedge clk);
            dfe_tvalid = 1'b0;
            sf_strobe  = 1'b0;
            for (int gap = 1; gap < SPACING; gap++) begin
                dfe_tdata = {$urandom, $urandom};
                @(negedge clk);
            end
        end
        dfe_tdata = '0;
    end

    // registers as a driver writes them, words first
    task automatic configure(input int pair);
        cfg_mix_word[pair] = MIX_WORD;
        cfg_sym_word[pair] = SYM_WORD;
        repeat (20) @(negedge clk);
        cfg_enable[pair] = 1'b1;
    endtask

    // The core reset ends on the negedge two cycles ahead of the release beat, so that beat is the first
    // that the receiver registers. The power-up pair stays in reset from the start until then.
    initial begin
        for (int p = 0; p < PAIRS; p++) begin
            raw_rst_n[p]    = 1'b1;
            cfg_enable[p]   = 1'b0;
            cfg_mix_word[p] = '0;
            cfg_sym_word[p] = '0;
        end
        repeat (3) @(negedge clk);
        for (int p = 0; p < PAIRS; p++) raw_rst_n[p] = 1'b0;
        #300.0;
        raw_rst_n[REFERENCE]  = 1'b1;
        raw_rst_n[CORE_RESET] = 1'b1;

        // traffic before the core reset
        wait_cycle(beat_cycle(TRAFFIC_BEAT) + 2 - 20);
        configure(CORE_RESET);

        wait_cycle(beat_cycle(RELEASE_BEAT) - 2 - RESET_CYCLES);
        #(RESET_CYCLES * PERIOD - 300.0);
        raw_rst_n[CORE_RESET]    = 1'b0;
        cfg_enable[CORE_RESET]   = 1'b0;
        cfg_mix_word[CORE_RESET] = '0;
        cfg_sym_word[CORE_RESET] = '0;
        #300.0;
        raw_rst_n[CORE_RESET] = 1'b1;
        raw_rst_n[POWER_UP]   = 1'b1;

        // enables a few microseconds after the release, before the strobe, and the reference's after it
        wait_cycle(beat_cycle(ENABLE_BEAT) + 2 - 20);
        fork
            configure(CORE_RESET);
            configure(POWER_UP);
        join
        wait_cycle(beat_cycle(REFERENCE_BEAT) + 2 - 20);
        configure(REFERENCE);
    end

    // watch from the last enable of each pair
    function automatic longint watch_from(input int pair);
        return beat_cycle(pair == REFERENCE ? REFERENCE_BEAT : ENABLE_BEAT);
    endfunction

    longint slot_cycles [PAIRS][4];
    int     slot_count [PAIRS] = '{0, 0, 0};
    int     early_outputs [PAIRS] = '{0, 0, 0};
    bit     first_beat_seen [PAIRS] = '{1'b1, 1'b0, 1'b0};
    int     traffic_writes = 0;
    int     reference_writes = 0;
    int     reference_symbols = 0;
    int     matched_writes [PAIRS] = '{0, 0, 0};
    int     matched_symbols [PAIRS] = '{0, 0, 0};

    always @(negedge clk) begin
        longint window_start;
        longint window_end;

        window_start = beat_cycle(TIMED_STROBE);
        window_end   = beat_cycle(LAST_BEAT);

        if (cycle < beat_cycle(RELEASE_BEAT) && cap_wr_valid[CORE_RESET] === 1'b1) traffic_writes++;

        // first beat after the release
        for (int p = CORE_RESET; p <= POWER_UP; p++) begin
            if (!first_beat_seen[p] && cycle > beat_cycle(RELEASE_BEAT - 1) && rst_n[p] === 1'b1
                && beat_valid[p] === 1'b1) begin
                first_beat_seen[p] = 1'b1;
                check(p, cycle == beat_cycle(RELEASE_BEAT) + 2 && beat_data[p] === samples[RELEASE_BEAT],
                      $sformatf("first beat after the release at cycle %0d, expected beat %0d at cycle %0d",
                                cycle, RELEASE_BEAT, beat_cycle(RELEASE_BEAT) + 2));
            end
        end

        for (int p = 0; p < PAIRS; p++) begin
            if (cycle >= watch_from(p)) begin
                if (slot_start[p] === 1'b1) begin
                    if (slot_count[p] < 4) slot_cycles[p][slot_count[p]] = cycle;
                    slot_count[p]++;
                end
                if (cycle < window_start && (cap_wr_valid[p] === 1'b1 || sym_done[p] === 1'b1)) begin
                    early_outputs[p]++;
                end
            end
        end

        // every write and symbol of the two slots against the reference, cycle for cycle
        if (cycle >= window_start && cycle <= window_end) begin
            if (cap_wr_valid[REFERENCE] === 1'b1) reference_writes++;
            if (sym_done[REFERENCE] === 1'b1) reference_symbols++;
            for (int p = CORE_RESET; p <= POWER_UP; p++) begin
                if (cap_wr_valid[p] !== cap_wr_valid[REFERENCE]
                    || (cap_wr_valid[p] === 1'b1 && (cap_wr_addr[p] !== cap_wr_addr[REFERENCE]
                                                     || cap_wr_data[p] !== cap_wr_data[REFERENCE]))) begin
                    differ(p, $sformatf("at %s %s, reference %s", from_strobe(cycle), write_text(p),
                                        write_text(REFERENCE)));
                end else if (cap_wr_valid[p] === 1'b1) begin
                    matched_writes[p]++;
                    passed++;
                end
                if (sym_done[p] !== sym_done[REFERENCE]
                    || (sym_done[p] === 1'b1 && (sym_index[p] !== sym_index[REFERENCE]
                                                 || sym_half[p] !== sym_half[REFERENCE]
                                                 || sym_theta[p] !== sym_theta[REFERENCE]))) begin
                    differ(p, $sformatf("at %s %s, reference %s", from_strobe(cycle), symbol_text(p),
                                        symbol_text(REFERENCE)));
                end else if (sym_done[p] === 1'b1) begin
                    matched_symbols[p]++;
                    passed++;
                end
            end
        end
    end

    // slot starts at the strobe, one slot later and at the next strobe, with the reference's latency
    task automatic check_slots(input int pair, input longint latency);
        longint expected;
        for (int s = 0; s < 3; s++) begin
            expected = beat_cycle(TIMED_STROBE + s * SLOT) + latency;
            if (s < slot_count[pair]) begin
                check(pair, slot_cycles[pair][s] == expected,
                      $sformatf("slot_start %0d after the enable at %s, expected at %s", s + 1,
                                from_strobe(slot_cycles[pair][s]), from_strobe(expected)));
            end else begin
                check(pair, 1'b0, $sformatf("slot_start %0d after the enable missing", s + 1));
            end
        end
        check(pair, slot_count[pair] == 3, $sformatf("%0d slot starts after the enable, expected 3", slot_count[pair]));
    endtask

    initial begin
        longint latency;

        wait_cycle(beat_cycle(LAST_BEAT) + 200);

        latency = slot_count[REFERENCE] > 0 ? slot_cycles[REFERENCE][0] - beat_cycle(TIMED_STROBE) : -1;
        check(REFERENCE, latency > 0 && latency < SPACING,
              $sformatf("first slot_start %0d cycles after the strobe beat", latency));
        check(REFERENCE, reference_writes == 2 * SYMBOLS * SYMBOL_SAMPLES,
              $sformatf("%0d writes in the two slots", reference_writes));
        check(REFERENCE, reference_symbols == 2 * SYMBOLS,
              $sformatf("%0d symbols done in the two slots", reference_symbols));
        check(CORE_RESET, traffic_writes > 0, "no write before the core reset");
        for (int p = 0; p < PAIRS; p++) begin
            check_slots(p, latency);
        end
        for (int p = CORE_RESET; p <= POWER_UP; p++) begin
            check(p, first_beat_seen[p], "no beat after the release");
            check(p, early_outputs[p] == 0,
                  $sformatf("%0d writes or symbols done between the enable and the strobe", early_outputs[p]));
            check(p, differences[p] == 0, $sformatf("%0d writes or symbols differ from the reference in the two slots",
                                                    differences[p]));
            $display("timing: %s matched %0d of %0d writes and %0d of %0d symbols", names[p], matched_writes[p],
                     reference_writes, matched_symbols[p], reference_symbols);
        end
        $display("timing: slot_start %0d cycles after the strobe beat, %0d writes before the core reset", latency,
                 traffic_writes);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
