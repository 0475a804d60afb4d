`timescale 1ns/1ps

module ctrl_tb;

    localparam int NUM_CHANNELS = 2;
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

    int passed = 0;
    int failed = 0;
    bit armed = 1'b0;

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
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .grant_valid    (grant_valid),
        .grant_data     (grant_data),
        .grant_ready    (grant_ready),
        .chan_enabled   (chan_enabled),
        .set_valid      (set_valid),
        .set_ready      (set_ready),
        .set_first_bin  (set_first_bin),
        .set_tones_m1   (set_tones_m1),
        .set_slots_m1   (set_slots_m1),
        .set_block_m1   (set_block_m1),
        .set_tag        (set_tag),
        .refused_valid  (refused_valid),
        .refused_ready  (refused_ready),
        .refused_header (refused_header),
        .grant_refused  (grant_refused)
    );

    // grants as the reference sees them
    typedef struct {
        logic [31:0] word0;
        logic [31:0] word1;
        bit          disabled_seen;
    } grant_t;

    grant_t expected[$];
    grant_t offered[$];
    logic [63:0] headers[$];
    int     words_taken;
    int     grants_done;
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

    // channel models: a set keeps its channel busy for a while
    int  busy_left [NUM_CHANNELS];
    bit  hold_busy [NUM_CHANNELS];
    int  busy_max = 40;
    int  refused_ready_percent = 100;

    always @(negedge clk) begin
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (busy_left[c] > 0) busy_left[c]--;
            set_ready[c] <= busy_left[c] == 0 && !hold_busy[c];
        end
        refused_ready <= $urandom_range(99) < refused_ready_percent;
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
        int held;
        if (rst_n === 1'b1) begin
            // words
            held = words_taken - 2 * grants_done;
            if (held >= 8 && grant_ready) fail("grant_ready high with four grants held");
            if (grant_valid && grant_ready) begin
                if (words_taken - 2 * grants_done >= 8) fail("a word was taken while the queue was full");
                words_taken++;
                if (!half_grant) begin
                    held_word0 = grant_data;
                    half_grant = 1'b1;
                end else begin
                    grant_t grant;
                    grant.word0 = held_word0;
                    grant.word1 = grant_data;
                    grant.disabled_seen = 1'b0;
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

            // a refused grant leaves the queue as its header is loaded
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
                if (headers.size() == 0) fail("refused header without a refusal");
                else if (refused_header !== headers[0]) fail($sformatf("refused header %h, expected %h", refused_header, headers[0]));
                else passed++;
                if (headers.size() > 0) void'(headers.pop_front());
            end
        end else if (armed) begin
            if (grant_ready !== 1'b0) fail("grant_ready high in reset");
            if (set_valid !== '0 || refused_valid !== 1'b0) fail("request out of reset");
        end
    end

    // grant source
    task automatic offer(input logic [1:0] channel, input int tones, input int slots, input int block,
                         input logic [7:0] tag, input int gap = 0);
        grant_t grant;
        grant.word0 = {tag, 1'($urandom), 4'(slots - 1), 7'(tones - 1), 8'($urandom), 2'($urandom), channel};
        grant.word1 = {23'($urandom), 9'(block - 1)};
        grant.disabled_seen = 1'b0;
        offered.push_back(grant);
        send_word(grant.word0);
        repeat (gap) @(negedge clk);
        send_word(grant.word1);
    endtask

    task automatic send_word(input logic [31:0] word);
        @(negedge clk);
        grant_valid = 1'b1;
        grant_data  = word;
        @(posedge clk);
        while (!grant_ready) @(posedge clk);
        @(negedge clk);
        grant_valid = 1'b0;
        grant_data  = 32'($urandom);
    endtask

    task automatic drain(input int limit = 20000);
        int waited;
        waited = 0;
        while ((expected.size() > 0 || headers.size() > 0 || half_grant || words_taken - 2 * grants_done > 0)
               && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        repeat (8) @(negedge clk);
        if (expected.size() != 0) fail($sformatf("%0d grants never left the queue", expected.size()));
    endtask

    function automatic logic [7:0] next_tag();
        static int tag = 0;
        tag++;
        return 8'(tag);
    endfunction

    initial begin
        int accepted;

        for (int c = 0; c < NUM_CHANNELS; c++) begin
            busy_left[c] = 0;
            hold_busy[c] = 1'b0;
        end
        words_taken = 0;
        grants_done = 0;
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

        // refusal limits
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

        // a disabled channel, before and while the grant waits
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

        // a busy channel holds the queue, and the queue holds four grants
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

        // random traffic
        busy_max = 120;
        refused_ready_percent = 60;
        for (int i = 0; i < 3000; i++) begin
            int tones;
            int slots;
            tones = $urandom_range(99) < 80 ? 1 + $urandom_range(71) : 1 + $urandom_range(127);
            slots = $urandom_range(99) < 70 ? 1 + $urandom_range(3) : 1 + $urandom_range(15);
            offer(2'($urandom_range(99) < 5 ? 2 + $urandom_range(1) : $urandom_range(1)), tones, slots,
                  1 + $urandom_range(511), next_tag(), $urandom_range(99) < 80 ? 0 : $urandom_range(5));
            if ($urandom_range(99) < 30) repeat ($urandom_range(20)) @(negedge clk);
        end
        drain(200000);

        // a reset in mid-traffic loses the queue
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
        #300.0;
        raw_rst_n = 1'b1;
        hold_busy[0] = 1'b0;
        hold_busy[1] = 1'b0;
        repeat (100) @(negedge clk);
        offer(2'd1, 1, 1, 1, next_tag());
        drain();

        if (refusal_pulses != refusals) fail($sformatf("%0d grant_refused pulses for %0d refusals", refusal_pulses, refusals));
        else passed++;
        if (dispatches < 500 || refusals < 100) fail($sformatf("only %0d sets and %0d refusals", dispatches, refusals));
        $display("ctrl: %0d sets, %0d refusals", dispatches, refusals);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
