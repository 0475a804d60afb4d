`timescale 1ns/1ps

module dfe_rx_tb;

    localparam real PERIOD = 8.138;
    localparam int  SUBFRAME = 30720;

    logic        clk = 1'b0;
    logic        raw_rst_n = 1'b1;
    logic        rst_n;
    logic        dfe_tvalid = 1'b0;
    logic [63:0] dfe_tdata = '0;
    logic        sf_strobe = 1'b0;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_sf;
    logic [14:0] beat_count;

    int passed = 0;
    int failed = 0;

    task automatic fail(input string message);
        failed++;
        if (failed <= 20) $display("FAIL at %0t: %s", $realtime, message);
    endtask

    always #(PERIOD / 2.0) clk = !clk;

    nbfe_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_async_n (raw_rst_n),
        .test_mode   (1'b0),
        .rst_n       (rst_n)
    );

    nbfe_dfe_rx u_dfe_rx (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .dfe_tvalid (dfe_tvalid),
        .dfe_tdata  (dfe_tdata),
        .sf_strobe  (sf_strobe),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_sf    (beat_sf),
        .beat_count (beat_count)
    );

    // reference: what each cycle's pins must give two cycles later
    typedef struct {
        bit          valid;
        logic [63:0] data;
        bit          strobe;
        int          count;
    } beat_t;

    beat_t pipe[$];
    int    model_count;
    bit    model_timed;
    int    beats;
    int    wraps;

    // the count holds its reset value until the first beat with the strobe
    always @(posedge clk) begin
        beat_t beat;
        beat = '{default: '0};
        if (rst_n === 1'b1) begin
            beat.valid = dfe_tvalid;
            beat.data  = dfe_tdata;
            if (dfe_tvalid) begin
                if (sf_strobe) model_timed = 1'b1;
                if (model_timed) begin
                    model_count = (sf_strobe || model_count == SUBFRAME - 1) ? 0 : model_count + 1;
                    if (!sf_strobe && model_count == 0) wraps++;
                end
                beat.strobe = sf_strobe;
                beat.count  = model_count;
            end
        end
        // a reset clears the beats still in the two stages
        if (rst_n !== 1'b1) begin
            model_count = SUBFRAME - 1;
            model_timed = 1'b0;
            foreach (pipe[i]) pipe[i] = '{default: '0};
        end
        pipe.push_back(beat);
        if (pipe.size() > 2) begin
            beat = pipe.pop_front();
            if (beat_valid !== beat.valid) begin
                fail($sformatf("beat_valid %b, expected %b", beat_valid, beat.valid));
            end else if (beat.valid) begin
                if (beat_data !== beat.data || beat_sf !== beat.strobe || int'(beat_count) != beat.count) begin
                    fail($sformatf("beat %h sf %b count %0d, expected %h %b %0d", beat_data, beat_sf, beat_count,
                                   beat.data, beat.strobe, beat.count));
                end else begin
                    passed++;
                end
            end else if (beat_sf !== 1'b0) begin
                fail("beat_sf without a beat");
            end
        end
    end

    // beats at least 3 cycles apart, a strobe on the first beat of each subframe
    task automatic stream(input int count, input int strobe_every, input int first_index, input bit mean_rate);
        int index;
        index = first_index;
        for (int i = 0; i < count; i++) begin
            int spacing;
            spacing = mean_rate ? (i % 5 == 4 ? 3 : 4) : 3 + $urandom_range(3);
            @(negedge clk);
            dfe_tvalid = 1'b1;
            dfe_tdata  = {$urandom, $urandom};
            sf_strobe  = strobe_every > 0 && index % strobe_every == 0;
            beats++;
            index++;
            @(negedge clk);
            dfe_tvalid = 1'b0;
            sf_strobe  = $urandom_range(99) < 3;
            for (int s = 2; s < spacing; s++) begin
                @(negedge clk);
                sf_strobe = $urandom_range(99) < 3;
            end
            sf_strobe = 1'b0;
        end
    endtask

    // outputs after a reset: 30,719 on every beat up to the first strobe, then 0, 1, 2 and on
    bit  armed = 1'b0;
    bit  watch_timed;
    int  watch_held;
    int  watch_next;
    int  held_runs[$];

    always @(negedge raw_rst_n) armed = 1'b1;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            watch_timed = 1'b0;
            watch_held  = 0;
        end else if (armed && beat_valid === 1'b1) begin
            if (beat_sf) begin
                if (!watch_timed) held_runs.push_back(watch_held);
                if (beat_count != 15'd0) fail($sformatf("count %0d on a strobe beat", beat_count));
                watch_timed = 1'b1;
                watch_next  = 1;
            end else if (!watch_timed) begin
                if (beat_count != 15'(SUBFRAME - 1)) fail($sformatf("count %0d on beat %0d after the reset, before the first strobe",
                                                                    beat_count, watch_held + 1));
                watch_held++;
            end else begin
                if (int'(beat_count) != watch_next) fail($sformatf("count %0d after the first strobe, expected %0d",
                                                                   beat_count, watch_next));
                watch_next = (watch_next + 1) % SUBFRAME;
            end
        end
    end

    task automatic reset_after(input int cycles);
        repeat (cycles) @(negedge clk);
        #1.7;
        raw_rst_n = 1'b0;
        #300.0;
        raw_rst_n = 1'b1;
    endtask

    // two subframes with strobes, a wrap without a strobe, a strobe in mid-subframe, a reset in mid-stream
    task automatic test_stream();
        // start after the release cycles, so that the first strobe is seen
        repeat (8) @(negedge clk);
        stream(2 * SUBFRAME + 100, SUBFRAME, 0, 1'b1);
        stream(SUBFRAME + 50, 0, 0, 1'b0);
        stream(500, 137, 1, 1'b0);
        fork
            stream(400, SUBFRAME, 5, 1'b0);
            reset_after(300);
        join
        stream(200, 50, 0, 1'b0);
        repeat (4) @(negedge clk);
        if (wraps < 1) fail("the count never wrapped without a strobe");
    endtask

    // Beats stream through a reset from beat 5,000 of a subframe, as at power-up, and later
    // a second reset comes 5,000 beats into a timed subframe. Each time the count must hold
    // past a would-be slot boundary until the next strobe.
    task automatic test_first_strobe();
        int runs;
        runs = held_runs.size();
        fork
            stream(SUBFRAME - 5000 + 20000, SUBFRAME, 5000, 1'b1);
            reset_after(40);
        join
        fork
            stream(2 * SUBFRAME + 20000, SUBFRAME, 0, 1'b1);
            reset_after((SUBFRAME + 5000) * 19 / 5);
        join
        repeat (4) @(negedge clk);
        if (held_runs.size() - runs != 2) begin
            fail($sformatf("%0d first strobes seen after two resets", held_runs.size() - runs));
        end else begin
            for (int r = runs; r < held_runs.size(); r++) begin
                if (held_runs[r] <= SUBFRAME / 2) fail($sformatf("only %0d beats before the first strobe", held_runs[r]));
                else passed++;
            end
            $display("dfe_rx: count held over %0d and %0d beats before the first strobe", held_runs[runs], held_runs[runs + 1]);
        end
    endtask

    initial begin
        string test_name;
        int    tests;

        if (!$value$plusargs("test=%s", test_name)) test_name = "all";
        model_count = SUBFRAME - 1;
        model_timed = 1'b0;
        beats = 0;
        wraps = 0;
        #(3.0 * PERIOD);
        raw_rst_n = 1'b0;
        #300.0;
        raw_rst_n = 1'b1;

        tests = 0;
        if (test_name == "all" || test_name == "stream")       begin test_stream();       tests++; end
        if (test_name == "all" || test_name == "first_strobe") begin test_first_strobe(); tests++; end
        if (tests == 0) fail($sformatf("no test named %s", test_name));

        $display("dfe_rx: %0d beats, %0d wraps", beats, wraps);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
