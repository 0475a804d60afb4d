`timescale 1ns/1ps

module ctrl_tb;

    localparam int NUM_CHANNELS = 2;
    localparam int HEADERS = 4 + 2 * NUM_CHANNELS;
    localparam int DISPATCH_LATENCY = 6;
    localparam real PERIOD = 8.138;

    logic clk = 1'b0;
    logic raw_rst_n = 1'b1;
    logic rst_n;

    logic                          grant_valid = 1'b0;
    logic [31:0]                   grant_data = '0;
    logic                          grant_ready;
    logic [NUM_CHANNELS-1:0]       chan_enabled = '1;
    logic [NUM_CHANNELS-1:0]       set_valid;
    logic [NUM_CHANNELS-1:0]       set_ready = '0;
    logic [NUM_CHANNELS-1:0][7:0]  set_first_bin;
    logic [NUM_CHANNELS-1:0][6:0]  set_tones_m1;
    logic [NUM_CHANNELS-1:0][3:0]  set_slots_m1;
    logic [NUM_CHANNELS-1:0][8:0]  set_block_m1;
    logic [NUM_CHANNELS-1:0][7:0]  set_tag;
    logic                          refused_valid;
    logic                          refused_ready = 1'b1;
    logic [63:0]                   refused_header;
    logic                          grant_refused;
    logic                          set_header_taken = 1'b0;

    int passed = 0;
    int failed = 0;
    bit armed = 1'b0;
    string test_name;
    longint cycle = 0;

    always @(negedge raw_rst_n) armed = 1'b1;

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

    nbfe_ctrl #(
        .HEADERS      (HEADERS),
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .grant_valid      (grant_valid),
        .grant_data       (grant_data),
        .grant_ready      (grant_ready),
        .chan_enabled     (chan_enabled),
        .set_valid        (set_valid),
        .set_ready        (set_ready),
        .set_first_bin    (set_first_bin),
        .set_tones_m1     (set_tones_m1),
        .set_slots_m1     (set_slots_m1),
        .set_block_m1     (set_block_m1),
        .set_tag          (set_tag),
        .refused_valid    (refused_valid),
        .refused_ready    (refused_ready),
        .set_header_taken (set_header_taken),
        .refused_header   (refused_header),
        .grant_refused    (grant_refused)
    );

    // grants as the reference sees them
    typedef struct {
        logic [31:0] word0;
        logic [31:0] word1;
        bit          disabled_seen;
        longint      word1_cycle;
    } grant_t;

    grant_t expected[$];
    grant_t offered[$];
    logic [63:0] headers[$];
    logic [63:0] refused_log[$];
    int     latency_of_tag[int];
    int     words_taken;
    int     grants_done;
    int     grants_started;
    int     headers_released;
    int     set_headers_waiting;
    int     limit_cycles;
    int     refusals;
    int     refusal_pulses;
    int     dispatches;
    bit     half_grant;
    logic [31:0] held_word0;

    function automatic int res_of(input grant_t grant);
        return (int'(grant.word0[18:12]) + 1) * 6 * (int'(grant.word0[22:19]) + 1);
    endfunction

    function automatic bit refused_statically(input grant_t grant);
        return int'(grant.word0[1:0]) >= NUM_CHANNELS || int'(grant.word0[18:12]) + 1 > 72 || res_of(grant) > 512;
    endfunction

    function automatic logic [63:0] refused_header_of(input logic [1:0] channel, input int tones, input int slots,
                                                      input logic [7:0] tag);
        int res;
        res = tones * 6 * slots;
        return {32'h0, tag, 4'h0, channel, 2'd2, 3'h0, 13'(res > 8191 ? 8191 : res)};
    endfunction

    function automatic int grants_held();
        return grants_started - headers_released;
    endfunction

    // channel models: a set keeps its channel busy for a while
    int  busy_left [NUM_CHANNELS];
    bit  hold_busy [NUM_CHANNELS];
    int  busy_max = 40;

    // demodulator stream model
    // The stream sends one header per cycle and takes a set header only while no refused
    // header waits, so refused_valid and refused_ready never meet set_header_taken.
    int  refused_ready_percent = 100;
    int  set_header_percent = 100;
    int  refused_pulses = 0;
    int  set_header_pulses = 0;

    always @(negedge clk) begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (busy_left[c] > 0) busy_left[c]--;
            set_ready[c] <= busy_left[c] == 0 && !hold_busy[c];
        end
        if (refused_pulses > 0 && refused_valid === 1'b1) begin
            refused_ready <= 1'b1;
            refused_pulses--;
        end else begin
            refused_ready <= $urandom_range(99) < refused_ready_percent;
        end
        if (rst_n !== 1'b1 || set_headers_waiting == 0 || refused_valid !== 1'b0) begin
            set_header_taken <= 1'b0;
        end else if (set_header_pulses > 0) begin
            set_header_taken <= 1'b1;
            set_header_pulses--;
        end else begin
            set_header_taken <= $urandom_range(99) < set_header_percent;
        end
    end

    // a grant at the head whose channel is disabled may be refused for it
    always @(posedge clk) begin
        if (expected.size() > 0 && int'(expected[0].word0[1:0]) < NUM_CHANNELS
            && !chan_enabled[expected[0].word0[1:0]]) begin
            expected[0].disabled_seen = 1'b1;
        end
    end

    // scoreboard at each edge, on the values before it
    always @(posedge clk) begin
        int taken;
        int queued;
        cycle++;
        if (armed && rst_n === 1'b1) begin
            // words
            queued = words_taken - 2 * grants_done;
            if (queued >= 8 && grant_ready) fail("grant_ready high with four grants queued");
            if (grant_valid && grant_ready) begin
                if (queued >= 8) fail("a word was taken while the queue was full");
                words_taken++;
                if (!half_grant) begin
                    if (grants_held() >= HEADERS) fail($sformatf("word 0 taken with %0d grants held", grants_held()));
                    grants_started++;
                    held_word0 = grant_data;
                    half_grant = 1'b1;
                end else begin
                    grant_t grant;
                    grant.word0 = held_word0;
                    grant.word1 = grant_data;
                    grant.disabled_seen = 1'b0;
                    grant.word1_cycle = cycle;
                    expected.push_back(grant);
                    half_grant = 1'b0;
                end
            end

            // sets
            taken = 0;
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (set_valid[c] && set_ready[c]) begin
                    taken++;
                    if (expected.size() == 0) begin
                        fail($sformatf("set for channel %0d without a grant", c));
                    end else begin
                        grant_t grant;
                        grant = expected.pop_front();
                        grants_done++;
                        dispatches++;
                        set_headers_waiting++;
                        latency_of_tag[int'(grant.word0[31:24])] = int'(cycle - grant.word1_cycle);
                        if (int'(grant.word0[1:0]) != c) fail($sformatf("set went to channel %0d, grant says %0d", c, grant.word0[1:0]));
                        else if (refused_statically(grant)) fail($sformatf("grant %h dispatched, should be refused", grant.word0));
                        else if (!chan_enabled[c]) fail("set given to a disabled channel");
                        else if (set_first_bin[c] !== grant.word0[11:4] || set_tones_m1[c] !== grant.word0[18:12]
                                 || set_slots_m1[c] !== grant.word0[22:19] || set_block_m1[c] !== grant.word1[8:0]
                                 || set_tag[c] !== grant.word0[31:24]) fail("set fields differ from the grant");
                        else passed++;
                        busy_left[c] = 1 + $urandom_range(busy_max);
                    end
                end
            end
            if (taken > 1) fail("two sets in one cycle");
            if ($countones(set_valid) > 1) fail("set_valid to two channels");

            // a refused grant leaves the queue as its header is queued
            if (grant_refused) begin
                refusal_pulses++;
                if (expected.size() == 0) begin
                    fail("refusal without a grant");
                end else begin
                    grant_t grant;
                    int res;
                    grant = expected.pop_front();
                    grants_done++;
                    res = res_of(grant);
                    headers.push_back({32'h0, grant.word0[31:24], 4'h0, grant.word0[1:0], 2'd2, 3'h0,
                                       13'(res > 8191 ? 8191 : res)});
                    if (!refused_statically(grant) && !grant.disabled_seen) fail($sformatf("grant %h refused", grant.word0));
                end
            end
            if (refused_valid && refused_ready) begin
                refusals++;
                headers_released++;
                refused_log.push_back(refused_header);
                if (headers.size() == 0) fail("refused header without a refusal");
                else if (refused_header !== headers[0]) fail($sformatf("refused header %h, expected %h", refused_header, headers[0]));
                else passed++;
                if (headers.size() > 0) void'(headers.pop_front());
            end
            if (set_header_taken) begin
                set_headers_waiting--;
                headers_released++;
            end
            if (grants_held() == HEADERS) limit_cycles++;
        end else if (armed) begin
            if (grant_ready !== 1'b0) fail("grant_ready high in reset");
            if (set_valid !== '0 || refused_valid !== 1'b0) fail("request out of reset");
        end
    end

    // grant source
    // Word 0 is withdrawn after word_timeout cycles, so that a test can go on past a stuck
    // queue. Word 1 cannot be withdrawn without losing the word alignment, so a long wait
    // for it ends the run.
    int  word_timeout = 50000;
    int  word0_wait;
    int  word1_wait;
    bit  offer_taken;

    task automatic send_word(input logic [31:0] word, input int timeout, output int waited, output bit taken);
        waited = 0;
        @(negedge clk);
        grant_valid = 1'b1;
        grant_data  = word;
        @(posedge clk);
        while (!grant_ready && waited < timeout) begin
            @(posedge clk);
            waited++;
        end
        taken = grant_ready;
        @(negedge clk);
        grant_valid = 1'b0;
        grant_data  = 32'($urandom);
    endtask

    task automatic offer(input logic [1:0] channel, input int tones, input int slots, input int block,
                         input logic [7:0] tag, input int gap = 0);
        grant_t grant;
        bit     taken;
        grant.word0 = {tag, 1'($urandom), 4'(slots - 1), 7'(tones - 1), 8'($urandom), 2'($urandom), channel};
        grant.word1 = {23'($urandom), 9'(block - 1)};
        grant.disabled_seen = 1'b0;
        send_word(grant.word0, word_timeout, word0_wait, taken);
        offer_taken = taken;
        if (!taken) begin
            fail($sformatf("word 0 of grant %h not taken in %0d cycles", grant.word0, word_timeout));
            return;
        end
        offered.push_back(grant);
        repeat (gap) @(negedge clk);
        send_word(grant.word1, 100000, word1_wait, taken);
        if (!taken) begin
            fail($sformatf("word 1 of grant %h not taken in 100000 cycles", grant.word0));
            finish();
        end
    endtask

    task automatic drain(input int limit = 20000);
        int waited;
        waited = 0;
        while ((expected.size() > 0 || headers.size() > 0 || half_grant || words_taken - 2 * grants_done > 0
                || set_headers_waiting > 0) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        repeat (8) @(negedge clk);
        if (expected.size() != 0) fail($sformatf("%0d grants never left the queue", expected.size()));
        if (grants_held() != 0) fail($sformatf("%0d grants still held after the drain", grants_held()));
    endtask

    function automatic logic [7:0] next_tag();
        static int tag = 0;
        tag++;
        return 8'(tag);
    endfunction

    task automatic finish();
        $display("ctrl: %0d sets, %0d refusals, %0d cycles at the grant limit", dispatches, refusals, limit_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    endtask

    // waits up to limit cycles for the set of a tag, returns its latency or -1
    task automatic wait_for_set(input logic [7:0] tag, input int limit, output int latency);
        int waited;
        waited = 0;
        while (!latency_of_tag.exists(int'(tag)) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        latency = latency_of_tag.exists(int'(tag)) ? latency_of_tag[int'(tag)] : -1;
    endtask

    // refusal limits
    task automatic test_limits();
        offer(2'd0, 17, 5, 1, next_tag());
        offer(2'd0, 43, 2, 1, next_tag());
        offer(2'd1, 72, 1, 512, next_tag());
        offer(2'd1, 73, 1, 1, next_tag());
        offer(2'd0, 85, 1, 1, next_tag());
        offer(2'd0, 86, 1, 1, next_tag());
        offer(2'd0, 1, 16, 3, next_tag());
        offer(2'd1, 72, 16, 1, next_tag());
        offer(2'd0, 128, 16, 1, next_tag());
        offer(2'd0, 1, 1, 1, next_tag());
        offer(2'd2, 12, 2, 4, next_tag());
        offer(2'd3, 12, 2, 4, next_tag());
        drain();
    endtask

    // a disabled channel, before and while the grant waits
    task automatic test_disabled();
        chan_enabled = 2'b10;
        offer(2'd0, 12, 2, 2, next_tag());
        offer(2'd1, 12, 2, 2, next_tag());
        drain();
        chan_enabled = 2'b11;
        hold_busy[0] = 1'b1;
        offer(2'd0, 12, 2, 2, next_tag());
        offer(2'd1, 12, 2, 2, next_tag());
        repeat (30) @(negedge clk);
        if (dispatches == 0) fail("no set dispatched at all");
        chan_enabled = 2'b10;
        repeat (10) @(negedge clk);
        chan_enabled = 2'b11;
        hold_busy[0] = 1'b0;
        drain();
    endtask

    // a busy channel holds the queue, and the queue holds four grants
    task automatic test_busy();
        int accepted;
        hold_busy[0] = 1'b1;
        fork
            begin
                for (int i = 0; i < 6; i++) offer(2'(i % 2 == 0 ? 0 : 1), 12, 2, 2, next_tag());
            end
            begin
                repeat (200) @(negedge clk);
            end
        join_any
        accepted = words_taken - 2 * grants_done;
        if (accepted != 8) fail($sformatf("%0d words held with the head waiting, expected 8", accepted));
        else passed++;
        if (grant_ready !== 1'b0) fail("grant_ready high with the queue full");
        if (set_valid[1]) fail("a later grant passed the waiting head");
        hold_busy[0] = 1'b0;
        wait fork;
        drain();
    endtask

    // two refusals while the stream is stopped, then a set for an idle channel
    task automatic test_refusal_stall();
        logic [7:0] reference;
        logic [7:0] first;
        logic [7:0] second;
        logic [7:0] legal;
        int         latency;
        int         waited;

        latency_of_tag.delete();
        repeat (50) @(negedge clk);
        reference = next_tag();
        offer(2'd0, 12, 1, 1, reference);
        wait_for_set(reference, 100, latency);
        if (latency != DISPATCH_LATENCY) fail($sformatf("set taken %0d cycles after word 1 into an empty queue, expected %0d",
                                                        latency, DISPATCH_LATENCY));
        else passed++;
        repeat (60) @(negedge clk);

        // stream stopped
        refused_ready_percent = 0;
        repeat (2) @(negedge clk);
        refused_log.delete();
        first = next_tag();
        offer(2'd3, 12, 2, 4, first);
        repeat (30) @(negedge clk);
        second = next_tag();
        offer(2'd3, 24, 1, 1, second);
        repeat (30) @(negedge clk);
        legal = next_tag();
        offer(2'd1, 12, 1, 1, legal);
        wait_for_set(legal, 200, latency);
        if (latency < 0) fail("set behind two refused grants not taken within 200 cycles while refused_ready is low");
        else if (latency != DISPATCH_LATENCY) fail($sformatf("set behind two refused grants taken %0d cycles after word 1, expected %0d",
                                                             latency, DISPATCH_LATENCY));
        else passed++;
        if (refused_log.size() != 0) fail("a refused header left while refused_ready was low");
        if (refused_valid !== 1'b1) fail("refused_valid low with two refused headers waiting");

        // stream moves again
        repeat (100) @(negedge clk);
        refused_ready_percent = 100;
        waited = 0;
        while (refused_log.size() < 2 && waited < 200) begin
            @(negedge clk);
            waited++;
        end
        repeat (20) @(negedge clk);
        if (refused_log.size() != 2) begin
            fail($sformatf("%0d refused headers left after the stall, expected 2", refused_log.size()));
        end else if (refused_log[0] !== refused_header_of(2'd3, 12, 2, first)
                     || refused_log[1] !== refused_header_of(2'd3, 24, 1, second)) begin
            fail($sformatf("refused headers %h %h, expected %h %h", refused_log[0], refused_log[1],
                           refused_header_of(2'd3, 12, 2, first), refused_header_of(2'd3, 24, 1, second)));
        end else begin
            passed++;
        end
        drain();
    endtask

    // grant limit with no header taken
    typedef struct {
        logic [1:0] channel;
        int         tones;
        int         slots;
    } request_t;

    task automatic expect_held(input int count, input string when);
        string half;
        half = half_grant ? " and half a grant" : "";
        if (grants_held() != count || half_grant) fail($sformatf("%0d grants held%s %s, expected %0d", grants_held(), half,
                                                                 when, count));
        else passed++;
    endtask

    task automatic test_header_limit();
        request_t mixed[11];
        int       ready_cycles;
        int       started;

        mixed = '{'{2'd0, 12, 2}, '{2'd3, 12, 2}, '{2'd1, 12, 2}, '{2'd2, 12, 1}, '{2'd0, 73, 1}, '{2'd1, 43, 2},
                  '{2'd3, 1, 1}, '{2'd0, 12, 2}, '{2'd3, 24, 1}, '{2'd1, 12, 1}, '{2'd3, 12, 1}};

        // spaced grants, each word taken at once up to the limit
        refused_ready_percent = 0;
        set_header_percent = 0;
        repeat (2) @(negedge clk);
        word_timeout = 300;
        started = grants_started;
        for (int i = 0; i < HEADERS; i++) begin
            offer(mixed[i].channel, mixed[i].tones, mixed[i].slots, 2, next_tag(), 5);
            if (!offer_taken) break;
            // the last word 1 may meet the one-cycle drop of the registered ready
            if (word0_wait != 0 || word1_wait > (i == HEADERS - 1 ? 1 : 0))
                fail($sformatf("grant %0d of %0d waited %0d and %0d cycles with fewer held", i + 1, HEADERS,
                               word0_wait, word1_wait));
            else passed++;
            if (i < HEADERS - 1) repeat (30) @(negedge clk);
        end
        ready_cycles = 0;
        word_timeout = 5000;
        fork
            begin
                repeat (30) @(negedge clk);
                for (int i = HEADERS; i < 11; i++) offer(mixed[i].channel, mixed[i].tones, mixed[i].slots, 2, next_tag());
            end
        join_none
        repeat (1000) begin
            @(posedge clk);
            if (grant_ready) ready_cycles++;
        end
        if (ready_cycles != 0) fail($sformatf("grant_ready high in %0d cycles with %0d grants held", ready_cycles, HEADERS));
        else passed++;
        expect_held(HEADERS, "after 1000 cycles");
        if (expected.size() != 0) fail($sformatf("%0d grants left in the queue with the stream stopped", expected.size()));

        // each refused header taken lets exactly one more grant in
        for (int i = 1; i <= 2; i++) begin
            refused_pulses = 1;
            repeat (100) @(negedge clk);
            expect_held(HEADERS, "after a refused header was taken");
            if (grants_started - started != HEADERS + i) fail($sformatf("%0d grants taken after %0d refused headers, expected %0d",
                                                                        grants_started - started, i, HEADERS + i));
        end
        refused_ready_percent = 100;
        set_header_percent = 100;
        wait fork;
        drain();
        if (grants_started - started != 11) fail($sformatf("%0d grants taken, expected 11", grants_started - started));

        // back-to-back grants
        refused_ready_percent = 0;
        set_header_percent = 0;
        repeat (2) @(negedge clk);
        started = grants_started;
        fork
            for (int i = 0; i < 11; i++) offer(mixed[i].channel, mixed[i].tones, mixed[i].slots, 1, next_tag());
        join_none
        repeat (200) @(negedge clk);
        ready_cycles = 0;
        repeat (400) begin
            @(posedge clk);
            if (grant_ready) ready_cycles++;
        end
        if (ready_cycles != 0) fail($sformatf("grant_ready high in %0d cycles with %0d grants held", ready_cycles, HEADERS));
        else passed++;
        expect_held(HEADERS, "after a burst of 11");
        if (grants_started - started != HEADERS) fail($sformatf("%0d grants of a burst of 11 taken, expected %0d",
                                                                grants_started - started, HEADERS));
        refused_ready_percent = 100;
        set_header_percent = 100;
        wait fork;
        drain();

        // sets alone, each set header taken lets exactly one more grant in
        refused_ready_percent = 0;
        set_header_percent = 0;
        repeat (2) @(negedge clk);
        started = grants_started;
        fork
            for (int i = 0; i < 11; i++) offer(2'(i % 2), 12, 1, 1, next_tag());
        join_none
        repeat (600) @(negedge clk);
        expect_held(HEADERS, "after 11 sets");
        if (set_headers_waiting != HEADERS) fail($sformatf("%0d sets dispatched, expected %0d", set_headers_waiting, HEADERS));
        for (int i = 1; i <= 2; i++) begin
            set_header_pulses = 1;
            repeat (100) @(negedge clk);
            expect_held(HEADERS, "after a set header was taken");
            if (grants_started - started != HEADERS + i) fail($sformatf("%0d grants taken after %0d set headers, expected %0d",
                                                                        grants_started - started, i, HEADERS + i));
        end
        refused_ready_percent = 100;
        set_header_percent = 100;
        wait fork;
        word_timeout = 50000;
        drain();
        if (grants_started - started != 11) fail($sformatf("%0d grants taken, expected 11", grants_started - started));
    endtask

    // random traffic, with stalls of the stream long enough to reach the limit
    bit random_running;

    task automatic test_random();
        busy_max = 120;
        refused_ready_percent = 60;
        set_header_percent = 30;
        limit_cycles = 0;
        random_running = 1'b1;
        fork
            while (random_running) begin
                repeat ($urandom_range(3000, 500)) @(negedge clk);
                refused_ready_percent = 0;
                set_header_percent = 0;
                repeat ($urandom_range(2000, 100)) @(negedge clk);
                refused_ready_percent = 60;
                set_header_percent = 30;
            end
        join_none
        for (int i = 0; i < 3000; i++) begin
            int tones;
            int slots;
            tones = $urandom_range(99) < 80 ? 1 + $urandom_range(71) : 1 + $urandom_range(127);
            slots = $urandom_range(99) < 70 ? 1 + $urandom_range(3) : 1 + $urandom_range(15);
            offer(2'($urandom_range(99) < 5 ? 2 + $urandom_range(1) : $urandom_range(1)), tones, slots,
                  1 + $urandom_range(511), next_tag(), $urandom_range(99) < 80 ? 0 : $urandom_range(5));
            if ($urandom_range(99) < 30) repeat ($urandom_range(20)) @(negedge clk);
        end
        random_running = 1'b0;
        wait fork;
        refused_ready_percent = 60;
        set_header_percent = 30;
        drain(200000);
        if (limit_cycles == 0) fail("random traffic never reached the grant limit");
        if (dispatches < 500 || refusals < 100) fail($sformatf("only %0d sets and %0d refusals", dispatches, refusals));
    endtask

    // a reset in mid-traffic loses the queue
    task automatic test_reset();
        hold_busy[0] = 1'b1;
        hold_busy[1] = 1'b1;
        offer(2'd0, 12, 2, 2, next_tag());
        offer(2'd1, 12, 2, 2, next_tag());
        repeat (20) @(negedge clk);
        raw_rst_n = 1'b0;
        expected.delete();
        headers.delete();
        half_grant = 1'b0;
        words_taken = 0;
        grants_done = 0;
        grants_started = 0;
        headers_released = 0;
        set_headers_waiting = 0;
        #300.0;
        raw_rst_n = 1'b1;
        hold_busy[0] = 1'b0;
        hold_busy[1] = 1'b0;
        repeat (100) @(negedge clk);
        offer(2'd1, 1, 1, 1, next_tag());
        drain();
    endtask

    function automatic bit selected(input string name);
        return test_name == "all" || test_name == name;
    endfunction

    initial begin
        int tests;

        if (!$value$plusargs("test=%s", test_name)) test_name = "all";
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            busy_left[c] = 0;
            hold_busy[c] = 1'b0;
        end
        words_taken = 0;
        grants_done = 0;
        grants_started = 0;
        headers_released = 0;
        set_headers_waiting = 0;
        limit_cycles = 0;
        refusals = 0;
        refusal_pulses = 0;
        dispatches = 0;
        half_grant = 1'b0;

        // the clock runs before the reset, so that the synchronizer leaves its random state
        #(3.0 * PERIOD);
        raw_rst_n = 1'b0;
        #300.0;
        raw_rst_n = 1'b1;

        // ready stays low through the synchronizer's release cycles
        @(posedge clk);
        if (grant_ready !== 1'b0) fail("grant_ready high in the first cycle after reset");
        repeat (4) @(posedge clk);
        if (grant_ready !== 1'b1) fail("grant_ready low after reset");
        else passed++;

        tests = 0;
        if (selected("limits"))           begin test_limits();        tests++; end
        if (selected("disabled"))         begin test_disabled();      tests++; end
        if (selected("busy"))             begin test_busy();          tests++; end
        if (selected("refusal_stall"))    begin test_refusal_stall(); tests++; end
        if (selected("header_limit"))     begin test_header_limit();  tests++; end
        if (selected("random"))           begin test_random();        tests++; end
        if (selected("reset"))            begin test_reset();         tests++; end
        if (tests == 0) fail($sformatf("no test named %s", test_name));

        if (refusal_pulses != refusals) fail($sformatf("%0d grant_refused pulses for %0d refusals", refusal_pulses, refusals));
        else passed++;
        finish();
    end

endmodule
