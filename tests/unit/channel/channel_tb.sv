module channel_tb;

    // cycles from the last beat of an output block to its capture write
    localparam int WRITE_LATENCY = 51;
    // cycles from the fall of cfg_enable until the channel clock stops
    localparam int DRAIN_LIMIT = 64;
    localparam int MAX_BEATS = 200000;
    // slot lengths in beats, and the guard period of a 3.75 kHz slot with its phase step
    localparam int SLOT_15K = 15360;
    localparam int SLOT_3K75 = 61440;
    localparam int GUARD_BEATS = 2304;
    localparam logic [31:0] GUARD_WORD = 32'h0004_0000;
    localparam real PI = 3.14159265358979323846;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             beat_valid = 1'b0;
    logic [63:0]      beat_data = '0;
    logic             beat_sf = 1'b0;
    logic [14:0]      beat_count = '0;
    logic             cfg_enable = 1'b0;
    logic             cfg_grid = 1'b0;
    logic [31:0]      cfg_mix_word = '0;
    logic [31:0]      cfg_sym_word = '0;
    logic             cap_wr_valid;
    logic [8:0]       cap_wr_addr;
    logic [1:0][31:0] cap_wr_data;
    logic             slot_start;
    logic             sym_done;
    logic             sym_half;
    logic [2:0]       sym_index;
    logic [15:0]      sym_theta;
    logic             enabled;
    logic             grid;

    nbfe_channel dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_sf      (beat_sf),
        .beat_count   (beat_count),
        .cfg_enable   (cfg_enable),
        .cfg_grid     (cfg_grid),
        .cfg_mix_word (cfg_mix_word),
        .cfg_sym_word (cfg_sym_word),
        .cap_wr_valid (cap_wr_valid),
        .cap_wr_addr  (cap_wr_addr),
        .cap_wr_data  (cap_wr_data),
        .slot_start   (slot_start),
        .sym_done     (sym_done),
        .sym_half     (sym_half),
        .sym_index    (sym_index),
        .sym_theta    (sym_theta),
        .enabled      (enabled),
        .grid         (grid)
    );

    always #5 clk = ~clk;

    string directory;
    int    passed = 0;
    int    failed = 0;
    longint cycle = 0;
    longint beat_cycle [MAX_BEATS];
    int    beat_line = -1;
    longint last_write = -10;
    longint disabled_since = -1;
    int    gated_edges = 0;
    longint beats_taken = 0;
    longint mixer_outputs = 0;
    int    nco_file, mixer_file, decimated_file, write_file, symbol_file, slot_file, useful_file;
    int    advance_file;
    int    advance_expected = 0;
    int    advance_checked = 0;
    bit    [6:0] theta_seen = '0;
    logic  [15:0] theta_last [7];
    bit    mixer_second = 0;
    int    mixer_expected [4];

    // loads that the datapath calls for, against the clock edges of each gated register bank
    localparam int COMB_STEPS = 12;
    localparam int FIR_TAPS = 8;
    int     starts = 0;
    int     disables = 0;
    longint steps = 0;
    longint cic_samples = 0;
    longint odd_samples = 0;
    longint writer_samples = 0;
    longint step_edges = 0;
    longint phase_edges = 0;
    longint beat_edges = 0;
    longint cosine_edges = 0;
    longint sample_edges = 0;
    longint capture_edges = 0;
    longint comb_edges = 0;
    longint line_edges [4] = '{0, 0, 0, 0};
    longint output_edges = 0;
    longint writer_edges = 0;

    // tone alignment: radians per beat and phase at beat 0 of each antenna's tone after the mixer
    int     alignment_file;
    int     alignment_on = 0;
    int     alignment_ratio;
    real    tone_step [2];
    real    tone_phase [2];
    real    alignment_expected;
    real    alignment_tolerance;
    int     alignment_symbols = 0;
    int     alignment_checked = 0;
    longint useful_beat = -1;
    real    correlation_re [2];
    real    correlation_im [2];

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL cycle %0d: %s", cycle, what);
            end
        end
    endtask

    function automatic int open_expected(input string name);
        int file = $fopen({directory, "/", name}, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s/%s", directory, name);
            $fatal(1);
        end
        return file;
    endfunction

    // the remaining lines of an expected file were never produced
    task automatic check_consumed(input int file, input string name);
        string line;
        int    missing = 0;
        while ($fgets(line, file) > 0) begin
            if (line.len() > 1) begin
                missing++;
            end
        end
        check(missing == 0, $sformatf("%s: %0d expected records not produced", name, missing));
    endtask

    function automatic real wrap_phase(input real angle);
        return angle - 2.0 * PI * $floor(angle / (2.0 * PI) + 0.5);
    endfunction

    // each antenna's samples against its ideal tone at the first useful beat plus R beats a sample
    task automatic correlate_write();
        real    angle;
        real    value_i;
        real    value_q;
        longint beat;

        beat = useful_beat + longint'(alignment_ratio) * longint'(cap_wr_addr[7:0]);
        for (int a = 0; a < 2; a++) begin
            if (cap_wr_addr[7:0] == 8'd0) begin
                correlation_re[a] = 0.0;
                correlation_im[a] = 0.0;
            end
            angle   = tone_step[a] * real'(beat) + tone_phase[a];
            value_i = real'($signed(cap_wr_data[a][15:0]));
            value_q = real'($signed(cap_wr_data[a][31:16]));
            correlation_re[a] += value_i * $cos(angle) + value_q * $sin(angle);
            correlation_im[a] += value_q * $cos(angle) - value_i * $sin(angle);
        end
    endtask

    // the phase difference of the two tones over their frequency difference is the offset in beats
    task automatic check_alignment();
        real difference;
        real offset;

        difference = wrap_phase($atan2(correlation_im[0], correlation_re[0])
                                - $atan2(correlation_im[1], correlation_re[1]));
        offset = difference / (tone_step[0] - tone_step[1]);
        check(offset >= alignment_expected - alignment_tolerance && offset <= alignment_expected + alignment_tolerance,
              $sformatf("symbol %0d samples %f beats from the ideal instants, expected %f", sym_index, offset,
                        alignment_expected));
        alignment_checked++;
    endtask

    // theta of a symbol against that of the same symbol one slot earlier
    task automatic check_advance();
        logic [31:0] advance;
        logic [15:0] delta;

        if (grid) begin
            advance = cfg_sym_word * 32'(SLOT_3K75 - GUARD_BEATS) + GUARD_WORD * 32'(GUARD_BEATS);
        end else begin
            advance = cfg_sym_word * 32'(SLOT_15K);
        end
        delta = sym_theta - theta_last[sym_index];

        // theta drops the low half of the accumulator, which can carry into the difference
        check(delta == advance[31:16] || (advance[15:0] != 16'd0 && delta == advance[31:16] + 16'd1),
              $sformatf("symbol %0d theta advanced by %h over a slot, expected %h", sym_index, delta,
                        advance[31:16]));
        advance_checked++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge dut.gated_clk) begin
        if (disabled_since >= 0 && cycle - disabled_since > DRAIN_LIMIT) begin
            gated_edges++;
        end
    end

    // bank clocks
    always @(posedge dut.u_symbol_timer.step_clk) step_edges++;
    always @(posedge dut.u_nco.phase_clk) phase_edges++;
    always @(posedge dut.u_nco.beat_clk) beat_edges++;
    always @(posedge dut.u_nco.cosine_clk) cosine_edges++;
    always @(posedge dut.u_mixer.sample_clk) sample_edges++;
    always @(posedge dut.u_decimator.capture_clk) capture_edges++;
    always @(posedge dut.u_decimator.comb_clk) comb_edges++;
    always @(posedge dut.u_decimator.u_fir.g_ring[0].line_clk) line_edges[0]++;
    always @(posedge dut.u_decimator.u_fir.g_ring[1].line_clk) line_edges[1]++;
    always @(posedge dut.u_decimator.u_fir.g_ring[2].line_clk) line_edges[2]++;
    always @(posedge dut.u_decimator.u_fir.g_ring[3].line_clk) line_edges[3]++;
    always @(posedge dut.u_decimator.u_fir.output_clk) output_edges++;
    always @(posedge dut.u_capture_writer.sample_clk) writer_edges++;

    // each gated bank must be clocked exactly as often as it loads
    task automatic check_bank_clocks();
        $display("bank clocks: %0d beats, %0d starts, %0d disables, %0d steps, %0d CIC samples (%0d odd)",
                 beats_taken, starts, disables, steps, cic_samples, odd_samples);
        check(odd_samples > 0, "no decimator output to check the bank clocks against");

        check(step_edges == steps,
              $sformatf("timer step bank clocked %0d times for %0d steps", step_edges, steps));
        check(phase_edges == beats_taken + starts,
              $sformatf("phase accumulators clocked %0d times for %0d beats and %0d starts", phase_edges,
                        beats_taken, starts));
        check(beat_edges == beats_taken,
              $sformatf("sine bank clocked %0d times for %0d beats", beat_edges, beats_taken));
        check(cosine_edges == beats_taken,
              $sformatf("cosine clocked %0d times for %0d beats", cosine_edges, beats_taken));
        check(sample_edges == beats_taken,
              $sformatf("mixer sample clocked %0d times for %0d beats", sample_edges, beats_taken));

        check(capture_edges == cic_samples,
              $sformatf("CIC capture clocked %0d times for %0d CIC samples", capture_edges, cic_samples));
        check(comb_edges == COMB_STEPS * cic_samples,
              $sformatf("comb clocked %0d times for %0d CIC samples", comb_edges, cic_samples));
        for (int s = 0; s < 4; s++) begin
            check(line_edges[s] == cic_samples + FIR_TAPS * odd_samples,
                  $sformatf("delay line %0d clocked %0d times for %0d CIC samples, %0d odd", s, line_edges[s],
                            cic_samples, odd_samples));
        end
        check(output_edges == 4 * odd_samples,
              $sformatf("FIR output clocked %0d times for %0d outputs", output_edges, odd_samples));
        check(writer_edges == writer_samples,
              $sformatf("capture writer clocked %0d times for %0d outputs while enabled", writer_edges,
                        writer_samples));
    endtask

    always @(negedge clk) begin
        int     status;
        int     a, b, c, d, e;
        int     ratio;
        int     position;
        longint beat;
        logic [31:0] data0;
        logic [31:0] data1;

        if (rst_n) begin
            // NCO checkpoint
            if (dut.u_nco.valid) begin
                status = $fscanf(nco_file, "%d %d", a, b);
                check(status == 2 && dut.sine == 16'(a) && dut.cosine == 16'(b),
                      $sformatf("nco sine %0d cosine %0d, expected %0d %0d", dut.sine, dut.cosine, a, b));
            end

            // mixer, antenna 0 then antenna 1
            if (dut.u_mixer.out_valid) begin
                if (!mixer_second) begin
                    status = $fscanf(mixer_file, "%d %d %d %d", mixer_expected[0], mixer_expected[1],
                                     mixer_expected[2], mixer_expected[3]);
                    check(status == 4, "mixer record missing");
                end
                a = mixer_second ? mixer_expected[2] : mixer_expected[0];
                b = mixer_second ? mixer_expected[3] : mixer_expected[1];
                check(dut.mix_i == 16'(a) && dut.mix_q == 16'(b),
                      $sformatf("mixer antenna %0d %0d %0d, expected %0d %0d", mixer_second, dut.mix_i,
                                dut.mix_q, a, b));
                mixer_second = ~mixer_second;
                mixer_outputs++;
            end

            // the clock stops only once every beat taken has left the mixer, one output per antenna
            if (dut.beat) begin
                beats_taken++;
            end

            // steps of R beats and CIC blocks of R / 2 beats, the blocks offset by D
            if (dut.start) begin
                starts++;
            end
            if (dut.beat) begin
                ratio    = grid ? 32 : 16;
                position = ((int'(beat_count) - (grid ? 15 : 7)) % ratio + ratio) % ratio;
                if (int'(beat_count) % ratio == 0) begin
                    steps++;
                end
                if (position % (ratio / 2) == ratio / 2 - 1) begin
                    cic_samples++;
                    if (position >= ratio / 2) begin
                        odd_samples++;
                    end
                end
            end
            if (dut.decimated_valid && enabled) begin
                writer_samples++;
            end
            if (!dut.u_clock_gate.enable) begin
                check(mixer_outputs == 2 * beats_taken,
                      $sformatf("channel clock stopped with %0d mixer outputs for %0d beats taken", mixer_outputs,
                                beats_taken));
            end

            // decimator checkpoint
            if (dut.decimated_valid) begin
                status = $fscanf(decimated_file, "%d %d %d %d %d", a, b, c, d, e);
                check(status == 5 && dut.decimated[0] == 16'(a) && dut.decimated[1] == 16'(b)
                      && dut.decimated[2] == 16'(c) && dut.decimated[3] == 16'(d) && dut.decimated_tag == e[0],
                      $sformatf("decimator %0d %0d %0d %0d tag %0d, expected %0d %0d %0d %0d %0d",
                                $signed(dut.decimated[0]), $signed(dut.decimated[1]), $signed(dut.decimated[2]),
                                $signed(dut.decimated[3]), dut.decimated_tag, a, b, c, d, e));
            end

            // capture writes, address, data and latency
            if (cap_wr_valid) begin
                status = $fscanf(write_file, "%d %h %h %d", a, data0, data1, beat);
                check(status == 4 && cap_wr_addr == 9'(a) && cap_wr_data[0] == data0
                      && cap_wr_data[1] == data1,
                      $sformatf("write %0d %h %h, expected %0d %h %h", cap_wr_addr, cap_wr_data[0],
                                cap_wr_data[1], a, data0, data1));
                check(status == 4 && cycle - beat_cycle[beat] == WRITE_LATENCY,
                      $sformatf("write latency %0d", cycle - beat_cycle[beat]));
                last_write = cycle;
                if (alignment_on != 0) begin
                    correlate_write();
                end
            end

            if (sym_done) begin
                status = $fscanf(symbol_file, "%d %d %d", a, b, c);
                check(status == 3 && sym_half == a[0] && sym_index == 3'(b) && sym_theta == 16'(c),
                      $sformatf("sym_done half %0d index %0d theta %0d, expected %0d %0d %0d", sym_half,
                                sym_index, sym_theta, a, b, c));
                check(cycle == last_write + 1, "sym_done not in the cycle after the last write");
                if (theta_seen[sym_index]) begin
                    check_advance();
                end
                theta_seen[sym_index] = 1'b1;
                theta_last[sym_index] = sym_theta;
                if (alignment_on != 0) begin
                    check_alignment();
                end
            end

            if (slot_start) begin
                status = $fscanf(slot_file, "%d", beat);
                check(status == 1 && cycle == beat_cycle[beat] + 1,
                      $sformatf("slot_start at cycle %0d, expected after beat %0d", cycle, beat));
            end

            if (dut.useful_start) begin
                status = $fscanf(useful_file, "%d %d", beat, a);
                check(status == 2 && beat == longint'(beat_line) && dut.u_symbol_timer.symbol == 3'(a),
                      $sformatf("useful start at beat %0d symbol %0d, expected %0d %0d", beat_line,
                                dut.u_symbol_timer.symbol, beat, a));
                useful_beat = longint'(beat_line);
            end

            // outputs stay quiet while disabled, and a start restarts the symbol phase
            if (!enabled) begin
                check(!cap_wr_valid && !sym_done && !slot_start, "output pulse while disabled");
                theta_seen = '0;
            end
        end
    end

    initial begin
        int     stimulus;
        int     status;
        int     gap, enable, valid, sf;
        int     count;
        logic [63:0] data;
        int     grid_value;
        logic [31:0] mix_word, sym_word;

        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("FAIL no +vectors=DIRECTORY");
            $fatal(1);
        end
        stimulus       = open_expected("stimulus.txt");
        nco_file       = open_expected("nco.txt");
        mixer_file     = open_expected("mixer.txt");
        decimated_file = open_expected("decimated.txt");
        write_file     = open_expected("writes.txt");
        symbol_file    = open_expected("symbols.txt");
        slot_file      = open_expected("slots.txt");
        useful_file    = open_expected("useful.txt");
        alignment_file = open_expected("alignment.txt");
        advance_file   = open_expected("advance.txt");

        status = $fscanf(advance_file, "%d", advance_expected);
        if (status != 1) begin
            $display("FAIL slot advance count unreadable");
            $fatal(1);
        end

        status = $fscanf(alignment_file, "%d", alignment_on);
        if (alignment_on != 0) begin
            status = $fscanf(alignment_file, "%d %f %f %f %f %f %f %d", alignment_ratio, tone_step[0],
                             tone_phase[0], tone_step[1], tone_phase[1], alignment_expected,
                             alignment_tolerance, alignment_symbols);
            if (status != 8 || alignment_symbols == 0) begin
                $display("FAIL alignment settings unreadable or no symbol expected");
                $fatal(1);
            end
        end

        status = $fscanf(stimulus, "%d %h %h", grid_value, mix_word, sym_word);
        cfg_grid     = grid_value[0];
        cfg_mix_word = mix_word;
        cfg_sym_word = sym_word;

        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (4) @(posedge clk);

        while ($fscanf(stimulus, "%d %d %h %d %d", gap, enable, data, count, sf) == 5) begin
            #1;
            beat_valid = 1'b0;
            beat_sf    = 1'b0;
            beat_data  = {$urandom, $urandom};
            if (cfg_enable && !enable[0]) begin
                disabled_since = cycle;
                disables++;
            end
            if (enable[0]) begin
                disabled_since = -1;
            end
            cfg_enable = enable[0];
            // beat_data is read in the beat cycle only, so it changes in every other cycle
            repeat (gap) begin
                @(posedge clk);
                #1;
                beat_data = {$urandom, $urandom};
            end
            beat_valid = 1'b1;
            beat_data  = data;
            beat_count = 15'(count);
            beat_sf    = sf[0];
            beat_line++;
            beat_cycle[beat_line] = cycle;
            @(posedge clk);
        end
        #1 beat_valid = 1'b0;
        beat_sf = 1'b0;

        // drain, then disable and see the clock stop
        repeat (200) @(posedge clk);
        #1 cfg_enable = 1'b0;
        disabled_since = cycle;
        disables++;
        repeat (200) @(posedge clk);
        check(gated_edges == 0, $sformatf("%0d channel clock edges after the drain", gated_edges));
        check(!enabled, "enabled still high after disable");
        check_bank_clocks();

        check_consumed(nco_file, "nco");
        check_consumed(mixer_file, "mixer");
        check_consumed(decimated_file, "decimator");
        check_consumed(write_file, "writes");
        check_consumed(symbol_file, "sym_done");
        check_consumed(slot_file, "slot_start");
        check_consumed(useful_file, "useful start");
        check(advance_checked == advance_expected,
              $sformatf("%0d of %0d slot advances of theta checked", advance_checked, advance_expected));
        if (alignment_on != 0) begin
            check(alignment_checked == alignment_symbols,
                  $sformatf("%0d of %0d symbols checked for alignment", alignment_checked, alignment_symbols));
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
