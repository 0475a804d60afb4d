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
    int    reset_cycles;
    int    beats;
    int    wraps;

    always @(posedge clk) begin
        beat_t beat;
        beat = '{default: '0};
        if (rst_n === 1'b1 && reset_cycles == 0) begin
            beat.valid = dfe_tvalid;
            beat.data  = dfe_tdata;
            if (dfe_tvalid) begin
                model_count = (sf_strobe || model_count == SUBFRAME - 1) ? 0 : model_count + 1;
                if (!sf_strobe && model_count == 0) wraps++;
                beat.strobe = sf_strobe;
                beat.count  = model_count;
            end
        end
        if (rst_n !== 1'b1) begin
            model_count = SUBFRAME - 1;
            reset_cycles = 1;
        end else if (reset_cycles > 0) begin
            reset_cycles--;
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

    initial begin
        model_count = SUBFRAME - 1;
        reset_cycles = 0;
        beats = 0;
        wraps = 0;
        #(3.0 * PERIOD);
        raw_rst_n = 1'b0;
        #300.0;
        raw_rst_n = 1'b1;

        // two subframes with strobes, then one without, so the count wraps on its own
        stream(2 * SUBFRAME + 100, SUBFRAME, 0, 1'b1);
        stream(SUBFRAME + 50, 0, 0, 1'b0);

        // a strobe in mid-subframe restarts the count
        stream(500, 137, 1, 1'b0);

        // beats during a reset are ignored
        fork
            stream(400, SUBFRAME, 5, 1'b0);
            begin
                repeat (300) @(negedge clk);
                #1.7;
                raw_rst_n = 1'b0;
                #300.0;
                raw_rst_n = 1'b1;
            end
        join
        stream(200, 50, 0, 1'b0);
        repeat (4) @(negedge clk);

        if (wraps < 1) fail("the count never wrapped without a strobe");
        $display("dfe_rx: %0d beats, %0d wraps", beats, wraps);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
